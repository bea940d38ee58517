#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist for the shift simulation."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CLOCK_GATE = re.compile(r"^ICGx")
MACRO_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
# clocks of tb/scan_shift_tb.sv, in the order of its on_cfg plusargs
BENCH_CLOCKS = ("clk_core", "clk_cfg")

# clock gate model, which read_liberty leaves out
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

"""


class TraceError(Exception):
    pass


# cell functions

class CellModel:
    """A kit cell as read_liberty wrote it, evaluated bit by bit."""

    def __init__(self, name, module):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.port_bit = {}
        for port, info in module["ports"].items():
            if len(info["bits"]) != 1:
                continue
            self.port_bit[port] = info["bits"][0]
            (self.inputs if info["direction"] == "input" else self.outputs).append(port)
        self.driver = {}
        self.flops = []
        self.state_cells = 0
        for cell in module["cells"].values():
            kind = cell["type"]
            connections = {pin: bits[0] for pin, bits in cell["connections"].items()}
            if kind.startswith(("$_DFF", "$_DLATCH", "$_SR")):
                self.state_cells += 1
                if kind in ("$_DFF_P_", "$_DFF_N_"):
                    self.flops.append((kind, connections))
            else:
                self.driver[connections["Y"]] = (kind, connections)

    def evaluate(self, bit, values):
        if bit in ("0", "1"):
            return int(bit)
        if bit in values:
            return values[bit]
        if bit not in self.driver:
            raise TraceError(f"{self.name}: bit {bit} has no driver")
        kind, pins = self.driver[bit]
        a = self.evaluate(pins["A"], values) if "A" in pins else None
        b = self.evaluate(pins["B"], values) if "B" in pins else None
        if kind == "$_MUX_":
            result = b if self.evaluate(pins["S"], values) else a
        elif kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
            result = 1 - {"$_NAND_": a & b, "$_NOR_": a | b, "$_XNOR_": a ^ b}[kind]
        elif kind == "$_NOT_":
            result = 1 - a
        elif kind == "$_AND_":
            result = a & b
        elif kind == "$_OR_":
            result = a | b
        elif kind == "$_XOR_":
            result = a ^ b
        elif kind == "$_ANDNOT_":
            result = a & (1 - b)
        elif kind == "$_ORNOT_":
            result = a | (1 - b)
        elif kind == "$_BUF_":
            result = a
        else:
            raise TraceError(f"{self.name}: cell type {kind} is not evaluated")
        values[bit] = result
        return result

    def single_stage(self):
        """'buffer' or 'inverter' for a one-input, one-output gate, else None."""
        if self.state_cells or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source, target = self.port_bit[self.inputs[0]], self.port_bit[self.outputs[0]]
        try:
            table = [self.evaluate(target, {source: value}) for value in (0, 1)]
        except (TraceError, KeyError, TypeError):
            return None
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))

    def after_clock(self, inputs, state):
        values = {self.port_bit[pin]: inputs.get(pin, 0) for pin in self.inputs}
        values.update({pins["Q"]: state for _, pins in self.flops})
        settled = {self.port_bit[pin]: inputs.get(pin, 0) for pin in self.inputs}
        settled.update({pins["Q"]: self.evaluate(pins["D"], dict(values)) for _, pins in self.flops})
        return settled

    def scan_outputs(self):
        """Output pins of a scan flop, each with 1 where it shifts SI out inverted."""
        if (not self.flops or len(self.flops) != self.state_cells or "SI" not in self.port_bit
                or "SE" not in self.port_bit):
            return None
        polarity = {}
        for output in self.outputs:
            responses = set()
            for data in (0, 1):
                for state in (0, 1):
                    responses.add(tuple(
                        self.evaluate(self.port_bit[output],
                                      self.after_clock({"SE": 1, "SI": scan_in, "D": data}, state))
                        for scan_in in (0, 1)))
            if len(responses) == 1:
                response = responses.pop()
                if response in ((0, 1), (1, 0)):
                    polarity[output] = response[0]
        return polarity

    def clock_pin(self):
        """The pin that clocks every flop of the cell, and 'rise' or 'fall'."""
        pins = {bit: port for port, bit in self.port_bit.items()}
        kinds = {(kind, pins.get(connections["C"])) for kind, connections in self.flops}
        if len(kinds) != 1:
            return None, None
        kind, pin = kinds.pop()
        return pin, "rise" if kind == "$_DFF_P_" else "fall"


def read_cells(path, macro_files):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    cells = {}
    for name, module in modules.items():
        model = CellModel(name, module)
        cell = {"inputs": set(model.inputs), "outputs": set(model.outputs)}
        if model.state_cells:
            outputs = model.scan_outputs()
            clock, edge = model.clock_pin()
            cell.update(kind="scan_flop" if outputs else "flop", scan_outputs=outputs or {},
                        clock=clock, edge=edge)
        else:
            stage = model.single_stage()
            cell["kind"] = stage or "logic"
            if stage:
                cell["input"], cell["output"] = model.inputs[0], model.outputs[0]
        cells[name] = cell
    for path in macro_files:
        text = COMMENT.sub("", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, re.S):
            ports = MACRO_PORT.findall(match.group(2))
            cells[match.group(1)] = {
                "kind": "macro",
                "inputs": {port for direction, port in ports if direction == "input"},
                "outputs": {port for direction, port in ports if direction != "input"},
            }
    return cells


def clock_gate_cell():
    return {"kind": "clock_gate", "inputs": {"ENA", "SE", "CLK"}, "outputs": {"GCLK"},
            "input": "CLK", "output": "GCLK"}


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.declared = set()
        self.buses = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.driver = {}
        self.assigns = defaultdict(list)
        text = COMMENT.sub("", open(path).read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise TraceError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.next() != "module":
                continue
            modules += 1
            if modules > 1:
                raise TraceError("netlist: more than one module, so it is not flat")
            self.name = self.next()
            while self.next() != ";":
                pass
            self.parse_body()

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_body(self):
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                if self.peek() in ("wire", "reg"):
                    self.next()
                bounds = self.parse_range()
                while True:
                    name = self.next()
                    self.declared.add(name)
                    if bounds is not None:
                        self.buses[name] = bounds
                    if token != "wire":
                        for bit in self.bits(name, bounds):
                            self.ports[bit] = token
                            if token == "input":
                                self.driver[bit] = ("port", bit)
                    if self.next() == ";":
                        break
            elif token == "assign":
                target = self.parse_expression()
                self.expect("=")
                source = self.parse_expression()
                self.expect(";")
                if len(target) != len(source):
                    raise TraceError(f"netlist: assign of {len(source)} bits to {len(target)}")
                for lhs, rhs in zip(target, source):
                    self.assigns[rhs].append(lhs)
                    self.driver[lhs] = ("assign", rhs)
            else:
                self.parse_instance(token)

    def parse_expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.next() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return self.bits(token, (msb, lsb))
            self.expect("]")
            return [f"{token}[{msb}]"]
        return self.bits(token, self.buses.get(token))

    def parse_instance(self, cell):
        if self.peek() == "#":
            self.next()
            depth = 0
            while True:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.parse_expression()
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))

    def write_renamed(self, path):
        """Copy the netlist with every instance that shares a net's name renamed.

        Verilog gives nets and instances one name space, and Verilator refuses
        a netlist where they share a name, which the layout's buffer trees do.
        """
        names = {name for _, name, _ in self.instances}
        clashes = names & self.declared
        taken = names | self.declared
        renamed = 0
        header = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\?[^\s(]+)(\s*\()")
        with open(self.path) as source, open(path, "w") as copy:
            for line in source:
                match = header.match(line)
                if match and match.group(2) in clashes:
                    name = match.group(2) + "_cell"
                    while name in taken:
                        name += "_cell"
                    taken.add(name)
                    line = match.group(1) + name + match.group(3) + line[match.end():]
                    renamed += 1
                copy.write(line)
        if renamed != len(clashes):
            raise TraceError(f"netlist: {len(clashes)} instances share a net's name, {renamed} could be renamed")
        return renamed

    def connect(self, cells):
        """Record the loads and drivers of every net, by the cells' pin directions."""
        missing = defaultdict(int)
        for index, (cell, name, pins) in enumerate(self.instances):
            info = cells.get(cell)
            if info is None:
                missing[cell] += 1
                continue
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if pin in info["outputs"]:
                        self.driver[net] = (index, bit)
                    else:
                        self.loads[net].append((index, bit))
        return missing


