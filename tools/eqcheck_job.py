#!/usr/bin/env python3
"""Prepare an eqcheck run of a gate netlist against the RTL reference."""

import argparse
import json
import pathlib
import re
import shutil
import sys

# kinds in the reference findings that need golden_x: dont_care
LOOSE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

PHYSICAL_CELL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(", re.MULTILINE)


def remove_output_port(text, port):
    """Turn a top-level output into an inner wire so that its driver stays."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        sys.exit("eqcheck_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"eqcheck_job: the netlist has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def summarize(run):
    """Write and print the compare points of a finished run from its report."""
    report_file = pathlib.Path(run) / "report.json"
    if not report_file.exists():
        sys.exit(f"eqcheck_job: no report in {run}")
    report = json.loads(report_file.read_text())
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    try:
        comparable = int(comparison["compare_points_comparable"])
        compared = int(comparison["compare_points_compared"])
        differences = int(comparison["differences_found"])
        outputs = int(counted["outputs_compared"])
        box_pins = int(counted["box_pins_compared"])
        registers = int(report["designs"][0]["compare_points"]["sequential_inputs"])
        stores = counted["stores"]
        verdict = report["verdict"]
    except (KeyError, IndexError, TypeError, ValueError) as error:
        sys.exit(f"eqcheck_job: the report in {run} lacks {error}")
    undecided = comparable - compared
    lines = [
        f"verdict {verdict} (exit {report.get('exit_code')})",
        f"compare points {comparable}, proved {compared - differences}, different {differences}, undecided {undecided}",
        f"outputs {outputs}, SRAM pins {box_pins}, register inputs {registers}, other {compared - outputs - box_pins - registers}",
        f"registers {stores[0]} in the reference and {stores[1]} in the netlist, not paired one to one",
        f"assumptions: {'; '.join(report.get('assumes', []))}",
    ]
    (pathlib.Path(run) / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "EQUIVALENT" or undecided or differences:
        sys.exit(1)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--summary":
        summarize(sys.argv[2])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--scan", choices=["yes", "no"], required=True)
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--out", required=True, help="run folder, whose in/ holds ref.v, ref.v.boxes and ref.findings")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.out).resolve()
    inputs = run / "in"

    # netlist copy, without the scan outputs once the chains are stitched
    netlist = pathlib.Path(arguments.netlist).read_text()
    if arguments.scan == "yes":
        netlist = remove_output_port(netlist, arguments.scan_outputs)
    (inputs / "netlist.v").write_text(netlist)

    # eqcheck refuses links, so the stages are copied
    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(arguments.stages, stages)

    # Hints of inferred clock gates name the job keys that they need.
    needs = []
    hints = stages / "hints.lec"
    if hints.exists():
        for line in hints.read_text().split("\n"):
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)\s*$", line)
            if match:
                needs.append(f"{match.group(1)}: {match.group(2)}")
            elif line.startswith("#") and "the job needs" in line:
                sys.exit(f"eqcheck_job: hint line not understood: {line}")

    findings = (inputs / "ref.findings").read_text().split("\n")
    loose = sorted({line.split()[0] for line in findings if line.split() and line.split()[0] in LOOSE_KINDS})
    physical = sorted(set(PHYSICAL_CELL.findall(netlist)))

    lines = [
        f"# Generated by tools/eqcheck_job.py for {arguments.netlist}",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(pathlib.Path(name).resolve() for name in arguments.liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if physical:
        lines.append(f"ignored_cells: {quoted(physical)}")
    lines.extend(needs)
    (run / "job.yaml").write_text("\n".join(lines) + "\n")

    print(f"eqcheck_job: scan outputs {'removed' if arguments.scan == 'yes' else 'kept'}")
    if loose:
        print(f"eqcheck_job: golden_x dont_care for reference findings {', '.join(loose)}")
    if physical:
        print(f"eqcheck_job: ignoring physical cells {', '.join(physical)}")
    for need in needs:
        print(f"eqcheck_job: the hints ask for {need}")


if __name__ == "__main__":
    main()
