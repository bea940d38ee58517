#!/usr/bin/env python3
"""Delay that one spare gate adds to a net at SS, and how far a buffer drives."""

import argparse
import glob
import gzip
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LN9 = math.log(9.0)
EDGES = ("rise", "fall")

SPARE_BASES = [
    "NAND2xp33", "NAND2xp5", "NAND2x1", "NAND2x1p5", "NAND2x2",
    "NOR2x1", "NOR2x1p5", "NOR2x2",
    "INVx1", "INVx2",
    "AOI22x1", "OAI22x1",
    "XOR2x1", "XOR2x2", "XNOR2x1", "XNOR2x2",
    "AO22x1", "AO22x2",
]
FLAVOURS = {"R": "RVT", "L": "LVT"}


class KitError(Exception):
    pass


# Liberty groups

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, position):
    """Parse the body of a group after its '{'; return (group, next position)."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "\n":
            position += 1
            continue
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            # The kit ends a few simple attributes at the line without a
            # semicolon (area in INVx2_ASAP7_75t_L).
            value = []
            position += 1
            while tokens[position] not in (";", "\n"):
                value.append(tokens[position].strip('"'))
                position += 1
            group["attributes"][name] = " ".join(value)
            position += 1
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise KitError(f"unexpected Liberty token '{tokens[position]}' after '{name}'")
    raise KitError("unterminated Liberty group")


def block_after(text, start):
    """Text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise KitError("unterminated Liberty block")


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
        variables = [template.get("variable_1", "input_net_transition"),
                     template.get("variable_2", "total_output_net_capacitance")]
        attributes = group["attributes"]
        if "values" not in attributes:
            raise KitError(f"{where}: table without values")
        index_1 = numbers(attributes.get("index_1", template.get("index_1", "")))
        index_2 = numbers(attributes.get("index_2", template.get("index_2", "")))
        rows = [numbers(row) for row in attributes["values"]]
        if not index_1 or not index_2 or len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
            raise KitError(f"{where}: table is not {len(index_1)} by {len(index_2)}")
        if variables[0] == "total_output_net_capacitance":
            rows = [list(column) for column in zip(*rows)]
            index_1, index_2 = index_2, index_1
        elif variables[0] != "input_net_transition":
            raise KitError(f"{where}: table indexed by {variables}")
        self.slews = index_1
        self.loads = index_2
        self.values = rows
        self.where = where

    def lookup(self, slew, load, notes):
        if not (self.slews[0] <= slew <= self.slews[-1] and self.loads[0] <= load <= self.loads[-1]):
            notes.add(f"{self.where} extrapolated at {slew:.1f} ps, {load:.2f} fF")
        row = segment(self.slews, slew)
        column = segment(self.loads, load)
        x0, x1 = self.slews[row], self.slews[row + 1]
        y0, y1 = self.loads[column], self.loads[column + 1]
        tx = (slew - x0) / (x1 - x0)
        ty = (load - y0) / (y1 - y0)
        v = self.values
        return ((1 - tx) * (1 - ty) * v[row][column] + tx * (1 - ty) * v[row + 1][column]
                + (1 - tx) * ty * v[row][column + 1] + tx * ty * v[row + 1][column + 1])


def segment(index, value):
    """First index of the segment that holds value; the end segments extend outside."""
    for position in range(len(index) - 2):
        if value < index[position + 1]:
            return position
    return len(index) - 2


class Arc:
    def __init__(self, group, templates, where):
        attributes = group["attributes"]
        self.sense = attributes.get("timing_sense", "non_unate")
        tables = {child["type"]: child for child in group["groups"]}
        self.delay = {}
        self.transition = {}
        for edge in EDGES:
            for kind, store in ((f"cell_{edge}", self.delay), (f"{edge}_transition", self.transition)):
                if kind not in tables:
                    raise KitError(f"{where}: no {kind} table")
                store[edge] = Table(tables[kind], templates, f"{where} {kind}")

    def input_edges(self, output_edge):
        if self.sense == "positive_unate":
            return [output_edge]
        if self.sense == "negative_unate":
            return ["fall" if output_edge == "rise" else "rise"]
        return list(EDGES)


