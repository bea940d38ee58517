#!/usr/bin/env bash
# Checks of every landing, each counted: model, unit benches, the sign-off
# function checks of release 1.0, and the unit benches and the lock, design
# and bench checks of release 1.1 on its patched copy, the flow through scan stitching after
# global placement, a scan shift simulation and equivalence of that netlist,
# the early sign-off run and the floorplan check; release 1.3's control unit
# benches and sign-off function checks on its patched copy; release 1.4's
# flow through the placement stage with the same checks and its spare
# check; release 1.3's placement-stage DEF against a recorded checksum;
# release 1.6's flow through the placement stage with release 1.4's checks;
# and release 1.6's unit benches and sign-off function checks on its patched
# copy. Release 1.6's copy is made first. Then releases 1.0 and 1.1 form one
# group of steps, the flows of releases 1.3, 1.4 and 1.6 another and release
# 1.6's function a third; the groups share no build folder that one of them
# writes and run side by side, each step in order within its group, and each
# group's log is printed when it ends.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
ci=build/ci
mkdir -p "$ci"
passed=0
failed=0
failures=()

# each group counts its own steps and writes them to $ci/NAME.count
group_end() {
    echo "$passed $failed ${failures[*]:-}" > "$ci/$1.count"
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $ci/$name.log:"
        tail -n 25 "$ci/$name.log"
    fi
}

signoff_only() {
    local out=$1
    shift
    signoff run signoff/channel_tracker.toml -j "$threads" --out "$out" "$@"
}

layout=$ci/layout
placed=$layout/3_2_scan

releases_1_0_and_1_1() {
step model python3 -m pytest -q model
step unit_lane tb/unit/run_lane.sh --out "$ci/lane"
step unit_control env UNIT_BUILD="$PWD/$ci/control" tb/unit/run_control.sh
step unit_front env FRONT_BUILD="$ci/front" tb/unit/run_front.sh
step reset_x scripts/reset_x_check.sh --out "$ci/reset_x"
step function signoff_only build/signoff/ci_function --only lock,design,bench,coverage,mutants
step noise_source make noise-source
noise_source=build/noise/source
step noise_unit_lane env -C "$noise_source" tb/unit/run_lane.sh --out "$PWD/$ci/noise_lane"
step noise_unit_control env -C "$noise_source" UNIT_BUILD="$PWD/$ci/noise_control" tb/unit/run_control.sh
step noise_unit_front env -C "$noise_source" FRONT_BUILD="$PWD/$ci/noise_front" tb/unit/run_front.sh
step noise_function signoff run signoff/channel_tracker_noise.toml -j "$threads" --out build/signoff/ci_noise \
    --only lock,design,bench
step flow make SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" LAYOUT_DIR="$layout" "$placed.odb" "$placed.def"
step netlist env DEF_IN="$placed.def" VERILOG_OUT="$placed.v" openroad -no_splash -exit scripts/def_to_verilog.tcl
step scan_shift scripts/scan_shift_check.sh --netlist "$placed.v" --report "$layout/reports/3_2_scan.chains.rpt" --out "$ci/scan_shift"
step equivalence make NETLIST="$placed.v" EQUIVALENCE_THREADS="$threads" equivalence
step early signoff_only build/signoff/ci_early --early "$placed.def"
step floorplan make LAYOUT_DIR="$layout" CHECK_DEF="$placed.def" check-floorplan
group_end releases_1_0_and_1_1
}

