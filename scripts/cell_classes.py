#!/usr/bin/env python3
"""Placed cells of a layout by class, against the synthesized netlist."""

import argparse
import glob
import os
import re
import sys

# Cells that the layout adds, by the prefix of their instance names
ADDED_CLASSES = [
    ("scan-enable tree", re.compile(r"^scan_enable_(tree|inverted_tree|inverter)")),
    ("scan chain inverters", re.compile(r".*_scan_invert$")),
    ("clock tree", re.compile(r"^(clkbuf|clkinv|clkload|cts)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("other repair", re.compile(r"^(rebuffer|remap|load_slew|max_cap|max_length|split|wire|gate_clone|clone)\d*")),
    ("ECO cone logic", re.compile(r"^eco_[a-z]+_cell_\d+$")),
]
CLASS_ORDER = ["registers", "clock gates", "logic"] + [name for name, _ in ADDED_CLASSES] + ["tie cells"]
OUTSIDE = ("taps", "fillers")


def lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    return sizes


def def_components(path):
    components = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    return components


def netlist_instances(path):
    names = {}
    cell_line = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell_line.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def classify(name, master, synthesized):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if re.match(r"^(DFF|SDF|ASYNC_DFF)", master):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "tie cells"
    if name in synthesized:
        return "logic"
    for label, pattern in ADDED_CLASSES:
        if pattern.match(name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-placed", type=int, help="most placed cells, a target of the release")
    parser.add_argument("--max-hold", type=int, help="most hold buffers, a target of the release")
    parser.add_argument("--spare-prefix", help="instance prefix of the spare cells, which form a class counted apart")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef_dir)
    synthesized = netlist_instances(arguments.netlist)
    if not synthesized:
        sys.exit(f"cell_classes: FAIL: no instance read from {arguments.netlist}")
    counts = {}
    areas = {}
    unknown = []
    macros = 0
    spare = arguments.spare_prefix + "_" if arguments.spare_prefix else None
    for name, master in def_components(arguments.def_file):
        if master.startswith("fakeram"):
            macros += 1
            continue
        if master not in sizes:
            sys.exit(f"cell_classes: FAIL: no LEF size for {master}")
        label = "spare cells" if spare and name.startswith(spare) else classify(name, master, synthesized)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[label] = counts.get(label, 0) + 1
        areas[label] = areas.get(label, 0.0) + sizes[master]

    at_synthesis = {}
    for name, master in synthesized.items():
        if master.startswith("fakeram"):
            continue
        label = classify(name, master, synthesized)
        at_synthesis[label] = at_synthesis.get(label, 0) + 1

    placed = sum(counts.get(label, 0) for label in CLASS_ORDER)
    area = sum(areas.get(label, 0.0) for label in CLASS_ORDER)
    lines = [f"# cells of {os.path.basename(arguments.def_file)} by class; {len(synthesized)} instances in the synthesized netlist",
             f"{'class':24s} {'synthesis':>9s} {'placed':>8s} {'share':>7s} {'area_um2':>10s}"]
    for label in CLASS_ORDER:
        lines.append(f"{label:24s} {at_synthesis.get(label, 0):9d} {counts.get(label, 0):8d} "
                     f"{100.0 * counts.get(label, 0) / max(placed, 1):6.1f}% {areas.get(label, 0.0):10.1f}")
    lines.append(f"{'placed cells':24s} {sum(at_synthesis.values()):9d} {placed:8d} {100.0:6.1f}% {area:10.1f}")
    if spare:
        lines.append(f"{'spare cells (apart)':24s} {'':9s} {counts.get('spare cells', 0):8d} "
                     f"{100.0 * counts.get('spare cells', 0) / max(placed, 1):6.1f}% "
                     f"{areas.get('spare cells', 0.0):10.1f}")
    for label in OUTSIDE:
        lines.append(f"{label + ' (not counted)':24s} {'':9s} {counts.get(label, 0):8d} {'':7s} {areas.get(label, 0.0):10.1f}")
    lines.append(f"{'SRAM macros':24s} {'':9s} {macros:8d}")
    lines.append(f"{'unclassified':24s} {'':9s} {len(unknown):8d}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    misses = []
    if unknown:
        misses.append("cells of no class: " + ", ".join(unknown[:10]))
    placed_label = "placed cells without spares" if spare else "placed cells"
    for label, count, limit in ((placed_label, placed, arguments.max_placed),
                                ("hold buffers", counts.get("hold buffers", 0), arguments.max_hold)):
        if limit is not None:
            verdict = "met" if count <= limit else "MISSED"
            print(f"target: {label} {count} against at most {limit}, {verdict}")
            if count > limit:
                misses.append(f"{count} {label}, more than {limit}")
    if misses:
        print("cell_classes: FAIL: " + "; ".join(misses))
        sys.exit(1)


if __name__ == "__main__":
    main()
