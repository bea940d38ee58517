#!/usr/bin/env bash
# Checks of every landing, each counted: model, unit benches, the sign-off
# function checks of release 1.0, and the unit benches and the lock, design
# and bench checks of release 1.1 on its patched copy, the flow through scan stitching after
# global placement, a scan shift simulation and equivalence of that netlist,
# the early sign-off run and the floorplan check; release 1.3's control unit
# benches and sign-off function checks on its patched copy; release 1.4's
# flow through the placement stage with the same checks and its spare
# check; release 1.3's placement-stage DEF against a recorded checksum;
# the flows of releases 1.6 and 1.7 through the placement stage with release
# 1.4's checks; and the unit benches and sign-off function checks of releases
# 1.6 and 1.7 on their patched copies. The copies of releases 1.6 and 1.7
# and release 1.1's layout are made first. Then releases 1.0 and 1.1 form one
# group of steps, the flows of releases 1.3 and 1.4 another, the flows of
# releases 1.6 and 1.7 a third and the function of releases 1.6 and 1.7 a
# fourth. The groups run side by side, each step in order within its group,
# and each group's log is printed when it ends. They share no build folder
# that one of them writes, but for release 1.2's list of ungated registers,
# which every synthesis from release 1.3 on remakes with the same content, by
# a rule whose calls at once write files of their own.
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

flows_1_3_1_4() {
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
group_end flows_1_3_1_4
}

flows_1_6_1_7() {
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

# release 1.7: the same on its own synthesis
mends_scan=build/mends/layout/3_2_scan
mends_place=build/mends/layout/3_3_place
step mends_flow make SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" mends-place
step mends_netlist env DEF_IN="$mends_scan.def" VERILOG_OUT="$mends_scan.v" openroad -no_splash -exit scripts/def_to_verilog.tcl
step mends_scan_shift scripts/scan_shift_check.sh --netlist "$mends_scan.v" \
    --report build/mends/layout/reports/3_2_scan.chains.rpt --out "$ci/mends_scan_shift"
step mends_equivalence make NETLIST="$mends_scan.v" EQUIVALENCE_THREADS="$threads" mends-equivalence
step mends_early signoff run signoff/channel_tracker_mends.toml -j "$threads" --out build/signoff/ci_mends_early \
    --early "$mends_place.def"
step mends_floorplan env LAYOUT_SETTINGS=mends/settings.tcl \
    python3 scripts/check_floorplan.py --def "$mends_place.def" --base-def "$mends_scan.def" --spare-prefix spare \
    --report "$ci/mends_check_floorplan.rpt"
step mends_check make SPARE_DEF="$mends_place.def" SPARE_REPORT=build/mends/layout/reports/3_3_place.spares.rpt \
    SPARE_OUT="$ci/mends_spare_check.rpt" spare-check
group_end flows_1_6_1_7
}

releases_1_6_1_7() {
# releases 1.6 and 1.7: the unit benches of the control and front units and
# the sign-off function checks on their patched copies
repairs_source=build/repairs/source
step repairs_unit_control env -C "$repairs_source" UNIT_BUILD="$PWD/$ci/repairs_control" tb/unit/run_control.sh
step repairs_unit_front env -C "$repairs_source" FRONT_BUILD="$PWD/$ci/repairs_front" tb/unit/run_front.sh
step repairs_function signoff run signoff/channel_tracker_repairs.toml -j "$threads" --out build/signoff/ci_repairs \
    --only lock,design,bench,coverage,mutants
mends_source=build/mends/source
step mends_unit_control env -C "$mends_source" UNIT_BUILD="$PWD/$ci/mends_control" tb/unit/run_control.sh
step mends_unit_front env -C "$mends_source" FRONT_BUILD="$PWD/$ci/mends_front" tb/unit/run_front.sh
step mends_function signoff run signoff/channel_tracker_mends.toml -j "$threads" --out build/signoff/ci_mends \
    --only lock,design,bench,coverage,mutants
group_end releases_1_6_1_7
}

# the copies of releases 1.6 and 1.7, which two groups each read, and
# release 1.1's layout, which three groups start from, are made before they
# start
copies() {
step repairs_source make repairs-source
step mends_source make mends-source
step noise_layout make SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" noise-layout
group_end copies
}
rm -f "$ci/copies.count"
copies > "$ci/copies.out" 2>&1
passed=0
failed=0
failures=()

groups=(releases_1_0_and_1_1 flows_1_3_1_4 flows_1_6_1_7 releases_1_6_1_7)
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
for group in copies "${groups[@]}"; do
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