flows_1_3_1_4_1_6() {
# release 1.3: the unit benches of the control units and the sign-off
# function checks on its patched copy
gating_source=build/sram_gating/source
step gating_source make gating-source
step gating_unit_control env -C "$gating_source" UNIT_BUILD="$PWD/$ci/gating_control" tb/unit/run_control.sh
step gating_function signoff run signoff/channel_tracker_sram_gating.toml -j "$threads" --out build/signoff/ci_gating \
    --only lock,design,bench,coverage,mutants

# release 1.4: release 1.3's function and synthesis, laid out through the
# placement stage that adds the spares; shift simulation and equivalence by
# the gating hints on its scan stage, and the early sign-off, floorplan and
# spare checks on its placed DEF
spares_scan=build/spares/layout/3_2_scan
spares_place=build/spares/layout/3_3_place
step spares_function signoff run signoff/channel_tracker_spares.toml -j "$threads" --out build/signoff/ci_spares \
    --only lock,design,bench
step spares_flow make SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" spares-place
step spares_netlist env DEF_IN="$spares_scan.def" VERILOG_OUT="$spares_scan.v" openroad -no_splash -exit scripts/def_to_verilog.tcl
step spares_scan_shift scripts/scan_shift_check.sh --netlist "$spares_scan.v" \
    --report build/spares/layout/reports/3_2_scan.chains.rpt --out "$ci/spares_scan_shift"
step spares_equivalence make NETLIST="$spares_scan.v" EQUIVALENCE_THREADS="$threads" \
    gating-equivalence
step spares_early signoff run signoff/channel_tracker_spares.toml -j "$threads" --out build/signoff/ci_spares_early \
    --early "$spares_place.def"
step spares_floorplan env LAYOUT_SETTINGS=spares/settings.tcl \
    python3 scripts/check_floorplan.py --def "$spares_place.def" --base-def "$spares_scan.def" --spare-prefix spare \
    --report "$ci/spares_check_floorplan.rpt"
step spares_check make SPARE_DEF="$spares_place.def" SPARE_REPORT=build/spares/layout/reports/3_3_place.spares.rpt \
    SPARE_OUT="$ci/spares_check.rpt" spare-check

# release 1.3: its flow through the placement stage, whose DEF must equal
# the recorded one, so that a change to the shared stages that moves
# release 1.3 is seen
step gating_defs bash -c "make SYNTH_THREADS=$threads LAYOUT_THREADS=$threads gating-place && sha256sum -c runs/ci_defs.sha256"

# release 1.6: its synthesis and release 1.4's flow through the placement
# stage, with release 1.4's checks and equivalence with its own RTL
repairs_scan=build/repairs/layout/3_2_scan
repairs_place=build/repairs/layout/3_3_place
step repairs_flow make SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" repairs-place
step repairs_netlist env DEF_IN="$repairs_scan.def" VERILOG_OUT="$repairs_scan.v" openroad -no_splash -exit scripts/def_to_verilog.tcl
step repairs_scan_shift scripts/scan_shift_check.sh --netlist "$repairs_scan.v" \
    --report build/repairs/layout/reports/3_2_scan.chains.rpt --out "$ci/repairs_scan_shift"
step repairs_equivalence make NETLIST="$repairs_scan.v" EQUIVALENCE_THREADS="$threads" repairs-equivalence
step repairs_early signoff run signoff/channel_tracker_repairs.toml -j "$threads" --out build/signoff/ci_repairs_early \
    --early "$repairs_place.def"
step repairs_floorplan env LAYOUT_SETTINGS=repairs/settings.tcl \
    python3 scripts/check_floorplan.py --def "$repairs_place.def" --base-def "$repairs_scan.def" --spare-prefix spare \
    --report "$ci/repairs_check_floorplan.rpt"
step repairs_check make SPARE_DEF="$repairs_place.def" SPARE_REPORT=build/repairs/layout/reports/3_3_place.spares.rpt \
    SPARE_OUT="$ci/repairs_spare_check.rpt" spare-check
group_end flows_1_3_1_4_1_6
}

release_1_6() {
# release 1.6: the unit benches of the control and front units and the
# sign-off function checks on its patched copy
repairs_source=build/repairs/source
step repairs_unit_control env -C "$repairs_source" UNIT_BUILD="$PWD/$ci/repairs_control" tb/unit/run_control.sh
step repairs_unit_front env -C "$repairs_source" FRONT_BUILD="$PWD/$ci/repairs_front" tb/unit/run_front.sh
step repairs_function signoff run signoff/channel_tracker_repairs.toml -j "$threads" --out build/signoff/ci_repairs \
    --only lock,design,bench,coverage,mutants
group_end release_1_6
}

# release 1.6's copy, which two groups read, is made before they start
repairs_copy() {
step repairs_source make repairs-source
group_end repairs_copy
}
rm -f "$ci/repairs_copy.count"
repairs_copy > "$ci/repairs_copy.out" 2>&1
passed=0
failed=0
failures=()

groups=(releases_1_0_and_1_1 flows_1_3_1_4_1_6 release_1_6)
pids=()
for group in "${groups[@]}"; do
    rm -f "$ci/$group.count"
    echo "=== group $group, log $ci/$group.out"
    "$group" > "$ci/$group.out" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# the groups' logs, and their counts; a group that wrote no count failed
for group in repairs_copy "${groups[@]}"; do
    echo
    echo "=== group $group"
    cat "$ci/$group.out"
    if [ -r "$ci/$group.count" ] && read -r group_passed group_failed group_failures < "$ci/$group.count" \
            && [[ $group_passed =~ ^[0-9]+$ && $group_failed =~ ^[0-9]+$ ]]; then
        passed=$((passed + group_passed))
        failed=$((failed + group_failed))
        [ -z "$group_failures" ] || failures+=($group_failures)
    else
        failed=$((failed + 1))
        failures+=("$group (no count)")
    fi
done

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