# tracing

def follow(netlist, cells, start, scan_out_port):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and assigns."""
    reached = []
    pending = [(start, 0, [])]
    visited = set()
    while pending:
        net, inversion, path = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if netlist.ports.get(net) == "output" and net.startswith(scan_out_port + "["):
            reached.append(("port", net, inversion, path))
        for target in netlist.assigns.get(net, []):
            pending.append((target, inversion, path))
        for index, pin in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[index]
            info = cells[cell]
            if info["kind"] == "scan_flop" and pin == "SI":
                reached.append(("flop", index, inversion, path))
            elif info["kind"] in ("buffer", "inverter") and pin == info["input"]:
                for output in pins.get(info["output"], []):
                    pending.append((output, inversion ^ (info["kind"] == "inverter"), path + [index]))
    return reached


def clock_root(netlist, cells, net, memo):
    """The port and edge polarity that clock a net, through buffers, inverters and clock gates."""
    chain = []
    inversion = 0
    root = None
    while True:
        if net in memo:
            root, tail_inversion = memo[net]
            inversion ^= tail_inversion
            break
        chain.append((net, inversion))
        driver = netlist.driver.get(net)
        if driver is None:
            root = f"undriven net {net}"
            break
        if driver[0] == "port":
            root = driver[1]
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        index, pin = driver
        cell, name, pins = netlist.instances[index]
        info = cells[cell]
        if info["kind"] not in ("buffer", "inverter", "clock_gate"):
            root = f"{cell} {name}"
            break
        if info["kind"] == "inverter":
            inversion ^= 1
        sources = pins.get(info["input"], [])
        if len(sources) != 1:
            root = f"unconnected {cell} {name}"
            break
        net = sources[0]
    for seen, seen_inversion in chain:
        memo[seen] = (root, inversion ^ seen_inversion)
    return root, inversion


def trace_chain(netlist, cells, chain, scan_in_port, scan_out_port, on_chain):
    start = f"{scan_in_port}[{chain}]"
    if start not in netlist.ports:
        raise TraceError(f"chain {chain}: the netlist has no input {start}")
    net = start
    flops = []
    inversion = 0
    buffers = inverters = 0
    while True:
        reached = follow(netlist, cells, net, scan_out_port)
        where = f"after {len(flops)} flops" if flops else "at its scan input"
        if not reached:
            raise TraceError(f"chain {chain}: stops {where}, net {net} reaches no scan input and no scan output")
        if len(reached) > 1:
            names = ", ".join(netlist.instances[item[1]][1] if item[0] == "flop" else item[1]
                              for item in reached[:4])
            raise TraceError(f"chain {chain}: forks {where}, net {net} reaches {len(reached)} ends ({names})")
        kind, target, path_inversion, path = reached[0]
        inversion ^= path_inversion
        for index in path:
            if cells[netlist.instances[index][0]]["kind"] == "inverter":
                inverters += 1
            else:
                buffers += 1
        if kind == "port":
            if target != f"{scan_out_port}[{chain}]":
                raise TraceError(f"chain {chain}: ends {where} at output {target}")
            return flops, inversion, buffers, inverters
        cell, name, pins = netlist.instances[target]
        if target in on_chain:
            raise TraceError(f"chain {chain}: loops back {where} to {name}, already on chain {on_chain[target]}")
        on_chain[target] = chain
        flops.append(target)
        outputs = [(pin, polarity) for pin, polarity in cells[cell]["scan_outputs"].items()
                   if pins.get(pin)]
        if len(outputs) != 1:
            raise TraceError(f"chain {chain}: {name} has {len(outputs)} connected scan outputs")
        pin, polarity = outputs[0]
        inversion ^= polarity
        net = pins[pin][0]


def read_settings(path):
    script = ("source {%s}\nforeach name {scan_in_port scan_out_port scan_chains} {\n"
              "  puts \"$name\\x1f[set $name]\\x1e\"\n}\n" % path)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(record.strip().split("\x1f", 1) for record in text.split("\x1e") if "\x1f" in record)
    words = values["scan_chains"].replace("{", " ").replace("}", " ").split()
    clocks = {}
    clock = None
    for word in words:
        if word.isdigit():
            clocks[int(word)] = clock
        else:
            clock = word
    return values["scan_in_port"], values["scan_out_port"], clocks


def read_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+) (\S+) (\d+) flops, first (.+), last (.+)$", line.strip())
        if not match:
            raise TraceError(f"{path}: line not understood: {line.strip()}")
        chain, clock, length, first, last = match.groups()
        chains[int(chain)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="JSON of the kit cells from read_liberty")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--report", help="a chain report of the scan stage to compare with")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulation-netlist", help="copy of the netlist that the simulator can read")
    parser.add_argument("--spare-prefix", help="instance prefix of the spare cells, whose flops stay off the chains")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    problems = []
    scan_in_port, scan_out_port, chain_clocks = read_settings(args.settings)
    cells = read_cells(args.cells, args.macros)
    netlist = Netlist(args.netlist)
    used = {cell for cell, _, _ in netlist.instances}
    gates = sorted(cell for cell in used if CLOCK_GATE.match(cell) and cell not in cells)
    for cell in gates:
        cells[cell] = clock_gate_cell()
    missing = netlist.connect(cells)
    if missing:
        raise TraceError("no model for cells: " + ", ".join(f"{cell} ({count})" for cell, count in sorted(missing.items())))
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(used)} cell types, "
          f"{len(gates)} clock gate types")

    if args.simulation_netlist:
        renamed = netlist.write_renamed(args.simulation_netlist)
        print(f"simulation copy {args.simulation_netlist}: {renamed} instances renamed that shared a net's name")

    # chains
    on_chain = {}
    rows = []
    memo = {}
    for chain in sorted(chain_clocks):
        try:
            flops, inversion, buffers, inverters = trace_chain(netlist, cells, chain, scan_in_port,
                                                               scan_out_port, on_chain)
        except TraceError as error:
            problems.append(str(error))
            continue
        if not flops:
            problems.append(f"chain {chain}: holds no flop")
            continue
        roots = defaultdict(int)
        for index in flops:
            cell, name, pins = netlist.instances[index]
            info = cells[cell]
            clock_nets = pins.get(info["clock"], [])
            if len(clock_nets) != 1:
                roots[f"unconnected clock of {name}"] += 1
                continue
            root, inversion_on_path = clock_root(netlist, cells, clock_nets[0], memo)
            edge = info["edge"]
            if inversion_on_path:
                edge = "fall" if edge == "rise" else "rise"
            roots[(root, edge)] += 1
        clock = chain_clocks[chain]
        if list(roots) != [(clock, "rise")]:
            found = ", ".join(f"{key[0]} {key[1]} ({count})" if isinstance(key, tuple) else f"{key} ({count})"
                              for key, count in roots.items())
            problems.append(f"chain {chain}: should shift on the rising edge of {clock}, found {found}")
        rows.append((chain, clock, flops, inversion, buffers, inverters))

    # flops on no chain, and spare flops, which belong on none
    spare = args.spare_prefix + "_" if args.spare_prefix else None
    loose = []
    spares = []
    spares_on_chain = 0
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if cells[cell]["kind"] not in ("scan_flop", "flop"):
            continue
        if spare and plain(name).startswith(spare):
            spares.append(plain(name))
            if index in on_chain:
                spares_on_chain += 1
                problems.append(f"spare flop {plain(name)} is on chain {on_chain[index]}")
        elif index not in on_chain:
            loose.append(name)
    if loose:
        problems.append(f"{len(loose)} registers are on no chain, such as {', '.join(plain(name) for name in loose[:3])}")

    # stage report
    if args.report:
        reported = read_report(args.report)
        for chain, clock, flops, *_ in rows:
            if chain not in reported:
                problems.append(f"chain {chain}: not in {args.report}")
                continue
            report_clock, length, first, last = reported[chain]
            first_here = plain(netlist.instances[flops[0]][1])
            last_here = plain(netlist.instances[flops[-1]][1])
            if (report_clock, length, first, last) != (clock, len(flops), first_here, last_here):
                problems.append(f"chain {chain}: {len(flops)} flops from {first_here} to {last_here} on {clock}, "
                                f"the report gives {length} from {first} to {last} on {report_clock}")

    # outputs
    with open(os.path.join(args.out, "chains.tsv"), "w") as table:
        table.write("chain\tclock\tflops\tbuffers\tinverters\tpolarity\tfirst\tlast\n")
        for chain, clock, flops, inversion, buffers, inverters in rows:
            table.write(f"{chain}\t{clock}\t{len(flops)}\t{buffers}\t{inverters}\t"
                        f"{'inverted' if inversion else 'true'}\t{plain(netlist.instances[flops[0]][1])}\t"
                        f"{plain(netlist.instances[flops[-1]][1])}\n")
    with open(os.path.join(args.out, "chain_flops.tsv"), "w") as table:
        table.write("chain\tposition\tinstance\n")
        for chain, clock, flops, *_ in rows:
            for position, index in enumerate(flops):
                table.write(f"{chain}\t{position}\t{plain(netlist.instances[index][1])}\n")
    with open(os.path.join(args.out, "plusargs.txt"), "w") as plusargs:
        words = []
        for chain, clock, flops, inversion, *_ in rows:
            if clock not in BENCH_CLOCKS:
                problems.append(f"chain {chain}: the testbench has no clock {clock}")
                continue
            words += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversion}",
                      f"+on_cfg{chain}={BENCH_CLOCKS.index(clock)}"]
        plusargs.write(" ".join(words) + "\n")
    with open(os.path.join(args.out, "clock_gates.sv"), "w") as models:
        for cell in gates:
            models.write(CLOCK_GATE_MODEL.format(name=cell))
    if spare:
        with open(os.path.join(args.out, "spare_flops.txt"), "w") as listing:
            listing.write("".join(f"{name}\n" for name in spares))

    print("chain  clock     flops  buffers  inverters  polarity")
    for chain, clock, flops, inversion, buffers, inverters in rows:
        print(f"{chain:>5}  {clock:<8} {len(flops):>6}  {buffers:>7}  {inverters:>9}  "
              f"{'inverted' if inversion else 'true'}")
    flop_count = sum(1 for cell, _, _ in netlist.instances if cells[cell]["kind"] in ("scan_flop", "flop"))
    print(f"{len(on_chain)} of {flop_count} registers on {len(rows)} traced chains")
    if spare:
        print(f"{len(spares)} spare flops ({spare}*) apart, {len(spares) - spares_on_chain} of them on no chain"
              + (f", such as {', '.join(spares[:3])}" if spares else ""))
    for problem in problems:
        print(f"trace: {problem}")
    return 1 if problems or len(rows) != len(chain_clocks) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError, subprocess.CalledProcessError) as error:
        print(f"trace: {error}")
        sys.exit(1)
