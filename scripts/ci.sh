#!/usr/bin/env bash
# Checks of every landing, each counted: model, unit benches, the sign-off
# function checks of release 1.0, and the unit benches and the lock, design
# and bench checks of release 1.1 on its patched copy, the flow through scan stitching after
# global placement, a scan shift simulation and equivalence of that netlist,
# the early sign-off run and the floorplan check; the same for release 1.3's
# flow, with its control unit benches and the sign-off function checks on
# its patched copy; and release 1.2's scan-stage and tree DEFs against
# recorded checksums.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
ci=build/ci
mkdir -p "$ci"
passed=0
failed=0
failures=()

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

# release 1.3: its flow through the chains stitched after global placement
# (release 1.2's scripts), with the same checks, equivalence by the gating
# hints, and the unit benches of the control units on its patched copy
gating_source=build/sram_gating/source
gating=build/sram_gating/layout/3_2_scan
step gating_source make gating-source
step gating_unit_control env -C "$gating_source" UNIT_BUILD="$PWD/$ci/gating_control" tb/unit/run_control.sh
step gating_function signoff run signoff/channel_tracker_sram_gating.toml -j "$threads" --out build/signoff/ci_gating \
    --only lock,design,bench,coverage,mutants
step gating_flow make SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" gating-scan
step gating_netlist env DEF_IN="$gating.def" VERILOG_OUT="$gating.v" openroad -no_splash -exit scripts/def_to_verilog.tcl
step gating_scan_shift scripts/scan_shift_check.sh --netlist "$gating.v" \
    --report build/sram_gating/layout/reports/3_2_scan.chains.rpt --out "$ci/gating_scan_shift"
step gating_equivalence make NETLIST="$gating.v" EQUIVALENCE_THREADS="$threads" \
    gating-equivalence
step gating_early signoff run signoff/channel_tracker_sram_gating.toml -j "$threads" --out build/signoff/ci_gating_early \
    --early "$gating.def"
step gating_floorplan env LAYOUT_SETTINGS=sram_gating/settings.tcl \
    python3 scripts/check_floorplan.py --def "$gating.def" --report "$ci/gating_check_floorplan.rpt"

# release 1.2: its flow through the scan stage and the tree, whose DEFs must
# equal those of its release run, so that a change to the shared stages
# that moves release 1.2 is seen
step recovery_defs bash -c "make SYNTH_THREADS=$threads LAYOUT_THREADS=$threads recovery-tree && sha256sum -c runs/ci_defs.sha256"

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
