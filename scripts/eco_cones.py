#!/usr/bin/env python3
"""Fan-in cones of changed and new registers, as edits for a routed database.

Reads the netlist synthesized from the changed RTL and the start layout's
netlist, and writes a Tcl file of lists that flow/eco_noise.tcl applies: the
new registers, the cells of each cone with their connections, and the D input
of every register that the cones drive. A cone stops at registers, SRAM
outputs and input ports, which the start layout holds under the same names.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram_")
TIE = re.compile(r"^TIE(HI|LO)")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Ports by direction, and instances as name -> (master, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(1)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    name = unescape(name)
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
            else:
                for name in rest.split(","):
                    ports[unescape(name)] = words[0]
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                sys.exit(f"eco_cones: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin] = unescape(net)
        instances[name] = (master, pins)
    return ports, instances


def scalar(name):
    """Port bit names as the netlist writes them on nets (a[3] or a)."""
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or globs of the cells and SRAMs")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="patterns of registers whose next-state logic changed")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lef_files = sorted({path for pattern in arguments.lef for path in glob.glob(pattern)})
    if not lef_files:
        sys.exit("eco_cones: no LEF file found")
    directions = read_lef_directions(lef_files)
    ports, instances = read_netlist(arguments.netlist)
    _, start_instances = read_netlist(arguments.start)

    def output_pins(master):
        if master not in directions:
            sys.exit(f"eco_cones: {master} is in no LEF file")
        return [pin for pin, kind in directions[master].items() if kind == "OUTPUT"]

    # drivers of each net
    driver = {}
    for name, (master, pins) in instances.items():
        for pin in output_pins(master):
            if pin in pins:
                net = pins[pin]
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)

    registers = [name for name, (master, _) in instances.items()
                 if SEQUENTIAL.match(master) and not master.startswith("ICG")]
    new = [name for name in registers if name not in start_instances]
    changed = [name for name in registers if name in start_instances
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.changed)]
    for pattern in arguments.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"eco_cones: no register matches {pattern}")
    for name in new:
        if instances[name][0].startswith("ICG") or SEQUENTIAL.match(instances[name][0]) is None:
            sys.exit(f"eco_cones: new cell {name} is no register")

    # clock of each new register, through buffers only
    def clock_port(name):
        net = instances[name][1].get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "port":
                return pin
            master, pins = instances[source]
            if SEQUENTIAL.match(master):
                return None
            inputs = [p for p in pins if p not in output_pins(master)]
            if len(inputs) != 1:
                return None
            net = pins[inputs[0]]
        return None

    # cones, walked back from each D pin
    cone = {}
    order = []
    references = {}

    def reference(net):
        """How the edit script finds a net that the cone reads."""
        if net in references:
            return references[net]
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        source, pin = driver[net]
        if source == "port":
            ref = ["port", pin]
        else:
            master = instances[source][0]
            if SEQUENTIAL.match(master) or MACRO.match(master):
                if source not in start_instances and source not in new:
                    sys.exit(f"eco_cones: {source} is neither in the start layout nor new")
                ref = ["pin", source, pin]
            else:
                # named and entered before the walk, which meets more nets
                ref = ["new", f"{arguments.prefix}_net_{len(references)}"]
                references[net] = ref
                walk(source)
                return ref
        references[net] = ref
        return ref

    def walk(name):
        if name in cone:
            return
        cone[name] = None
        master, pins = instances[name]
        outputs = output_pins(master)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs:
                continue
            connections.append((pin, reference(net)))
        cone[name] = connections
        order.append(name)

    targets = {}
    for name in sorted(changed) + sorted(new):
        master, pins = instances[name]
        if "D" not in pins:
            sys.exit(f"eco_cones: register {name} has no D connection")
        targets[name] = reference(pins["D"])

    # output nets of the copied cells, named by their references
    outputs_of = defaultdict(list)
    for net, ref in references.items():
        if ref[0] == "new":
            source, pin = driver[net]
            outputs_of[source].append((pin, ref))

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, list) else "{" + str(item) + "}" for item in items) + "}"

    cell_names = {name: f"{arguments.prefix}_cell_{index}" for index, name in enumerate(order)}
    with open(arguments.out, "w") as file:
        file.write(f"# Generated by scripts/eco_cones.py from {arguments.netlist} and {arguments.start}\n")
        file.write("# {register master clock} of each new register\n")
        file.write("set eco_new_registers {\n")
        for name in sorted(new):
            clock = clock_port(name)
            if clock is None:
                sys.exit(f"eco_cones: new register {name} is not clocked straight from a port")
            file.write("    " + tcl([name, instances[name][0], clock]) + "\n")
        file.write("}\n")
        file.write("# {register reference} of the D input of each changed or new register\n")
        file.write("set eco_register_inputs {\n")
        for name, ref in targets.items():
            file.write("    " + tcl([name, ref]) + "\n")
        file.write("}\n")
        file.write("# {cell master synthesized_name {pin reference ...} {pin reference ...}} of each cone cell,\n")
        file.write("# inputs first and outputs second\n")
        file.write("set eco_cells {\n")
        for name in order:
            master = instances[name][0]
            inputs = [item for pin, ref in cone[name] for item in (pin, ref)]
            outputs = [item for pin, ref in outputs_of[name] for item in (pin, ref)]
            file.write("    " + tcl([cell_names[name], master, name, inputs, outputs]) + "\n")
        file.write("}\n")

    kinds = defaultdict(int)
    for name in order:
        kinds[re.sub(r"x\d.*", "", instances[name][0])] += 1
    print(f"eco_cones: {len(changed)} changed and {len(new)} new registers, {len(order)} cone cells")
    print("eco_cones: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