class Cell:
    def __init__(self, name, group, templates, max_transition_default):
        self.name = name
        self.inputs = {}
        self.arcs = {}
        self.max_capacitance = None
        self.max_transition = max_transition_default
        output_pins = 0
        for pin in children(group, "pin"):
            pin_name = pin["arguments"][0]
            attributes = pin["attributes"]
            direction = attributes.get("direction")
            if direction == "input":
                capacitance = float(attributes.get("capacitance", "nan"))
                self.inputs[pin_name] = {
                    "rise": float(attributes.get("rise_capacitance", capacitance)),
                    "fall": float(attributes.get("fall_capacitance", capacitance)),
                }
                if "max_transition" in attributes:
                    self.max_transition = min(self.max_transition, float(attributes["max_transition"]))
                if any(math.isnan(value) for value in self.inputs[pin_name].values()):
                    raise KitError(f"{name}/{pin_name}: no input capacitance")
            elif direction == "output":
                output_pins += 1
                if "max_capacitance" in attributes:
                    self.max_capacitance = float(attributes["max_capacitance"])
                if "max_transition" in attributes:
                    self.max_transition = min(self.max_transition, float(attributes["max_transition"]))
                for timing in children(pin, "timing"):
                    related = timing["attributes"].get("related_pin", "")
                    if timing["attributes"].get("timing_type", "combinational") != "combinational":
                        continue
                    for related_pin in related.split():
                        where = f"{name} {related_pin}->{pin_name}"
                        self.arcs.setdefault(related_pin, []).append(Arc(timing, templates, where))
        if output_pins != 1:
            raise KitError(f"{name}: {output_pins} output pins, one expected")
        for pin_name in self.inputs:
            if pin_name not in self.arcs:
                raise KitError(f"{name}: no combinational arc from {pin_name}")

    def pin(self, pin_name):
        if pin_name not in self.inputs:
            raise KitError(f"{self.name}: no input pin {pin_name} (has {', '.join(sorted(self.inputs))})")
        return pin_name


def library_units(text, path):
    expected = {
        "time_unit": r'time_unit\s*:\s*"1ps"',
        "capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)",
        "pulling_resistance_unit": r'pulling_resistance_unit\s*:\s*"1kohm"',
    }
    header = text[:20000]
    for unit, pattern in expected.items():
        if not re.search(pattern, header, flags=re.I):
            raise KitError(f"{path}: {unit} is not the 1 ps, 1 fF, 1 kohm that the wire RC assumes")


def load_cells(lib_dir, names):
    """Parse the named cells from the kit's SS Liberty of RVT and LVT."""
    wanted = set(names)
    cells = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "*_RVT_SS_*.lib.gz")) + glob.glob(os.path.join(lib_dir, "*_LVT_SS_*.lib.gz")))
    if not paths:
        raise KitError(f"no RVT or LVT SS Liberty (*.lib.gz) in {lib_dir}")
    for path in paths:
        flavour_names = {name for name in wanted if name not in cells}
        if not flavour_names:
            break
        with gzip.open(path, "rt") as handle:
            text = handle.read()
        found = [name for name in flavour_names if f"cell ({name})" in text]
        if not found:
            continue
        library_units(text, path)
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text[:200000]):
            group, _ = parse_group(tokenize(block_after(text, match.end())), 1)
            templates[match.group(1)] = {key: value for key, value in group["attributes"].items()}
        default_match = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", text[:20000])
        default_transition = float(default_match.group(1)) if default_match else math.inf
        for name in found:
            start = text.index(f"cell ({name})")
            tokens = tokenize(block_after(text, start))
            group, _ = parse_group(tokens, tokens.index("{") + 1)
            cells[name] = Cell(name, group, templates, default_transition)
        del text
    missing = sorted(wanted - set(cells))
    if missing:
        raise KitError(f"not in the SS Liberty of {lib_dir}: {', '.join(missing)}")
    return cells


