#!/usr/bin/env python3
"""Power of a signed-off layout by group of cells and by unit."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import classify, def_components, netlist_instances  # noqa: E402

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
HEADER = ["instance", "cell"] + list(COLUMNS)

# group rows, in print order
GROUPS = [
    ("SRAMs", "SRAMs"),
    ("registers", "registers"),
    ("clock tree", "clock tree"),
    ("SRAM clock buffers", "clock tree"),
    ("clock gates", "clock gates"),
    ("combinational logic", "logic"),
    ("ECO cone logic", "layout-added logic"),
    ("tie cells", "layout-added logic"),
    ("hold buffers", "layout-added buffers"),
    ("repair buffers", "layout-added buffers"),
    ("scan-enable tree", "layout-added buffers"),
    ("port buffers", "layout-added buffers"),
    ("scan chain inverters", "layout-added buffers"),
    ("spare flip-flops", "layout-added spares"),
    ("spare gates and ties", "layout-added spares"),
    ("taps and fillers", "physical"),
]
FROM_CLASS = {
    "registers": "registers",
    "clock gates": "clock gates",
    "logic": "combinational logic",
    "ECO cone logic": "ECO cone logic",
    "tie cells": "tie cells",
    "clock tree": "clock tree",
    "hold buffers": "hold buffers",
    "other repair": "repair buffers",
    "scan-enable tree": "scan-enable tree",
    "port buffers": "port buffers",
    "scan chain inverters": "scan chain inverters",
    "taps": "taps and fillers",
    "fillers": "taps and fillers",
}
SYNTHESIZED = {"SRAMs", "registers", "clock gates", "combinational logic"}

# sign-off groups that each of ours falls in
SIGNOFF_GROUP = {
    "SRAMs": "macro_power_mw",
    "registers": "sequential_power_mw",
    "spare flip-flops": "sequential_power_mw",
    "clock tree": "clock_power_mw",
    "SRAM clock buffers": "clock_power_mw",
    "clock gates": "clock_power_mw",
}
SIGNOFF_ORDER = ["macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw"]
TOLERANCE = 0.001


def fail(message):
    print(f"power_groups: FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} is not parsed: {line.strip()[:100]}")
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_figures(path):
    with open(path) as report:
        try:
            figures = json.load(report)["figures"]
        except (ValueError, KeyError):
            fail(f"{path} has no figures")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + SIGNOFF_ORDER
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if re.match(r"^_\d+_$", name):
        return "(top)"
    return None


def add(table, key, values):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value


def close_enough(part, whole):
    return abs(part - whole) <= TOLERANCE * max(abs(whole), 1e-12)


def mw(value):
    return f"{1e3 * value:9.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power by instance, TSV")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, which tells logic from layout cells")
    parser.add_argument("--report-json", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", help="instance prefix of the spare cells, a group of their own")
    arguments = parser.parse_args()
    spare = arguments.spare_prefix + "_" if arguments.spare_prefix else None

    for path in (arguments.instances, arguments.def_file, arguments.netlist, arguments.report_json):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    rows = read_instances(arguments.instances)
    figures = read_figures(arguments.report_json)
    synthesized = netlist_instances(arguments.netlist)
    if not synthesized:
        fail(f"no instance read from {arguments.netlist}")
    placed = dict(def_components(arguments.def_file))
    if not placed:
        fail(f"no component read from {arguments.def_file}")

    # classes
    by_group = {}
    by_unit = {}
    total = [0.0] * len(COLUMNS)
    unknown = []
    mismatched = []
    seen = set()
    for name, cell, values in rows:
        seen.add(name)
        master = placed.get(name)
        if master is None:
            unknown.append(f"{name} (not in the DEF)")
            continue
        if master != cell:
            mismatched.append(f"{name} ({cell} here, {master} in the DEF)")
            continue
        if master.startswith("fakeram"):
            group = "SRAMs"
        elif spare and name.startswith(spare):
            group = "spare flip-flops" if master.startswith("SDF") else "spare gates and ties"
        else:
            label = classify(name, master, synthesized)
            if label is None:
                unknown.append(f"{name} ({master})")
                continue
            group = FROM_CLASS[label]
            if group == "clock tree" and name.startswith("clkbuf_sram_"):
                group = "SRAM clock buffers"
        for index, value in enumerate(values):
            total[index] += value
        add(by_group, group, values)
        if group in SYNTHESIZED:
            unit = unit_of(name)
            if unit is None:
                unknown.append(f"{name} ({master}, no unit)")
                continue
            add(by_unit, (unit, group), values)
        elif group != "taps and fillers" or values[3] != 0.0:
            add(by_unit, ("layout-added", group), values)
    unplaced = [name for name in placed if name not in seen]
    if unknown:
        fail(f"{len(unknown)} instances of no class: " + ", ".join(unknown[:8]))
    if mismatched:
        fail(f"{len(mismatched)} instances with another cell than the DEF: " + ", ".join(mismatched[:8]))
    if unplaced:
        fail(f"{len(unplaced)} DEF components without a power row: " + ", ".join(unplaced[:8]))

    lines = [f"Power at TT on the workload, from {os.path.basename(arguments.instances)} "
             f"({len(rows)} instances) and {os.path.basename(arguments.report_json)}, in mW.",
             f"Classes come from {os.path.basename(arguments.def_file)} and the synthesized netlist "
             f"{os.path.basename(arguments.netlist)} ({len(synthesized)} instances).", ""]

    # power by group
    lines.append("Power by group")
    lines.append(f"{'group':24s} {'of':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}")
    sums = [0.0] * len(COLUMNS)
    for group, parent in GROUPS:
        count, *values = by_group.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate(values):
            sums[index] += value
        share = 100.0 * values[3] / total[3]
        lines.append(f"{group:24s} {parent:22s} {count:7d} {mw(values[0])} {mw(values[1])} {mw(values[2])} {mw(values[3])} {share:6.1f}%")
    lines.append(f"{'total':24s} {'':22s} {len(rows):7d} {mw(total[0])} {mw(total[1])} {mw(total[2])} {mw(total[3])} {100.0:6.1f}%")
    lines.append(f"{'of which leakage':24s} {'':22s} {'':7s} {'':9s} {'':9s} {'':9s} {mw(total[2])} {100.0 * total[2] / total[3]:6.1f}%")
    parents = {}
    for group, parent in GROUPS:
        parents[parent] = parents.get(parent, 0.0) + by_group.get(group, [0, 0.0, 0.0, 0.0, 0.0])[4]
    lines.append("Groups together: " + ", ".join(f"{parent} {1e3 * value:.2f}" for parent, value in parents.items()))
    lines.append("")
    for index, column in enumerate(COLUMNS):
        if not close_enough(sums[index], total[index]):
            fail(f"groups add to {1e3 * sums[index]:.3f} mW of {column}, the table's total is {1e3 * total[index]:.3f} mW")
    if not close_enough(total[0] + total[1] + total[2], total[3]):
        fail("internal, switching and leakage do not add to the total of the instances")

    # sign-off's own groups
    signoff_sum = sum(figures[name] for name in SIGNOFF_ORDER)
    if not close_enough(signoff_sum, figures["power_mw"]):
        fail(f"the groups of {os.path.basename(arguments.report_json)} add to {signoff_sum:.3f} mW, its power_mw is {figures['power_mw']:.3f} mW")
    ours = {name: 0.0 for name in SIGNOFF_ORDER}
    for group, _ in GROUPS:
        ours[SIGNOFF_GROUP.get(group, "combinational_power_mw")] += 1e3 * by_group.get(group, [0, 0.0, 0.0, 0.0, 0.0])[4]
    lines.append(f"Against {os.path.basename(arguments.report_json)} (ours: SRAMs as macro, registers and spare flip-flops as sequential,")
    lines.append("clock tree, SRAM clock buffers and clock gates as clock, all other cells as combinational)")
    lines.append(f"{'figure':24s} {'instances':>10s} {'report':>10s} {'difference':>10s}")
    for name in SIGNOFF_ORDER:
        lines.append(f"{name:24s} {ours[name]:10.2f} {figures[name]:10.2f} {figures[name] - ours[name]:10.2f}")
    lines.append(f"{'power_mw':24s} {1e3 * total[3]:10.2f} {figures['power_mw']:10.2f} {figures['power_mw'] - 1e3 * total[3]:10.2f}")
    for column, name in zip(COLUMNS[:3], ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        index = COLUMNS.index(column)
        lines.append(f"{name:24s} {1e3 * total[index]:10.2f} {figures[name]:10.2f} {figures[name] - 1e3 * total[index]:10.2f}")
        if not close_enough(1e3 * total[index], figures[name]):
            fail(f"the instances give {1e3 * total[index]:.3f} mW of {column}, the report {figures[name]:.3f} mW")
    gap = figures["power_mw"] - 1e3 * total[3]
    lines.append(f"The instances and the report's internal, switching and leakage figures agree, but power_mw is")
    macro_gap = figures["macro_power_mw"] - ours["macro_power_mw"]
    sram_count = by_group.get("SRAMs", [0])[0]
    lines.append(f"{gap:.2f} mW above their sum. That gap sits in the macro group, whose report figure is "
                 f"{macro_gap:.2f} mW above the SRAM rows")
    apart = [name for name in SIGNOFF_ORDER[1:] if abs(figures[name] - ours[name]) > max(TOLERANCE * figures["power_mw"], 0.005)]
    agreement = "The other groups agree." if not apart else "The groups " + ", ".join(apart) + " differ as well."
    lines.append(f"({macro_gap / max(sram_count, 1):.2f} mW for each of the {sram_count} SRAMs). {agreement}")
    lines.append("")

    # power by unit
    units = sorted({unit for unit, group in by_unit if unit != "layout-added"}, key=lambda unit: (unit != "(top)", unit))
    kinds = ["SRAMs", "registers", "clock gates", "combinational logic"]
    lines.append("Power by unit (total mW). Cells added in the layout have rows of their own and are not")
    lines.append("attributed to the unit they drive.")
    lines.append(f"{'unit':26s} {'cells':>7s} {'SRAMs':>9s} {'registers':>9s} {'gates':>9s} {'logic':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}")
    unit_sum = 0.0
    unit_rows = []
    for unit in units:
        entries = [by_unit.get((unit, kind), [0, 0.0, 0.0, 0.0, 0.0]) for kind in kinds]
        count = sum(entry[0] for entry in entries)
        leakage = sum(entry[3] for entry in entries)
        power = sum(entry[4] for entry in entries)
        unit_rows.append((unit, count, [entry[4] for entry in entries], leakage, power))
    for group, _ in GROUPS:
        entry = by_unit.get(("layout-added", group))
        if entry:
            unit_rows.append((f"layout: {group}", entry[0], None, entry[3], entry[4]))
    for label, count, parts, leakage, power in unit_rows:
        unit_sum += power
        cells = " ".join(f"{'-':>9s}" for _ in kinds) if parts is None else " ".join(mw(part) for part in parts)
        lines.append(f"{label:26s} {count:7d} {cells}"
                     + f" {mw(leakage)} {mw(power)} {100.0 * power / total[3]:6.1f}%")
    lines.append(f"{'total':26s} {sum(row[1] for row in unit_rows):7d} " + " ".join(f"{'':9s}" for _ in kinds)
                 + f" {mw(sum(row[3] for row in unit_rows))} {mw(unit_sum)} {100.0 * unit_sum / total[3]:6.1f}%")
    if not close_enough(unit_sum, total[3]):
        fail(f"units add to {1e3 * unit_sum:.3f} mW, the instances to {1e3 * total[3]:.3f} mW")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    print(text, end="")
    print("power_groups: PASS")


if __name__ == "__main__":
    main()
