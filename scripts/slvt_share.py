#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a flat netlist."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = (("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP")))
MACRO = re.compile(r"^fakeram")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_instances(path):
    instances = []
    inside = False
    declared = None
    finished = False
    ended = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["END", "DESIGN"]:
                ended = True
            if finished or not inside:
                if not finished and words and words[0] == "COMPONENTS":
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                finished = True
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                words = statement.split()
                if words[0] != "-" or len(words) < 3:
                    raise ValueError(f"unparsed component: {statement.strip()[:120]}")
                instances.append((words[1].replace("\\", ""), words[2]))
                statement = ""
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not ended:
        raise ValueError(f"{path}: no END DESIGN, so the file is cut short")
    if len(instances) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} and holds {len(instances)}")
    return instances


def verilog_instances(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\b", text, flags=re.M)
    if not re.search(r"\bendmodule\b", text):
        raise ValueError(f"{path}: no endmodule, so the file is cut short")
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules; a flat netlist has exactly one")
    instances = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if len(words) >= 2 and re.match(r"^[A-Za-z_]\w*$", words[0]) and "(" in statement:
            instances.append((words[1].lstrip("\\"), words[0]))
        else:
            raise ValueError(f"{path}: unparsed statement: {' '.join(words)[:120]}")
    return instances


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, fill, tap and decap excluded.")
    parser.add_argument("design", help="DEF, or a flat Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest allowed SLVT share in percent (default 32)")
    parser.add_argument("--spare-prefix", help="instance prefix of the spare cells, which are also counted apart")
    arguments = parser.parse_args()
    spare = arguments.spare_prefix + "_" if arguments.spare_prefix else None

    try:
        if arguments.design.endswith(".v"):
            instances = verilog_instances(arguments.design)
        else:
            instances = def_instances(arguments.design)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL: {error}")
        return 2

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    spares = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {"fill": 0, "tap": 0, "decap": 0, "macro": 0}
    unknown = set()
    for name, master in instances:
        if MACRO.match(master):
            excluded["macro"] += 1
            continue
        match = STANDARD.match(master)
        if not match:
            unknown.add(master)
            continue
        kind = next((name for name, pattern in PHYSICAL if pattern.match(master)), None)
        if kind:
            excluded[kind] += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
            if spare and name.startswith(spare):
                spares[FLAVOURS[match.group(2)]] += 1

    if unknown:
        print(f"slvt_share: FAIL: {len(unknown)} masters of no known flavour, such as {sorted(unknown)[0]}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print("slvt_share: FAIL: no standard cell found")
        return 2

    print(f"design {arguments.design}")
    print("Standard cells are counted by the suffix of their master (_R, _L, _SL, _SRAM).")
    print("FILLER*, TAPCELL* and DECAP* cells and the SRAM macros are left out.")
    print()
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>7} {100.0 * count / total:>6.1f}%")
    print(f"{'total':<8} {total:>7}")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in excluded.items()))
    if spare:
        print(f"spare cells ({spare}*), among the cells above: {sum(spares.values())}, "
              + ", ".join(f"{count} {flavour}" for flavour, count in spares.items()))
    print()
    share = 100.0 * counts["SLVT"] / total
    print(f"SLVT share {share:.1f}%, limit {arguments.limit:.1f}%")
    if share > arguments.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