def signal_wire_rc(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_wire_rc"] and "-signal" in words:
                try:
                    resistance = float(words[words.index("-resistance") + 1])
                    capacitance = float(words[words.index("-capacitance") + 1])
                except (ValueError, IndexError):
                    raise KitError(f"{path}: cannot read '{line.strip()}'")
                return resistance, capacitance
    raise KitError(f"{path}: no set_wire_rc -signal line")


# timing

class Wire:
    def __init__(self, resistance, capacitance, length):
        self.resistance = resistance * length
        self.capacitance = capacitance * length

    def delay(self, pin_capacitance):
        return self.resistance * (self.capacitance / 2 + pin_capacitance)

    def far_slew(self, slew, pin_capacitance):
        return math.hypot(slew, LN9 * self.delay(pin_capacitance))


def stage(cell, pin, arrivals, load, notes):
    """Arrival and slew for each output edge; arrivals maps input edge to (time, slew)."""
    result = {}
    for output_edge in EDGES:
        best_time = best_slew = None
        for arc in cell.arcs[pin]:
            for input_edge in arc.input_edges(output_edge):
                time, slew = arrivals[input_edge]
                capacitance = load(output_edge)
                delay = arc.delay[output_edge].lookup(slew, capacitance, notes)
                transition = arc.transition[output_edge].lookup(slew, capacitance, notes)
                if best_time is None or time + delay > best_time:
                    best_time = time + delay
                best_slew = transition if best_slew is None else max(best_slew, transition)
        result[output_edge] = (best_time, best_slew)
    return result


def through_wire(wire, arrivals, pin_capacitance):
    return {edge: (time + wire.delay(pin_capacitance[edge]), wire.far_slew(slew, pin_capacitance[edge]))
            for edge, (time, slew) in arrivals.items()}


def spare_cost(setup, spare, spare_pin, length):
    """Added delay (derated), the edge at the original load's pin and the
    derated share of each step."""
    driver, driver_pin = setup["driver"], setup["driver_pin"]
    load, load_pin = setup["load"], setup["load_pin"]
    load_capacitance = load.inputs[load_pin]
    spare_capacitance = spare.inputs[spare_pin]
    after = setup["after_load"]
    notes = setup["notes"]
    start = {edge: (0.0, setup["driver_slew"]) for edge in EDGES}

    def worst(arrivals):
        return max(time for time, _ in arrivals.values())

    before = stage(driver, driver_pin, start, lambda edge: load_capacitance[edge], notes)
    before_driver = worst(before)
    before = stage(load, load_pin, before, lambda edge: after, notes)

    wire = Wire(setup["wire_resistance"], setup["wire_capacitance"], length)
    points = []
    now = stage(driver, driver_pin, start, lambda edge: wire.capacitance + spare_capacitance[edge], notes)
    points.append(worst(now))
    now = through_wire(wire, now, spare_capacitance)
    points.append(worst(now))
    now = stage(spare, spare_pin, now, lambda edge: wire.capacitance + load_capacitance[edge], notes)
    points.append(worst(now))
    now = through_wire(wire, now, load_capacitance)
    points.append(worst(now))
    load_slew = max(slew for _, slew in now.values())
    now = stage(load, load_pin, now, lambda edge: after, notes)
    points.append(worst(now))

    derate = setup["derate"]
    steps = {
        "driver": points[0] - before_driver,
        "wire to spare": points[1] - points[0],
        "spare": points[2] - points[1],
        "wire back": points[3] - points[2],
        "load": (points[4] - points[3]) - (worst(before) - before_driver),
    }
    steps = {name: derate * value for name, value in steps.items()}
    return derate * (points[4] - worst(before)), load_slew, steps


def worst_spare_cost(setup, spare, length):
    """The cost through the spare's slowest input pin."""
    costs = [spare_cost(setup, spare, pin, length) + (pin,) for pin in sorted(spare.inputs)]
    return max(costs, key=lambda cost: cost[0])


def buffer_far_slew(setup, buffer, length, notes):
    wire = Wire(setup["wire_resistance"], setup["wire_capacitance"], length)
    load = setup["reach_load"].inputs[setup["reach_load_pin"]]
    start = {edge: (0.0, setup["driver_slew"]) for edge in EDGES}
    pin = sorted(buffer.inputs)[0]
    out = stage(buffer, pin, start, lambda edge: wire.capacitance + load[edge], notes)
    far = through_wire(wire, out, load)
    delay = max(time for time, _ in far.values())
    slew = max(slew for _, slew in far.values())
    return slew, setup["derate"] * delay


def reach(setup, buffer, limit):
    """Longest wire whose far-end edge stays within limit."""
    # Probes on the way may leave the tables; only the answer's lookups count.
    probes = set()
    low, high = 0.0, 1.0
    if buffer_far_slew(setup, buffer, 0.0, probes)[0] > limit:
        return 0.0
    while buffer_far_slew(setup, buffer, high, probes)[0] <= limit:
        low, high = high, high * 2
        if high > 1e5:
            raise KitError(f"{buffer.name}: no reach limit found for {limit} ps")
    for _ in range(60):
        middle = (low + high) / 2
        if buffer_far_slew(setup, buffer, middle, probes)[0] <= limit:
            low = middle
        else:
            high = middle
    buffer_far_slew(setup, buffer, low, setup["notes"])
    return low


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(KIT, "lib", "NLDM"))
    parser.add_argument("--rc", default=os.path.join(KIT, "setRC.tcl"), help="file with set_wire_rc -signal")
    parser.add_argument("--driver", default="NAND2x1_ASAP7_75t_R", help="original driver of the net")
    parser.add_argument("--driver-pin", default="A")
    # 55 ps is the median edge at SS on the logic inputs of u_config,
    # u_scheduler, u_ingress and u_egress in release 1.3's final layout.
    parser.add_argument("--driver-slew", type=float, default=55.0,
                        help="edge at the driver's input and at the buffers' inputs (ps)")
    parser.add_argument("--load", default="NAND2x1_ASAP7_75t_R", help="original load of the net")
    parser.add_argument("--load-pin", default="A")
    parser.add_argument("--derate", type=float, default=1.05, help="late derate on cell and net delay")
    parser.add_argument("--distances", default="5,10,15,20", help="driver or load to spare (um)")
    parser.add_argument("--spares", default=",".join(SPARE_BASES), help="spare masters without the Vt suffix")
    parser.add_argument("--flavours", default="R,L")
    parser.add_argument("--buffers", default="BUFx2_ASAP7_75t_R,BUFx4f_ASAP7_75t_R,BUFx6f_ASAP7_75t_R")
    parser.add_argument("--edge", type=float, default=100.0, help="far-end edge for the buffers' working reach (ps)")
    parser.add_argument("--core", default="241x161", help="core width and height (um)")
    parser.add_argument("--breakdown", default="NAND2x1_ASAP7_75t_R,NAND2xp33_ASAP7_75t_R",
                        help="spare masters whose added delay is split by step at the largest distance")
    arguments = parser.parse_args()

    try:
        distances = [float(item) for item in arguments.distances.split(",") if item]
        core_width, core_height = (float(item) for item in arguments.core.lower().split("x"))
    except ValueError as error:
        raise KitError(f"bad number: {error}")
    if not distances or any(distance < 0 for distance in distances):
        raise KitError("distances must be zero or more")
    flavours = [item for item in arguments.flavours.split(",") if item]
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise KitError(f"flavour {flavour} is not one of {', '.join(FLAVOURS)}")
    bases = [item for item in arguments.spares.split(",") if item]
    buffers = [item for item in arguments.buffers.split(",") if item]
    spares = {(base, flavour): f"{base}_ASAP7_75t_{flavour}" for base in bases for flavour in flavours}

    resistance, capacitance = signal_wire_rc(arguments.rc)
    breakdown = [item for item in arguments.breakdown.split(",") if item]
    names = set(spares.values()) | set(buffers) | set(breakdown) | {arguments.driver, arguments.load}
    cells = load_cells(arguments.lib_dir, names)
    setup = {
        "driver": cells[arguments.driver],
        "driver_pin": cells[arguments.driver].pin(arguments.driver_pin),
        "driver_slew": arguments.driver_slew,
        "load": cells[arguments.load],
        "load_pin": cells[arguments.load].pin(arguments.load_pin),
        "wire_resistance": resistance,
        "wire_capacitance": capacitance,
        "derate": arguments.derate,
        "notes": set(),
    }
    # The load drives one more input like its own, so that its delay
    # carries the change of edge at its pin.
    setup["after_load"] = max(setup["load"].inputs[setup["load_pin"]].values())
    setup["reach_load"], setup["reach_load_pin"] = setup["load"], setup["load_pin"]

    print("Spare gate inserted into a net at SS, worst of rise and fall")
    print(f"  wire (set_wire_rc -signal): {resistance * 1000:.2f} ohm/um, {capacitance:.4f} fF/um, Elmore delay, "
          f"far edge sqrt(edge^2 + (ln9 * Elmore)^2)")
    print(f"  driver {arguments.driver} from {arguments.driver_pin} with a {arguments.driver_slew:g} ps input edge; "
          f"load {arguments.load}/{arguments.load_pin}, itself driving one more such pin")
    print(f"  the net runs d um to the spare and d um back; delays derated {arguments.derate:g}; "
          f"worst spare input pin")
    print()

    width = 9
    header = f"{'spare':<12}" + "".join(f"{'d=' + format(distance, 'g'):>{width}}" for distance in distances)
    header += f"{'edge@load':>{width + 2}}"
    for flavour in flavours:
        print(f"Added delay (ps), {FLAVOURS[flavour]} spares *_ASAP7_75t_{flavour}; edge at the load for the "
              f"largest d")
        print(header)
        for base in bases:
            spare = cells[spares[(base, flavour)]]
            row = f"{base:<12}"
            slew = 0.0
            for distance in distances:
                cost, slew, _, _ = worst_spare_cost(setup, spare, distance)
                row += f"{cost:>{width}.1f}"
            row += f"{slew:>{width + 2}.1f}"
            print(row)
        print()

    if breakdown:
        distance = max(distances)
        steps = ("driver", "wire to spare", "spare", "wire back", "load")
        print(f"Added delay by step (ps, derated) at d={distance:g}, each step taken at the worse edge; driver and load are")
        print("the change in their own delay")
        print(f"{'spare':<24}{'pin':>4}" + "".join(f"{step:>15}" for step in steps) + f"{'total':>9}")
        for name in breakdown:
            cost, _, split, pin = worst_spare_cost(setup, cells[name], distance)
            print(f"{name:<24}{pin:>4}" + "".join(f"{split[step]:>15.1f}" for step in steps) + f"{cost:>9.1f}")
        print()

    print(f"Buffer reach at SS: wire length to one {arguments.load}/{arguments.load_pin} pin, "
          f"input edge {arguments.driver_slew:g} ps")
    print(f"{'buffer':<20}{'max_tran':>9}{'reach@max':>11}{'reach@' + format(arguments.edge, 'g'):>11}"
          f"{'delay@' + format(arguments.edge, 'g'):>11}{'max_cap':>9}{'cap-limit':>11}")
    for name in buffers:
        buffer = cells[name]
        limit = buffer.max_transition
        if not math.isfinite(limit):
            raise KitError(f"{name}: no max_transition in the Liberty")
        far = reach(setup, buffer, limit)
        working = reach(setup, buffer, arguments.edge)
        delay = buffer_far_slew(setup, buffer, working, setup["notes"])[1]
        load = max(setup["reach_load"].inputs[setup["reach_load_pin"]].values())
        cap_limit = "-" if buffer.max_capacitance is None else f"{(buffer.max_capacitance - load) / capacitance:.0f}"
        max_cap = "-" if buffer.max_capacitance is None else f"{buffer.max_capacitance:g}"
        print(f"{name:<20}{limit:>9g}{far:>11.0f}{working:>11.0f}{delay:>11.1f}{max_cap:>9}{cap_limit:>11}")
    print(f"  reach in um; delay (ps, derated) to the far pin at the {arguments.edge:g} ps reach")
    print()

    # Two buffers in a chain each drive half of a span across the core.
    spans = (("half width", core_width / 2), ("half of width + height", (core_width + core_height) / 2))
    print(f"Buffer driving half a span of the {core_width:g} x {core_height:g} um core: far edge, derated delay (ps)")
    print(f"{'buffer':<20}" + "".join(f"{f'{label} ({length:.0f} um)':>34}" for label, length in spans))
    for name in buffers:
        row = f"{name:<20}"
        for _, length in spans:
            slew, delay = buffer_far_slew(setup, cells[name], length, setup["notes"])
            flag = " over max_tran" if slew > cells[name].max_transition else ""
            row += f"{f'{slew:.0f}, {delay:.0f}{flag}':>34}"
        print(row)
    print()

    if setup["notes"]:
        print("Table lookups outside the characterized range (linear extrapolation):")
        for note in sorted(setup["notes"]):
            print(f"  {note}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KitError, OSError, EOFError) as error:
        print(f"spare_delay: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
