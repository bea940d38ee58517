#!/usr/bin/env python3
"""Hold a layout DEF of channel_tracker and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import os
import re
import subprocess
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINVDC)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
ORIENT_FLIPS_X = {"N": False, "FS": False, "S": True, "FN": True}


def tcl_list(text):
    """Split a Tcl list into its elements (braces and plain words)."""
    items, index = [], 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def read_settings(path):
    script = ("source {%s}\nforeach name [lsort [info vars]] {\n"
              "  if {[array exists $name]} continue\n"
              "  puts -nonewline \"$name\\x1f[set $name]\\x1e\"\n}\n" % path)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(record.split("\x1f", 1) for record in text.split("\x1e") if "\x1f" in record)


class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = {}

    def read(self, path):
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = {"name": words[1]}
                self.layers[words[1]] = layer
            elif layer is not None and words[0] in ("TYPE", "DIRECTION"):
                layer[words[0].lower()] = words[1]
            elif layer is not None and words[0] in ("PITCH", "WIDTH", "OFFSET"):
                layer[words[0].lower()] = float(words[1])
            elif words[0] == "END" and layer is not None and words[1:] == [layer["name"]]:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "xs": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["xs"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and pin is not None and len(words) == 2:
                pin = None
            elif words[0] == "END" and words[1:] == [macro["name"]]:
                macro = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.rows = []
        self.tracks = {}
        self.special = defaultdict(list)
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), float(words[11])))
                elif words[0] == "TRACKS":
                    self.tracks.setdefault((words[-2], words[1]), (int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            getattr(self, "take_" + section.lower())(statement)
            statement = []

    def take_components(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def take_pins(self, words):
        pin = {"name": words[1], "use": "SIGNAL", "direction": "", "layer": None, "status": "UNPLACED"}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["status"], pin["x"], pin["y"] = word, int(words[index + 2]), int(words[index + 3])
        self.pins.setdefault(pin["name"], pin)

    def take_nets(self, words):
        name = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            self.nets[name].append((words[index + 1], words[index + 2]))
            index += 4

    def take_specialnets(self, words):
        name = words[1]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 2 < len(words):
                layer, width = words[index + 1], int(words[index + 2])
                kind = words[index + 5] if words[index + 3:index + 5] == ["+", "SHAPE"] else ""
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                    if words[cursor] == "(":
                        x, y = words[cursor + 1], words[cursor + 2]
                        x = points[-1][0] if x == "*" else int(x)
                        y = points[-1][1] if y == "*" else int(y)
                        points.append((x, y))
                        cursor += 4
                    else:
                        cursor += 1
                half = width / 2
                for start, end in zip(points, points[1:]):
                    self.special[layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                max(start[0], end[0]) + half, max(start[1], end[1]) + half, kind))


class Check:
    def __init__(self):
        self.lines = []
        self.failed = []

    def result(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)

    def note(self, text):
        self.lines.append(f"      {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report")
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--base-def",
                        help="a finished layout that an ECO started from: the target is its utilization "
                             "plus the area of the cells that the ECO added")
    parser.add_argument("--spare-prefix", help="instance prefix of the spare cells, which are counted apart")
    args = parser.parse_args()
    spare = args.spare_prefix + "_" if args.spare_prefix else None

    settings = read_settings(args.settings)
    kit = settings["kit_dir"]
    lef = Lef()
    lef.read(os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"))
    for flavour in tcl_list(settings["kit_vt_flavors"]):
        lef.read(os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in tcl_list(settings["kit_macros"]):
        lef.read(os.path.join(kit, "lef", f"{macro}.lef"))
    layout = Def(args.def_file)
    check = Check()
    dbu = layout.dbu

    def um(value):
        return value / dbu

    def box(name):
        component = layout.components[name]
        master = lef.macros[component["master"]]
        width, height = master["width"] * dbu, master["height"] * dbu
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # outline
    row_height = float(settings["kit_row_height"]) * dbu
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[0] + row[2] * row[3] for row in layout.rows), max(row[1] for row in layout.rows) + row_height)
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    aspect = core_width / core_height
    target_aspect = float(settings["floorplan_aspect_ratio"])
    check.result("outline", abs(aspect - target_aspect) <= 0.02 * target_aspect,
                 f"core {core_width:.3f} x {core_height:.3f} um, {aspect:.3f}:1 against {target_aspect}:1, "
                 f"die {um(layout.die[2] - layout.die[0]):.3f} x {um(layout.die[3] - layout.die[1]):.3f} um")

    # utilization and Vt
    cell_area = macro_area = 0.0
    cells = slvt = 0
    macros, taps, standard, spares = [], [], [], []
    slvt_pattern = re.compile("^" + settings["kit_slvt_pattern"].replace("*", ".*") + "$")
    for name, component in layout.components.items():
        master = lef.macros[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
            macros.append(name)
        elif master["class"] == "CORE WELLTAP":
            taps.append(name)
        elif master["class"] in ("CORE SPACER",) or component["master"].startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += area
            cells += 1
            standard.append(name)
            slvt += bool(slvt_pattern.match(component["master"]))
            if spare and name.startswith(spare):
                spares.append(name)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["floorplan_utilization"])
    basis = "the floorplan's"
    if args.base_def:
        base = Def(args.base_def)
        base_area = added_area = 0.0
        added = 0
        for name, component in base.components.items():
            master = lef.macros[component["master"]]
            if master["class"] == "CORE WELLTAP" or master["class"] == "CORE SPACER" \
                    or component["master"].startswith(("FILLER", "DECAP")):
                continue
            base_area += master["width"] * master["height"]
        for name in standard:
            if name not in base.components:
                master = lef.macros[layout.components[name]["master"]]
                added_area += master["width"] * master["height"]
                added += 1
        target = round((base_area + added_area) / (core_width * core_height), 4)
        basis = (f"{args.base_def}'s {base_area / (core_width * core_height):.4f} and {added} added cells "
                 f"of {added_area:.1f} um2")
    check.result("utilization", abs(utilization - target) <= args.utilization_tolerance,
                 f"{utilization:.3f} ({cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros), "
                 f"target {target} ({basis}) within {args.utilization_tolerance}")
    if spare:
        spare_masters = [lef.macros[layout.components[name]["master"]] for name in spares]
        spare_area = sum(master["width"] * master["height"] for master in spare_masters)
        check.note(f"spare cells ({spare}*): {len(spares)} of the {cells} cells, {spare_area:.1f} um2 of the "
                   f"{cell_area:.1f} um2, {spare_area / (core_width * core_height):.4f} of the core")
    share = slvt / max(cells, 1)
    check.result("slvt", share <= float(settings["place_max_slvt_share"]),
                 f"{slvt} of {cells} cells SLVT, {share:.3f} against {settings['place_max_slvt_share']}")
    if spare:
        spare_slvt = sum(bool(slvt_pattern.match(layout.components[name]["master"])) for name in spares)
        check.note(f"spare cells: {spare_slvt} of {len(spares)} SLVT")

    # macros
    reorder = settings["floorplan_reorder_master"]
    state = settings["floorplan_state_master"]
    halo = float(settings["floorplan_macro_halo"]) * dbu
    channel_min = float(settings["floorplan_channel_min"]) * dbu
    middle = (core[0] + core[2]) / 2
    faults = []
    boxes = {name: box(name) for name in macros}
    for name in macros:
        component = layout.components[name]
        low_x, low_y, high_x, high_y = boxes[name]
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}")
        if low_y != core[1]:
            faults.append(f"{name} stands {um(low_y - core[1]):.3f} um off the south core edge")
        if low_x < core[0] or high_x > core[2] or high_y > core[3]:
            faults.append(f"{name} lies outside the core")
        if component["master"] == reorder and (low_x + high_x) / 2 > middle:
            faults.append(f"{name} (reorder buffer) is in the east half")
        if component["master"] == state and (low_x + high_x) / 2 < middle:
            faults.append(f"{name} (state bank) is in the west half")
        master = lef.macros[component["master"]]
        xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for x in pin["xs"]]
        west_in_master = sum(xs) / len(xs) < master["width"] / 2
        flipped = ORIENT_FLIPS_X.get(component["orient"])
        if flipped is None:
            faults.append(f"{name} has orientation {component['orient']}")
            continue
        pins_west = west_in_master != flipped
        # the pin edge faces a channel, the back edge its partner
        if pins_west:
            facing = max([boxes[other][2] for other in macros if boxes[other][2] <= low_x] + [core[0]])
            gap, back = low_x - facing, [other for other in macros if boxes[other][0] == high_x]
        else:
            facing = min([boxes[other][0] for other in macros if boxes[other][0] >= high_x] + [core[2]])
            gap, back = facing - high_x, [other for other in macros if boxes[other][2] == low_x]
        if gap < channel_min:
            faults.append(f"{name}: pin edge faces a channel of {um(gap):.2f} um")
        if not back:
            faults.append(f"{name}: no partner back to back")
        for other in macros:
            them = boxes[other]
            if other < name and low_x < them[2] and them[0] < high_x and low_y < them[3] and them[1] < high_y:
                faults.append(f"{name} overlaps {other}")
    count = {master: sum(layout.components[name]["master"] == master for name in macros) for master in (reorder, state)}
    check.result("macros", not faults and count[reorder] == 4 and count[state] == 4,
                 f"{count[reorder]} {reorder} and {count[state]} {state} in one row on the south edge, "
                 f"back to back, pin edges facing channels of {um(channel_min):.1f} um or more")
    for fault in faults:
        check.note(fault)

    # keep-outs
    # Rows stop at the halo, and once the cells are legalized, they are held to it too.
    row_ys = {row[1] for row in layout.rows}
    legal = all(layout.components[name]["y"] in row_ys for name in standard)
    intruders = []
    for row in layout.rows:
        low_x, high_x = row[0], row[0] + row[2] * row[3]
        for macro in macros:
            them = boxes[macro]
            if low_x < them[2] + halo and them[0] - halo < high_x and row[1] < them[3] + halo \
                    and them[1] - halo < row[1] + row_height:
                intruders.append(f"row at x {um(low_x):.3f} y {um(row[1]):.3f} reaches into the halo of {macro}")
    for name in (standard + taps) if legal else taps:
        cell = box(name)
        for macro in macros:
            low_x, low_y, high_x, high_y = boxes[macro]
            if cell[0] < high_x + halo and low_x - halo < cell[2] and cell[1] < high_y + halo and low_y - halo < cell[3]:
                intruders.append(f"{name} within the halo of {macro}")
    check.result("keepouts", not intruders,
                 f"no row{' or cell' if legal else ''} within {um(halo):.2f} um of a macro ({len(intruders)} found)"
                 + ("" if legal else "; cells not legalized yet, rows and taps checked"))
    for line in intruders[:10]:
        check.note(line)

    # pins
    die = layout.die
    edge_of = {}
    for name, pin in layout.pins.items():
        if pin["status"] == "UNPLACED":
            edge_of[name] = "unplaced"
            continue
        x, y = pin["x"], pin["y"]
        edge_of[name] = min((abs(x - die[0]), "left"), (abs(die[2] - x), "right"),
                            (abs(y - die[1]), "bottom"), (abs(die[3] - y), "top"))[1]
    signal_pins = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    unplaced = [name for name in signal_pins if edge_of[name] == "unplaced"]

    def matching(patterns):
        regexes = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
        return sorted((name for name in signal_pins if any(regex.match(name) for regex in regexes)),
                      key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)])

    pass_in = matching(tcl_list(settings["floorplan_pass_in_ports"]))
    pass_out = matching(tcl_list(settings["floorplan_pass_out_ports"]))
    pass_layer = settings["floorplan_pass_layer"]
    row_top = min(boxes[name][3] for name in macros) if macros else core[1]
    faults = []
    if len(pass_in) != len(pass_out) or not pass_in:
        faults.append(f"{len(pass_in)} pass-through inputs against {len(pass_out)} outputs")
    for name_in, name_out in zip(pass_in, pass_out):
        pin_in, pin_out = layout.pins[name_in], layout.pins[name_out]
        if edge_of[name_in] != "left" or edge_of[name_out] != "right":
            faults.append(f"{name_in} on the {edge_of[name_in]} edge, {name_out} on the {edge_of[name_out]} edge")
        elif pin_in["y"] != pin_out["y"]:
            faults.append(f"{name_in} and {name_out} at different heights")
        elif not core[1] <= pin_in["y"] <= row_top:
            faults.append(f"{name_in} lies outside the macro row")
        if pin_in["layer"] != pass_layer or pin_out["layer"] != pass_layer:
            faults.append(f"{name_in} or {name_out} not on {pass_layer}")
    band_top = max((layout.pins[name]["y"] for name in pass_in), default=0)
    groups = tcl_list(settings["floorplan_pin_groups"])
    for patterns, side, share in zip(groups[0::3], groups[1::3], groups[2::3]):
        names = matching(tcl_list(patterns))
        if not names:
            faults.append(f"no ports match {patterns}")
        for name in names:
            pin = layout.pins[name]
            if edge_of[name] != side:
                faults.append(f"{name} on the {edge_of[name]} edge, not {side}")
            elif side in ("left", "right") and pin["y"] <= band_top:
                faults.append(f"{name} is not above the pass-through band")
            elif side in ("top", "bottom"):
                low, high = (float(value) * (die[2] - die[0]) for value in tcl_list(share))
                if not low <= pin["x"] <= high:
                    faults.append(f"{name} outside {share} of the {side} edge")
    check.result("pins", not faults and not unplaced,
                 f"{len(signal_pins)} signal pins, {len(pass_in)} pass-through pairs on {pass_layer} at matching "
                 f"heights, groups on their edges, {len(unplaced)} unplaced")
    for fault in (faults + [f"{name} unplaced" for name in unplaced])[:20]:
        check.note(fault)

    # netlist views
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT_PORT" if layout.pins[pin]["direction"] == "OUTPUT" else "INPUT_PORT"
        return lef.macros[layout.components[instance]["master"]]["pins"][pin]["direction"]

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" and direction(instance, pin) == "INPUT_PORT":
                return ("PIN", pin)
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def single_input(instance):
        pins = lef.macros[layout.components[instance]["master"]]["pins"]
        return next(pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL")

    def sources(net, levels):
        """Registers and ports that drive a net, back through buffers and a few gates."""
        found, nets = [], [(net, 0)]
        while nets:
            net, depth = nets.pop()
            found_driver = driver(net) if net else None
            if found_driver is None:
                continue
            if found_driver[0] == "PIN":
                found.append(found_driver)
                continue
            instance = found_driver[0]
            master = layout.components[instance]["master"]
            if REGISTER.match(master):
                found.append(found_driver)
            elif BUFFER.match(master) or depth < levels:
                step = 0 if BUFFER.match(master) else 1
                nets.extend((net_of.get((instance, pin)), depth + step)
                            for pin, data in lef.macros[master]["pins"].items()
                            if data["direction"] == "INPUT" and data["use"] == "SIGNAL")
        return found

    def loads(net):
        """Pins that a net reaches, looking forward through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN":
                    if direction(instance, pin) == "OUTPUT_PORT":
                        found.append((instance, pin))
                    continue
                if direction(instance, pin) != "INPUT":
                    continue
                master = layout.components[instance]["master"]
                if BUFFER.match(master):
                    nets.extend(net_of.get((instance, out)) for out, data in lef.macros[master]["pins"].items()
                                if data["direction"] == "OUTPUT")
                else:
                    found.append((instance, pin))
        return found

    def clock_root(instance):
        pins = lef.macros[layout.components[instance]["master"]]["pins"]
        clock_pin = next((pin for pin, data in pins.items() if data["use"] == "CLOCK"), "CLK")
        net = net_of.get((instance, clock_pin))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            master = layout.components[found[0]]["master"]
            if CLOCK_GATE.match(master):
                net = net_of.get((found[0], "CLK"))
            elif BUFFER.match(master):
                net = net_of.get((found[0], single_input(found[0])))
            else:
                return None
        return None

    # pass-through register columns
    west_channel = min((boxes[name][0] for name in macros), default=core[2])
    east_channel = max((boxes[name][2] for name in macros), default=core[0])
    faults = []
    first = []
    for name in pass_in:
        registers = [instance for instance, pin in loads(net_of.get(("PIN", name)))
                     if instance != "PIN" and REGISTER.match(layout.components[instance]["master"])]
        if not registers:
            faults.append(f"{name} reaches no register")
        first.extend(registers)
    second = []
    for name in pass_out:
        found = sources(net_of.get(("PIN", name)), 0)
        if len(found) != 1 or found[0][0] == "PIN":
            faults.append(f"{name} is not driven by a register")
        else:
            second.append(found[0][0])
    for instance in first:
        if box(instance)[2] > west_channel or box(instance)[3] > row_top:
            faults.append(f"{instance} (first stage) lies outside the west channel of the macro row")
    for instance in second:
        if box(instance)[0] < east_channel or box(instance)[3] > row_top:
            faults.append(f"{instance} (second stage) lies outside the east channel of the macro row")
    check.result("pass_registers", not faults,
                 f"{len(first)} first-stage registers in the west channel, {len(second)} second-stage in the east")
    for fault in faults[:10]:
        check.note(fault)

    # free M6 tracks over the macro row
    layer = lef.layers[pass_layer]
    start, count, step = layout.tracks.get((pass_layer, "Y"), (0, 0, 1))
    # A track is taken where a wire on it would come within one wire width of a grid shape.
    clearance = 1.5 * layer.get("width", 0) * dbu
    shapes = [shape for shape in layout.special.get(pass_layer, [])
              if shape[1] < row_top and shape[3] > core[1] and shape[0] < east_channel and shape[2] > west_channel]
    free = 0
    for index in range(count):
        y = start + index * step
        if not core[1] <= y <= row_top:
            continue
        if all(not (shape[1] - clearance < y < shape[3] + clearance) for shape in shapes):
            free += 1
    needed = int(settings["grid_pass_free_tracks"])
    check.result("pass_tracks", free >= needed and free >= len(pass_in),
                 f"{free} free {pass_layer} tracks across the macro row, at least {needed} and {len(pass_in)} wanted")

    # routing and supply layers
    faults = []
    order = [name for name, data in lef.layers.items() if data.get("type") == "ROUTING"]
    top = settings["route_max_layer"]
    signal_top = settings["route_signal_layers"].split("-")[-1]
    clock_top = settings["route_clock_layers"].split("-")[-1]
    for name in (signal_top, clock_top):
        if order.index(name) > order.index(top):
            faults.append(f"routing reaches {name}, above {top}")
    for name in signal_pins:
        pin_layer = layout.pins[name]["layer"]
        if pin_layer and order.index(pin_layer) > order.index(top):
            faults.append(f"pin {name} on {pin_layer}")
    supply_layers = {"M1", "M2"} | {key.split("_")[-1].upper() for key in settings
                                     if key.startswith("grid_") and re.search(r"_m\d$", key)}
    # Via patches (DRCFILL) lie on the layers between, as vias do.
    for layer_name, shapes in layout.special.items():
        if layer_name not in supply_layers and any(shape[4] != "DRCFILL" for shape in shapes):
            faults.append(f"supply wires on {layer_name}")
    grid_top = max(supply_layers, key=order.index)
    supply_pins = [pin for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")]
    pin_layers = {pin["layer"] for pin in supply_pins}
    if not supply_pins or pin_layers != {grid_top}:
        faults.append(f"supply pins on {sorted(filter(None, pin_layers))}, not {grid_top}")
    check.result("layers", not faults,
                 f"signals up to {top}, supply grid on {', '.join(sorted(supply_layers, key=order.index))}, "
                 f"supply pins on {grid_top}")
    for fault in faults[:10]:
        check.note(fault)

    # taps
    reach = float(settings["tap_reach"]) * dbu
    rows_of_taps = defaultdict(list)
    for name in taps:
        low_x, low_y, high_x, _ = box(name)
        rows_of_taps[low_y].append((low_x + high_x) / 2)
    for xs in rows_of_taps.values():
        xs.sort()

    def near(row_y, x):
        xs = rows_of_taps.get(row_y, [])
        index = bisect.bisect_left(xs, x)
        return any(abs(xs[position] - x) <= reach for position in (index - 1, index) if 0 <= position < len(xs))

    # Every site of every row is in reach, and once legalized every cell.
    far = []
    step = dbu
    for row in layout.rows:
        x = row[0]
        while x <= row[0] + row[2] * row[3]:
            if not (near(row[1], x) or (near(row[1] + row_height, x) and near(row[1] - row_height, x))):
                far.append(f"row at y {um(row[1]):.3f}, x {um(x):.1f} um")
                break
            x += step
    if legal:
        for name in standard:
            low_x, low_y, high_x, _ = box(name)
            x = (low_x + high_x) / 2
            if not (near(low_y, x) or (near(low_y + row_height, x) and near(low_y - row_height, x))):
                far.append(name)
    check.result("taps", not far, f"{len(taps)} taps, {len(far)} row stretches or cells farther than "
                 f"{um(reach):.0f} um from one")
    for name in far[:5]:
        check.note(f"{name} has no tap in reach")

    # scan chains
    chains = tcl_list(settings["scan_chains"])
    wanted = {}
    for clock, numbers in zip(chains[0::2], chains[1::2]):
        for number in tcl_list(numbers):
            wanted[int(number)] = clock
    in_port, out_port = settings["scan_in_port"], settings["scan_out_port"]
    scan_flops = {name for name in standard if layout.components[name]["master"].startswith("SDF")}
    spare_flops = scan_flops.intersection(spares)
    reset_ports = set(tcl_list(settings["design_reset_ports"]))
    stitched = set()
    faults = []
    lengths = {}
    for number, clock in sorted(wanted.items()):
        net = net_of.get(("PIN", f"{in_port}[{number}]"))
        length, last = 0, None
        end = f"{out_port}[{number}]"
        while net is not None:
            reached = loads(net)
            if ("PIN", end) in reached:
                break
            hops = [instance for instance, pin in reached if pin == "SI" and instance in scan_flops]
            if len(hops) != 1 or hops[0] in stitched:
                faults.append(f"chain {number} breaks after {length} flops")
                net = None
                break
            last = hops[0]
            stitched.add(last)
            length += 1
            if clock_root(last) != clock:
                faults.append(f"chain {number}: {last} is clocked by {clock_root(last)}, not {clock}")
            net = net_of.get((last, "QN"))
        if net is None:
            if not any(f"chain {number}" in fault for fault in faults):
                faults.append(f"chain {number} does not reach {end}")
            continue
        lengths[number] = length
        # The last flop may take its D from no other clock and from no reset port.
        if last is not None:
            for instance, pin in sources(net_of.get((last, "D")), 2):
                if (instance == "PIN" and pin in reset_ports) or \
                        (instance != "PIN" and clock_root(instance) != clock_root(last)):
                    faults.append(f"chain {number} ends on {last}, a synchronizer's first stage")
                    break
    missing = scan_flops - stitched - spare_flops
    on_chain = sorted(stitched & spare_flops)
    if on_chain:
        faults.append(f"{len(on_chain)} spare flops on a chain, such as {on_chain[0]}")
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    plain = [name for name in standard if re.match(r"^DFF", layout.components[name]["master"])]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    by_clock = defaultdict(list)
    for number, length in lengths.items():
        by_clock[wanted[number]].append(length)
    for clock, values in by_clock.items():
        if max(values) - min(values) > 1:
            faults.append(f"{clock} chains are uneven: {values}")
    enable = settings["scan_enable_port"]
    fanout = int(settings["scan_enable_fanout"])
    for name in sorted(scan_flops - spare_flops):
        if sources(net_of.get((name, "SE")), 0) != [("PIN", enable)]:
            faults.append(f"{name}/SE is not driven from {enable}")
            break
    for net, connections in layout.nets.items():
        found = driver(net)
        if found and sources(net, 0) == [("PIN", enable)]:
            sinks = [connection for connection in connections if connection != found]
            if len(sinks) > fanout:
                faults.append(f"scan enable net {net} drives {len(sinks)} loads, over {fanout}")
    check.result("scan", not faults,
                 f"{len(lengths)} of {len(wanted)} chains stitched, lengths "
                 f"{', '.join(f'{number}:{length}' for number, length in sorted(lengths.items()))}; "
                 f"{len(stitched)} of {len(scan_flops)} scan flops"
                 + (f", {len(spare_flops)} spare flops apart and {len(spare_flops - stitched)} of them on no chain"
                    if spare else ""))
    for fault in faults[:10]:
        check.note(fault)

    text = "\n".join([f"floorplan check of {args.def_file}"] + check.lines +
                     [f"{'FAIL' if check.failed else 'PASS'}: {len(check.failed)} of "
                      f"{sum(line[:4] in ('PASS', 'FAIL') for line in check.lines)} checks failed"])
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
