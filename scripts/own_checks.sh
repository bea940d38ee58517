#!/usr/bin/env bash
# The project's own checks of the routed layout, each counted
set -u
cd "$(dirname "$0")/.."

# The defaults are release 1.0's. An ECO names its own layout, views, copy
# of the RTL, synthesis, chain report and floorplan basis.
layout=${LAYOUT_DIR:-build/layout}
views=${VIEW_DIR:-build/views}
out=${CHECKS_DIR:-build/checks}
netlist=${SYNTH_NETLIST:-build/synth/channel_tracker.v}
synth_dir=${SYNTH_DIR:-build/synth}
rtl=${RTL_DIR:-rtl}
classes_netlist=${CLASSES_NETLIST:-$netlist}
floorplan_def=${CHECK_DEF:-$layout/3_2_scan.def}
floorplan_base=${BASE_DEF:+--base-def $BASE_DEF}
chains=${CHAINS_REPORT:-$layout/reports/3_2_scan.chains.rpt}
# A release's own targets: cell counts, and the clock arrival against the
# release that it replaces.
classes_limits=()
[ -n "${MAX_PLACED:-}" ] && classes_limits+=(--max-placed "$MAX_PLACED")
[ -n "${MAX_HOLD:-}" ] && classes_limits+=(--max-hold "$MAX_HOLD")
# A release with spare cells counts them apart in every check that counts
# cells or flops, and checks them on their own.
spare_options=()
[ -n "${SPARE_PREFIX:-}" ] && spare_options+=(--spare-prefix "$SPARE_PREFIX")
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
passed=0
failed=0

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" | tee -a "$summary"
        tail -n 15 "$out/$name.log"
    fi
}

check floorplan python3 scripts/check_floorplan.py --def "$floorplan_def" $floorplan_base \
    --settings flow/settings.tcl --report "$out/check_floorplan.rpt" "${spare_options[@]}"
# The placed DEF of a release with spares, judged against its scan stage's
# utilization and the cells that placement added
if [ -n "${SPARE_PREFIX:-}" ] && [ -n "${PLACED_DEF:-}" ]; then
    check floorplan_placed python3 scripts/check_floorplan.py --def "$PLACED_DEF" --base-def "$floorplan_def" \
        --settings flow/settings.tcl --report "$out/check_floorplan_placed.rpt" "${spare_options[@]}"
fi
check cell_classes python3 scripts/cell_classes.py --def "$layout/6_final.def" --netlist "$classes_netlist" \
    --report "$out/cell_classes.rpt" "${classes_limits[@]}" "${spare_options[@]}"
check slvt_share python3 scripts/slvt_share.py "$layout/6_final.def" "${spare_options[@]}"
check recurrence_fanout python3 scripts/recurrence_fanout.py "$layout/6_final.def"
check stage_slack env DEF="$layout/6_final.def" SPEF="$views/channel_tracker.spef" \
    openroad -no_init -no_splash -exit -threads 2 scripts/stage_slack.tcl
check clock_report env DEF="$layout/6_final.def" SPEF="$views/channel_tracker.spef" \
    openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl
if [ -n "${ARRIVAL_BASE_DEF:-}" ]; then
    check clock_arrival_base env DEF="$ARRIVAL_BASE_DEF" SPEF="$ARRIVAL_BASE_SPEF" CORNERS="ss SS tt TT ff FF" \
        openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl
    check clock_arrival env DEF="$layout/6_final.def" SPEF="$views/channel_tracker.spef" CORNERS="ss SS tt TT ff FF" \
        REFERENCE="$out/clock_arrival_base.log" openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl
fi
# A release whose SRAMs are clocked through gates (SRAM_GATES=1): each gate's
# enable and each SRAM clock pin's edge, at every corner.
if [ "${SRAM_GATES:-0}" = 1 ]; then
    for corner in SS TT FF; do
        check sram_gates_$corner env DEF="$layout/6_final.def" SPEF="$views/channel_tracker.spef" CORNER=$corner \
            GATED=1 OUT="$out/sram_gates_$corner.rpt" openroad -no_init -no_splash -exit -threads 2 scripts/sram_timing.tcl
    done
fi
# The spares of a release that has them, as an ECO's change list
# (SPARE_CHANGES) connects them where there is one
if [ -n "${SPARE_PREFIX:-}" ]; then
    check spares make SPARE_DEF="$layout/6_final.def" SPARE_REPORT="$SPARE_REPORT" SPARE_OUT="$out/spare_check.rpt" \
        SPARE_CHANGES="${SPARE_CHANGES:-}" spare-check
fi
check reset_x scripts/reset_x_check.sh --rtl "$rtl" --out "$out/reset_x"
# Releases 1.3 and 1.4 share a synthesis, so each release proves its netlist
# in a folder of its own.
check equivalence make NETLIST="$layout/6_final.v" SYNTH_DIR="$synth_dir" EQUIVALENCE_DIR="$out/equivalence" \
    SYNTH_RTL="$(ls "$rtl"/*.sv | tr '\n' ' ')" equivalence
check scan_shift scripts/scan_shift_check.sh --netlist "$layout/6_final.v" \
    --report "$chains" --out "$out/scan_shift"

echo "$passed passed, $failed failed" | tee -a "$summary"
[ $failed -eq 0 ]
