#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched gate netlist
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=build/ci/layout/3_2_scan.v
out_dir=
report=
spare_prefix=${SPARE_PREFIX:-}
seed=1
simulators="four-state verilator"
build_limit=900
run_limit=600
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --out) out_dir=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --spare-prefix) spare_prefix=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --simulator) simulators=$2; shift 2 ;;
        -h|--help)
            echo "usage: scripts/scan_shift_check.sh [--netlist FILE] [--out DIR] [--report CHAINS_RPT]"
            echo "                                   [--seed N] [--simulator four-state|verilator]"
            echo "                                   [--spare-prefix PREFIX]"
            echo "The default netlist is $netlist, the default folder build/scan/NAME after the"
            echo "netlist, and both simulators run unless one is named. With --spare-prefix (or"
            echo "SPARE_PREFIX in the environment) the flops named PREFIX_* are spares and stay off the chains."
            exit 0 ;;
        *) echo "scan_shift_check: unknown argument $1"; exit 2 ;;
    esac
done
out_dir=${out_dir:-build/scan/$(basename "$netlist" .v)}

mkdir -p "$out_dir"
summary=$out_dir/summary.txt
echo "netlist $netlist, seed $seed" > "$summary"

fail() {
    echo "scan_shift_check: FAIL: $*" | tee -a "$summary"
    exit 1
}

for tool in yosys python3 tclsh timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for simulator in $simulators; do
    case $simulator in
        verilator) command -v verilator > /dev/null || fail "verilator is not on PATH" ;;
        four-state) [ -x tools/simulate.sh ] || fail "no simulator hook tools/simulate.sh" ;;
        *) fail "unknown simulator $simulator" ;;
    esac
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$report" ] || [ -f "$report" ] || fail "no chain report $report"
macros="sim/fakeram_256x64.v sim/fakeram_256x128.v"
for file in tb/scan_shift_tb.sv $macros; do
    [ -f "$file" ] || fail "missing source $file"
done

# kit cell models
# read_liberty gives a functional model of every cell but the clock gates,
# which have no output function in the Liberty files. The trace writes those.
kit_lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
cells_dir=$out_dir/cells
mkdir -p "$cells_dir"
start=$SECONDS
read_commands=
for family in AO INVBUF OA SEQ SIMPLE; do
    for flavor in RVT LVT SLVT; do
        files=("$kit_lib_dir"/asap7sc7p5t_${family}_${flavor}_TT_nldm_*.lib*)
        [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] \
            || fail "expected one TT Liberty file for $family $flavor in $kit_lib_dir, found ${#files[@]}"
        read_commands+="read_liberty -ignore_miss_func ${files[0]}; "
    done
done
yosys -q -l "$cells_dir/yosys.log" \
    -p "$read_commands write_verilog -noattr $cells_dir/kit_cells.v; write_json $cells_dir/kit_cells.json" \
    > /dev/null 2>&1 || fail "cell models from Liberty, see $cells_dir/yosys.log"
echo "cell models: $((SECONDS - start)) s" >> "$summary"

# trace
start=$SECONDS
trace_args=(--netlist "$netlist" --cells "$cells_dir/kit_cells.json" --macros $macros
            --settings flow/settings.tcl --out "$out_dir" --simulation-netlist "$out_dir/netlist.v")
[ -n "$report" ] && trace_args+=(--report "$report")
[ -n "$spare_prefix" ] && trace_args+=(--spare-prefix "$spare_prefix")
python3 scripts/scan_chain_trace.py "${trace_args[@]}" > "$out_dir/trace.log" 2>&1
status=$?
tee -a "$summary" < "$out_dir/trace.log"
echo "trace: $((SECONDS - start)) s" >> "$summary"
[ $status -eq 0 ] || fail "the chains could not be traced, see $out_dir/trace.log"
plusargs=$(cat "$out_dir/plusargs.txt")
chains=$(($(wc -l < "$out_dir/chains.tsv") - 1))
sources="tb/scan_shift_tb.sv $out_dir/netlist.v $cells_dir/kit_cells.v $out_dir/clock_gates.sv $macros"

# simulate
failed=
for simulator in $simulators; do
    log=$out_dir/$simulator.log
    start=$SECONDS
    if [ "$simulator" = verilator ]; then
        # The model's C++ is compiled at -O0, because gcc takes over five
        # minutes on it at the default -Os and the shift runs in seconds either way.
        timeout "$build_limit" verilator --binary --timing --top-module scan_shift_tb --timescale 1ns/1ps \
            --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
            --verilate-jobs 2 --build-jobs 2 -CFLAGS -O0 -Mdir "$out_dir/obj" -o scan_shift \
            $sources > "$out_dir/verilator_build.log" 2>&1
        status=$?
        echo "verilator build: $((SECONDS - start)) s, exit $status" >> "$summary"
        if [ $status -ne 0 ]; then
            [ $status -eq 124 ] && echo "verilator: the build took over $build_limit s" | tee -a "$summary"
            echo "verilator: build failed, see $out_dir/verilator_build.log" | tee -a "$summary"
            failed+=" $simulator"
            continue
        fi
        start=$SECONDS
        timeout "$run_limit" "$out_dir/obj/scan_shift" +verilator+seed+"$seed" +verilator+rand+reset+2 \
            $plusargs > "$log" 2>&1
        status=$?
    else
        filelist=$out_dir/files.f
        : > "$filelist"
        for file in $sources; do
            echo "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" >> "$filelist"
        done
        timeout "$run_limit" tools/simulate.sh "$filelist" scan_shift_tb "$seed" $plusargs > "$log" 2>&1
        status=$?
    fi
    echo "$simulator simulation: $((SECONDS - start)) s, exit $status" >> "$summary"

    # verdict
    sed -n -E 's/^(chain [0-9]+:|SCAN SHIFT)/'"$simulator"': &/p' "$log" | tee -a "$summary"
    [ $status -eq 124 ] && echo "$simulator: the run took over $run_limit s" | tee -a "$summary"
    passed=$(grep -c '^chain [0-9]*: .*, PASS$' "$log")
    if [ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$log" && [ "$passed" -eq "$chains" ]; then
        echo "$simulator: PASS, $passed of $chains chains ($log)" | tee -a "$summary"
    else
        echo "$simulator: FAIL, exit $status, $passed of $chains chains passed ($log)" | tee -a "$summary"
        failed+=" $simulator"
    fi
done

[ -z "$failed" ] || fail "the shift failed in:$failed"
echo "scan_shift_check: PASS, $chains chains in: $simulators" | tee -a "$summary"
