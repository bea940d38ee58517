#!/usr/bin/env python3
"""Hold the spare cells of a placed or final DEF to the spare report and the layout settings."""

import argparse
import glob
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINVDC)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPORT_COLUMNS = ["cluster", "kind", "cell", "master", "x_um", "y_um", "clock", "ties"]
TIED_LOW = ("D", "SI", "SE")
FLOP_CLOCKS = {"dff": "clk_core", "cfgdff": "clk_cfg"}
TIE_FUNCTIONS = {"tielo": ("lo", "TIELO"), "tiehi": ("hi", "TIEHI")}
DENSITY_BIN = 20.0
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                    "FILLS", "STYLES", "SCANCHAINS")
HEADER_WORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
                "GCELLGRID")


class CheckError(Exception):
    pass


# settings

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
    if not os.path.isfile(path):
        raise CheckError(f"no settings file {path}")
    script = ("source {%s}\nforeach name [lsort [info vars]] {\n"
              "  if {[array exists $name]} continue\n"
              "  puts -nonewline \"$name\\x1f[set $name]\\x1e\"\n}\n" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()[:200]}")
    return dict(record.split("\x1f", 1) for record in result.stdout.split("\x1e") if "\x1f" in record)


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"the settings have no {name} (LAYOUT_SETTINGS={os.environ.get('LAYOUT_SETTINGS', '')})")
    return settings[name]


def read_mix(settings, name):
    words = tcl_list(setting(settings, name))
    if not words or len(words) % 3:
        raise CheckError(f"{name} is not a list of FUNCTION MASTER COUNT: {' '.join(words)}")
    mix = {}
    for function, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or function in mix:
            raise CheckError(f"{name}: entry {function} {master} {count} not understood")
        mix[function] = (master, int(count))
    return mix


# kit cells

def read_changes(path, prefix):
    """Used spares and moved pins of an ECO's change list (Tcl lists PREFIX_spares and PREFIX_moves)."""
    if not os.path.isfile(path):
        raise CheckError(f"no change list {path}")
    script = ("source {%s}\nforeach entry $%s_spares {puts \"spare\\x1f[join [lrange $entry 0 2] \\x1f]\"}\n"
              "foreach entry $%s_moves {puts \"move\\x1f[join [lrange $entry 0 3] \\x1f]\"}\n" % (path, prefix, prefix))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{path}: {result.stderr.strip()}")
    used, moves = {}, []
    for line in result.stdout.splitlines():
        words = line.split("\x1f")
        if words[0] == "spare" and len(words) == 4:
            pins = tcl_list(words[3])
            if len(pins) % 2:
                raise CheckError(f"{path}: the inputs of {words[1]} are not pairs of pin and net")
            used[words[1]] = (words[2], dict(zip(pins[0::2], pins[1::2])))
        elif words[0] == "move" and len(words) == 5:
            moves.append(tuple(words[1:]))
        else:
            raise CheckError(f"{path}: unparsed entry {line!r}")
    if not used:
        raise CheckError(f"{path}: no used spare in {prefix}_spares")
    return used, moves


def read_lef(patterns):
    masters = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise CheckError(f"no LEF file matches {pattern}")
        for path in paths:
            macro = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": "", "width": None, "height": None, "pins": {}}
                    masters[words[1]] = macro
                    name, pin = words[1], None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] == "END" and pin is not None and len(words) == 2:
                    pin = None
                elif words[0] == "END" and words[1:] == [name]:
                    if macro["width"] is None:
                        raise CheckError(f"{path}: {name} has no SIZE")
                    macro = None
    return masters


# layout

class Layout:
    """The parts of a DEF that the check needs, with every line accounted for."""

    def __init__(self, path):
        self.components = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.uses = {}
        self.rows = []
        self.dbu = None
        declared = {}
        counted = defaultdict(int)
        section = None
        statement = []
        net = None
        pending = []
        connecting = False
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0] == "#":
                    continue
                where = f"{path}:{number}"
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "ROW":
                        self.rows.append(self.parse_row(words, where))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    elif words[0] not in HEADER_WORDS:
                        raise CheckError(f"{where}: line not understood: {line.strip()[:100]}")
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement or net is not None:
                        raise CheckError(f"{where}: the last statement of {section} is not closed")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if section in ("COMPONENTS", "PINS"):
                    statement.extend(words)
                    if statement[-1] == ";":
                        if statement[0] != "-" or len(statement) < 3:
                            raise CheckError(f"{where}: statement not understood: {' '.join(statement)[:100]}")
                        getattr(self, "take_" + section.lower())(statement, where)
                        counted[section] += 1
                        statement = []
                    continue

                # nets: connections up to the first '+', then routing that is skipped
                if words[0] == "-":
                    if net is not None:
                        raise CheckError(f"{where}: net {net} is not closed before {words[1]}")
                    net = words[1]
                    self.nets.setdefault(net, [])
                    counted[section] += 1
                    connecting = True
                    words = words[2:]
                elif net is None:
                    raise CheckError(f"{where}: line outside a net statement: {line.strip()[:100]}")
                if connecting:
                    pending.extend(words)
                    while len(pending) >= 4 and pending[0] == "(":
                        if pending[3] != ")":
                            raise CheckError(f"{where}: connection not understood: {' '.join(pending[:4])}")
                        self.nets[net].append((pending[1], pending[2]))
                        pending = pending[4:]
                    if pending and pending[0] != "(":
                        if pending[0] not in ("+", ";"):
                            raise CheckError(f"{where}: net {net}: '{pending[0]}' where a connection should be")
                        connecting = False
                        pending = []
                if "USE" in words:
                    index = words.index("USE")
                    if index > 0 and words[index - 1] == "+" and index + 1 < len(words):
                        self.uses[net] = words[index + 1]
                if words and words[-1] == ";":
                    if connecting and pending:
                        raise CheckError(f"{where}: net {net} ends inside a connection")
                    net = None
                    connecting = False
        if not ended:
            raise CheckError(f"{path}: no END DESIGN, so the file is cut short")
        if section is not None:
            raise CheckError(f"{path}: section {section} is not closed")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in declared:
                raise CheckError(f"{path}: no {name} section")
        for name, count in declared.items():
            if counted[name] != count:
                raise CheckError(f"{path}: {name} declares {count} and holds {counted[name]}")
        if self.dbu is None or not self.rows:
            raise CheckError(f"{path}: no UNITS or no ROW")

    @staticmethod
    def parse_row(words, where):
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        try:
            if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise ValueError
            return (int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), int(words[12]))
        except (IndexError, ValueError):
            raise CheckError(f"{where}: row not understood: {' '.join(words)}")

    def take_components(self, words, where):
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise CheckError(f"{where}: placement not understood: {' '.join(words)[:100]}")
        self.components[words[1]] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}

    def take_pins(self, words, where):
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        self.ports[words[1]] = direction


# spare report

def read_spare_report(path, prefix):
    name_pattern = re.compile(rf"^{re.escape(prefix)}_c(\d+)_([a-z0-9]+)_(\d+)$")
    cells = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    if not rows:
        raise CheckError(f"{path} is empty")
    header = rows[0].split("\t")
    if header != REPORT_COLUMNS:
        raise CheckError(f"{path}: header {header} is not {REPORT_COLUMNS}")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(REPORT_COLUMNS):
            raise CheckError(f"{path}: line not understood: {row[:100]}")
        entry = dict(zip(REPORT_COLUMNS, fields))
        match = name_pattern.match(entry["cell"])
        cluster_number = re.search(r"(\d+)$", entry["cluster"])
        if not match or not cluster_number or int(cluster_number.group(1)) != int(match.group(1)):
            raise CheckError(f"{path}: cell {entry['cell']} does not fit cluster {entry['cluster']}")
        if entry["kind"] != "grid" and not entry["kind"].startswith("control:"):
            raise CheckError(f"{path}: kind {entry['kind']} of {entry['cell']} is neither grid nor control:MODULE")
        try:
            entry["x_um"], entry["y_um"] = float(entry["x_um"]), float(entry["y_um"])
        except ValueError:
            raise CheckError(f"{path}: place of {entry['cell']} not understood: {entry['x_um']} {entry['y_um']}")
        entry["function"] = match.group(2)
        ties = {}
        if entry["ties"] != "-":
            for item in entry["ties"].split(","):
                pin, _, net = item.partition("=")
                if not pin or not net:
                    raise CheckError(f"{path}: ties of {entry['cell']} not understood: {entry['ties']}")
                ties[pin] = net
        entry["ties"] = ties
        if entry["cell"] in cells:
            raise CheckError(f"{path}: {entry['cell']} is listed twice")
        cells[entry["cell"]] = entry
    if not cells:
        raise CheckError(f"{path} lists no spare cell")
    return cells


# geometry

def farthest_site(row, half_site, row_height, centres):
    """The site of a row farthest from its nearest centre, as (distance squared, x, y) in DBU.

    Along a row the squared distance to the nearest centre is the lower
    envelope of one parabola a centre, so the farthest site lies at a row end
    or next to a crossing of two neighbouring parabolas of the envelope.
    """
    x0, y0, columns, lines, step_x, step_y = row
    best = None
    for line in range(lines):
        y = y0 + line * step_y + row_height / 2
        lowest = {}
        for cx, cy in centres:
            depth = (cy - y) ** 2
            if cx not in lowest or depth < lowest[cx]:
                lowest[cx] = depth
        hull = []
        for cx, depth in sorted(lowest.items()):
            start = None
            while hull:
                hx, hdepth, hstart = hull[-1]
                crossing = ((cx * cx + depth) - (hx * hx + hdepth)) / (2.0 * (cx - hx))
                if hstart is not None and crossing <= hstart:
                    hull.pop()
                    continue
                start = crossing
                break
            hull.append((cx, depth, start))
        first = x0 + half_site
        candidates = {0, columns - 1}
        for _, _, start in hull[1:]:
            index = math.floor((start - first) / step_x) if step_x else 0
            candidates.update(position for position in (index, index + 1) if 0 <= position < columns)
        for index in candidates:
            x = first + index * step_x
            distance = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres)
            if best is None or distance > best[0]:
                best = (distance, x, y)
    return best


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def distance_to_box(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def net_of_plain(layout, instance, pin):
    return [net for net, connections in layout.nets.items() if (instance, pin) in connections]


def check(args):
    for path in (args.def_file, args.spare_report, args.settings):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    settings = read_settings(args.settings)
    prefix = setting(settings, "place_spare_prefix")
    reach = float(setting(settings, "place_spare_reach"))
    control_reach = float(setting(settings, "place_spare_control_reach"))
    mixes = {"grid": read_mix(settings, "place_spare_grid_mix"),
             "control": read_mix(settings, "place_spare_control_mix")}
    control_words = tcl_list(setting(settings, "place_spare_control"))
    if not control_words or len(control_words) % 2 or not all(word.isdigit() for word in control_words[1::2]):
        raise CheckError(f"place_spare_control is not a list of MODULE COUNT: {' '.join(control_words)}")
    control_modules = dict(zip(control_words[0::2], (int(word) for word in control_words[1::2])))
    cfg_modules = set(tcl_list(setting(settings, "place_spare_cfg_modules")))
    cfg_mix = read_mix(settings, "place_spare_cfg_mix") if "place_spare_cfg_mix" in settings else {}
    tie_rule = "place_spare_tie_high" in settings
    tie_high = set(tcl_list(settings.get("place_spare_tie_high", "")))
    density_bin = float(settings.get("place_spare_control_bin", DENSITY_BIN))
    halo_um = float(setting(settings, "floorplan_macro_halo"))
    row_height_um = float(setting(settings, "kit_row_height"))
    supplies = set(tcl_list(setting(settings, "design_supply")))
    masters = read_lef(args.lef)
    reported = read_spare_report(args.spare_report, prefix)
    layout = Layout(args.def_file)
    dbu = layout.dbu
    faults = []
    name_pattern = re.compile(rf"^{re.escape(prefix)}_c(\d+)_([a-z0-9]+)_(\d+)$")

    def um(value):
        return value / dbu

    for name, component in layout.components.items():
        if component["master"] not in masters:
            raise CheckError(f"no LEF size for {component['master']} ({name})")

    def box(name):
        component = layout.components[name]
        master = masters[component["master"]]
        width, height = master["width"] * dbu, master["height"] * dbu
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def centre(name):
        low_x, low_y, high_x, high_y = box(name)
        return ((low_x + high_x) / 2, (low_y + high_y) / 2)

    # spare set
    spares = {}
    for name, component in layout.components.items():
        if not name.startswith(prefix + "_"):
            continue
        match = name_pattern.match(name)
        if not match:
            faults.append(f"{name} carries the spare prefix but not a spare cell's name")
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {component['status']}")
            continue
        spares[name] = (int(match.group(1)), match.group(2))
    if not spares:
        raise CheckError(f"{args.def_file} holds no spare cell named {prefix}_c*")

    # clusters of the report
    clusters = {}
    for name, entry in reported.items():
        number = int(re.search(r"(\d+)$", entry["cluster"]).group(1))
        cluster = clusters.setdefault(number, {"name": entry["cluster"], "kind": entry["kind"], "cells": []})
        if (cluster["name"], cluster["kind"]) != (entry["cluster"], entry["kind"]):
            raise CheckError(f"{args.spare_report}: cluster {entry['cluster']} is given twice or with two kinds")
        cluster["cells"].append(name)
    for name in sorted(set(spares) - set(reported)):
        faults.append(f"{name} is in the DEF and not in the spare report")
    for number, cluster in sorted(clusters.items()):
        cluster["faults"] = []
        cluster["present"] = [name for name in cluster["cells"] if name in spares]
        missing = [name for name in cluster["cells"] if name not in spares]
        if missing:
            cluster["faults"].append(f"{len(missing)} reported cells not in the DEF, such as {missing[0]}")
    moved = 0
    for name, entry in reported.items():
        if name not in spares:
            continue
        component = layout.components[name]
        if component["master"] != entry["master"]:
            clusters[spares[name][0]]["faults"].append(
                f"{name} is {component['master']}, the report gives {entry['master']}")
        if abs(um(component["x"]) - entry["x_um"]) > 0.0005 or abs(um(component["y"]) - entry["y_um"]) > 0.0005:
            moved += 1

    # (a) count and mix
    control_count = defaultdict(int)
    for number, cluster in sorted(clusters.items()):
        kind = cluster["kind"]
        module = kind.split(":", 1)[1] if kind.startswith("control:") else None
        if module is not None:
            control_count[module] += 1
            if module not in control_modules:
                cluster["faults"].append(f"{module} is not a control module of place_spare_control")
        mix = dict(mixes["control" if module else "grid"])
        # cfgdff belongs to the clusters beside the configuration logic alone
        if module in cfg_modules:
            mix.update(cfg_mix)
        else:
            mix.pop("cfgdff", None)
        expected = {function: (re.compile(f"^{re.escape(master)}$"), master, count)
                    for function, (master, count) in mix.items()}
        for function, (_, master) in TIE_FUNCTIONS.items():
            expected.setdefault(function, (re.compile(f"^{master}x1_"), f"{master}x1", 1))
        found = defaultdict(int)
        for name in cluster["present"]:
            function = spares[name][1]
            master = layout.components[name]["master"]
            if function in expected and expected[function][0].match(master):
                found[function] += 1
            else:
                cluster["faults"].append(f"{name} ({master}) is outside the mix")
        for function, (_, master, count) in expected.items():
            if found[function] != count:
                cluster["faults"].append(f"{function} {master}: {found[function]} of {count}")
        cluster["expected"] = sum(count for _, _, count in expected.values())
    for module, count in control_modules.items():
        if control_count[module] != count:
            faults.append(f"{control_count[module]} control clusters beside {module}, place_spare_control asks {count}")

    # connections
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != "*":
                net_of.setdefault((instance, pin), []).append(net)
    supply_nets = {net for net, use in layout.uses.items() if use in ("POWER", "GROUND")} | supplies

    def pin_direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if layout.ports.get(pin) == "INPUT" else "OUTPUT_PORT"
        return masters[layout.components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        found = [(instance, pin) for instance, pin in layout.nets.get(net, [])
                 if instance != "*" and pin_direction(instance, pin) == "OUTPUT"
                 or instance == "PIN" and pin_direction(instance, pin) == "INPUT"]
        return found[0] if len(found) == 1 else None

    def clock_root(net):
        for _ in range(64):
            found = driver(net)
            if found is None:
                return f"net {net} without one driver"
            if found[0] == "PIN":
                return found[1]
            master = layout.components[found[0]]["master"]
            if not BUFFER.match(master):
                return f"{found[0]} ({master})"
            inputs = [pin for pin, data in masters[master]["pins"].items()
                      if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
            nets = net_of.get((found[0], inputs[0]), []) if len(inputs) == 1 else []
            if len(nets) != 1:
                return f"{found[0]} ({master}) with no single input net"
            net = nets[0]
        return "a chain of over 64 buffers"

    tie_driver = {}
    for name, (number, function) in spares.items():
        if function in TIE_FUNCTIONS:
            outputs = [pin for pin, data in masters[layout.components[name]["master"]]["pins"].items()
                       if data["direction"] == "OUTPUT"]
            for pin in outputs:
                for net in net_of.get((name, pin), []):
                    tie_driver[net] = name
    tie_nets = set(tie_driver)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance not in ("PIN", "*") and layout.components[instance]["master"].startswith("TIE") \
                    and pin_direction(instance, pin) == "OUTPUT":
                tie_nets.add(net)

    # the change list's spares and pins, named as the DEF names them
    used, moves = read_changes(args.changes, args.changes_prefix) if args.changes else ({}, [])
    plain = {component.replace("\\", ""): component for component in layout.components}
    plain_nets = {net.replace("\\", ""): net for net in layout.nets}
    for name in used:
        if name not in spares:
            faults.append(f"change list: {name} is not a spare cell of the layout")
    tie_loads = set()
    for instance, pin, old, new in moves:
        found = plain.get(instance)
        nets = [plain_nets.get(net, net).replace("\\", "") for net in net_of_plain(layout, found, pin)] if found else []
        if found is None:
            faults.append(f"change list: no cell {instance}")
        elif nets != [new]:
            faults.append(f"change list: {instance}/{pin} is on {' '.join(nets) or 'no net'}, not on {new}")
        elif found:
            tie_loads.add((found, pin))
    connected = 0

    # (c) ties, clocks and open outputs
    for name, (number, function) in sorted(spares.items()):
        cluster = clusters.get(number)
        if cluster is None:
            faults.append(f"{name}: cluster {number} is not in the spare report")
            continue
        if name in used:
            output, inputs = used[name]
            master = masters[layout.components[name]["master"]]
            own_ties = {f"{prefix}_c{number:02d}_lo", f"{prefix}_c{number:02d}_hi"}
            wrong = 0
            for pin, data in sorted(master["pins"].items()):
                if data["use"] in ("POWER", "GROUND"):
                    continue
                nets = [net.replace("\\", "") for net in net_of.get((name, pin), [])]
                if data["direction"] == "INPUT":
                    wanted = inputs.get(pin)
                    if wanted is not None and nets != [wanted]:
                        cluster["faults"].append(f"used {name}/{pin} is on {' '.join(nets) or 'no net'}, "
                                                 f"the change list gives {wanted}")
                        wrong += 1
                    elif wanted is None and (len(nets) != 1 or nets[0] not in own_ties):
                        cluster["faults"].append(f"used {name}/{pin} is not in the change list and not tied "
                                                 f"in its cluster")
                        wrong += 1
                elif data["direction"] == "OUTPUT":
                    loads = [connection for net in net_of.get((name, pin), [])
                             for connection in layout.nets[net] if connection != (name, pin)]
                    if nets != [output] or not loads:
                        cluster["faults"].append(f"used {name}/{pin} drives {' '.join(nets) or 'no net'} with "
                                                 f"{len(loads)} loads, the change list gives {output}")
                        wrong += 1
            connected += wrong == 0
            continue
        master = masters[layout.components[name]["master"]]
        own = {f"{prefix}_c{number:02d}_{tie}_1": suffix for tie, (suffix, _) in TIE_FUNCTIONS.items()}
        tied = {}
        for pin, data in sorted(master["pins"].items()):
            if data["use"] in ("POWER", "GROUND"):
                continue
            nets = net_of.get((name, pin), [])
            if data["direction"] == "INPUT":
                if len(nets) != 1:
                    cluster["faults"].append(f"{name}/{pin} is on {len(nets)} nets" if nets else f"{name}/{pin} is open")
                    continue
                net = nets[0]
                if net in supply_nets:
                    cluster["faults"].append(f"{name}/{pin} is on the supply {net}")
                    continue
                if data["use"] == "CLOCK" or pin == "CLK":
                    if net in tie_nets:
                        cluster["faults"].append(f"{name}/{pin} is on the tie net {net}")
                        continue
                    root = clock_root(net)
                    wanted = FLOP_CLOCKS.get(function)
                    report_clock = reported.get(name, {}).get("clock")
                    if root != wanted or report_clock != wanted:
                        cluster["faults"].append(f"{name}/{pin} is clocked from {root}, the report gives "
                                                 f"{report_clock}, a {function} wants {wanted}")
                    cluster.setdefault("clocks", set()).add(root)
                    continue
                tied[pin] = net
                if function in FLOP_CLOCKS:
                    level = "lo" if pin in TIED_LOW else None
                elif tie_rule:
                    level = "hi" if function in tie_high else "lo"
                else:
                    level = None
                source = tie_driver.get(net)
                if source not in own:
                    owner = f"driven by {source}" if source else ("a tie net of no spare" if net in tie_nets
                                                                  else "not a tie net")
                    cluster["faults"].append(f"{name}/{pin} is on {net}, {owner}")
                elif net != f"{prefix}_c{number:02d}_{own[source]}":
                    cluster["faults"].append(f"{name}/{pin}: the tie net of {source} is named {net}")
                elif level and own[source] != level:
                    cluster["faults"].append(f"{name}/{pin} is tied {'high' if level == 'lo' else 'low'}, "
                                             f"a {function}'s {pin} is tied {'low' if level == 'lo' else 'high'}")
            elif data["direction"] == "OUTPUT" and function not in TIE_FUNCTIONS:
                for net in nets:
                    others = [connection for connection in layout.nets[net] if connection != (name, pin)]
                    if others:
                        cluster["faults"].append(f"{name}/{pin} drives {net}, which reaches "
                                                 f"{' '.join(f'{i}/{p}' for i, p in others[:3])}")
        if name in reported and reported[name]["ties"] != tied:
            cluster["faults"].append(f"{name}: ties {tied} in the DEF, {reported[name]['ties']} in the report")
    for net, source in sorted(tie_driver.items()):
        number = spares[source][0]
        for instance, pin in layout.nets[net]:
            if instance == source:
                continue
            if (instance, pin) in tie_loads:
                continue
            if instance not in spares or spares[instance][0] != number or spares[instance][1] in TIE_FUNCTIONS \
                    or pin_direction(instance, pin) != "INPUT":
                faults.append(f"{source} drives {instance}/{pin} on {net}, not a spare input of its own cluster")

    # (d) macro halos and pass-through register columns
    halo = halo_um * dbu
    keepouts = []
    for name, component in layout.components.items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            low_x, low_y, high_x, high_y = box(name)
            label = f"halo of {name.replace(chr(92), '')}"
            keepouts.append((label, (low_x - halo, low_y - halo, high_x + halo, high_y + halo)))
    if not keepouts:
        faults.append("no macro found, so no halo could be checked")

    def matching(patterns):
        regexes = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
        return sorted(name for name in layout.ports if any(regex.match(name) for regex in regexes))

    def loads(net):
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, []):
                if instance in ("PIN", "*") or pin_direction(instance, pin) != "INPUT":
                    continue
                master = layout.components[instance]["master"]
                if BUFFER.match(master):
                    nets.extend(out_net for out, data in masters[master]["pins"].items()
                                if data["direction"] == "OUTPUT" for out_net in net_of.get((instance, out), []))
                else:
                    found.append(instance)
        return found

    def source(net):
        for _ in range(64):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return None
            master = layout.components[found[0]]["master"]
            if not BUFFER.match(master):
                return found[0]
            inputs = [pin for pin, data in masters[master]["pins"].items()
                      if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
            nets = net_of.get((found[0], inputs[0]), []) if len(inputs) == 1 else []
            if len(nets) != 1:
                return None
            net = nets[0]
        return None

    port_nets = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin].append(net)
    registers = set()
    for setting_name in ("floorplan_pass_in_ports", "floorplan_pass_out_ports"):
        ports = matching(tcl_list(setting(settings, setting_name)))
        found = set()
        for port in ports:
            for net in port_nets.get(port, []):
                if setting_name == "floorplan_pass_in_ports":
                    found.update(instance for instance in loads(net)
                                 if REGISTER.match(layout.components[instance]["master"]))
                else:
                    driver_of = source(net)
                    if driver_of and REGISTER.match(layout.components[driver_of]["master"]):
                        found.add(driver_of)
        if not ports or not found:
            faults.append(f"no pass-through register found on {len(ports)} ports of {setting_name}")
        registers |= found

    # one column at each edge, split at the core's middle
    middle = (min(row[0] for row in layout.rows) + max(row[0] + row[2] * row[4] for row in layout.rows)) / 2
    columns = {}
    for side in ("west", "east"):
        boxes = [box(name) for name in registers if (box(name)[0] < middle) == (side == "west")]
        if not boxes:
            faults.append(f"no pass-through register on the {side} side")
            continue
        column = (min(item[0] for item in boxes), min(item[1] for item in boxes),
                  max(item[2] for item in boxes), max(item[3] for item in boxes))
        columns[side] = (len(boxes), column)
        keepouts.append((f"{side} pass-through register column", column))
    for number, cluster in clusters.items():
        for name in cluster["present"]:
            for label, area in keepouts:
                if overlaps(box(name), area):
                    cluster["faults"].append(f"{name} lies in the {label}")

    # cluster places
    for number, cluster in clusters.items():
        if not cluster["present"]:
            cluster["place"] = None
            continue
        boxes = [box(name) for name in cluster["present"]]
        low_x, low_y = min(item[0] for item in boxes), min(item[1] for item in boxes)
        high_x, high_y = max(item[2] for item in boxes), max(item[3] for item in boxes)
        cluster["place"] = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        cluster["size"] = (um(high_x - low_x), um(high_y - low_y))
    placed = {number: cluster["place"] for number, cluster in clusters.items() if cluster["place"]}
    if not placed:
        raise CheckError("no cluster of the spare report is in the DEF")
    control_places = [place for number, place in placed.items() if clusters[number]["kind"].startswith("control:")]

    # (b) site reach
    row_height = row_height_um * dbu
    worst = None
    sites = 0
    for row in layout.rows:
        sites += row[2] * row[3]
        found = farthest_site(row, row[4] / 2, row_height, list(placed.values()))
        if found and (worst is None or found[0] > worst[0]):
            worst = found
    worst_distance = um(math.sqrt(worst[0]))

    # (b) control modules
    # Bins start at the die's origin, as the placement stage counts them.
    origin_x, origin_y = layout.die[0], layout.die[1]
    bin_size = density_bin * dbu
    module_lines = []
    for module in control_modules:
        cells = [centre(name) for name, component in layout.components.items()
                 if name.startswith(module + ".") and not masters[component["master"]]["class"].startswith("BLOCK")]
        if not cells:
            faults.append(f"no cell of {module} in the DEF")
            continue
        if not control_places:
            faults.append(f"no control cluster, so none near {module}")
            continue
        distances = [min(math.hypot(x - cx, y - cy) for cx, cy in control_places) for x, y in cells]
        within = sum(distance <= control_reach * dbu for distance in distances)
        bins = defaultdict(int)
        for x, y in cells:
            bins[(int((x - origin_x) // bin_size), int((y - origin_y) // bin_size))] += 1
        (column, line), count = max(bins.items(), key=lambda item: (item[1], -item[0][1], -item[0][0]))
        dense = (origin_x + column * bin_size, origin_y + line * bin_size,
                 origin_x + (column + 1) * bin_size, origin_y + (line + 1) * bin_size)
        nearest = min(distance_to_box(place, dense) for place in control_places)
        verdict = "ok" if nearest <= control_reach * dbu else "MISS"
        module_lines.append(f"{module:12s} {len(cells):6d} {control_count[module]:8d} {um(max(distances)):9.1f} "
                            f"{100.0 * within / len(cells):6.1f}% ({um(dense[0]):5.1f}, {um(dense[1]):5.1f}) "
                            f"{count:5d} {um(nearest):9.1f}  {verdict}")
        if nearest > control_reach * dbu:
            faults.append(f"{module}: no control cluster within {control_reach} um of its densest "
                          f"{density_bin:.0f} um bin at ({um(dense[0]):.1f}, {um(dense[1]):.1f}) um, the nearest "
                          f"is {um(nearest):.1f} um away")
    if worst_distance > reach:
        faults.append(f"the site at ({um(worst[1]):.3f}, {um(worst[2]):.3f}) um lies {worst_distance:.1f} um "
                      f"from the nearest cluster, over {reach} um")

    # report
    lines = [f"spare check of {args.def_file} against {args.spare_report}",
             f"{len(spares)} spare cells in {len(clusters)} clusters "
             f"({sum(cluster['kind'] == 'grid' for cluster in clusters.values())} grid, "
             f"{sum(control_count.values())} control); {moved} cells away from the report's place",
             "",
             f"{'cluster':12s} {'kind':22s} {'cells':>5s} {'wanted':>6s} {'x_um':>8s} {'y_um':>8s} "
             f"{'w_um':>6s} {'h_um':>6s} {'clock':16s} faults"]
    for number, cluster in sorted(clusters.items()):
        place = cluster["place"] or (0, 0)
        size = cluster.get("size", (0, 0))
        clocks = ",".join(sorted(cluster.get("clocks", []))) or "-"
        lines.append(f"{cluster['name']:12s} {cluster['kind']:22s} {len(cluster['present']):5d} "
                     f"{cluster['expected']:6d} {um(place[0]):8.2f} {um(place[1]):8.2f} {size[0]:6.2f} "
                     f"{size[1]:6.2f} {clocks:16s} {len(cluster['faults'])}")
    lines += ["",
              f"site reach: {sites} sites, the farthest at ({um(worst[1]):.3f}, {um(worst[2]):.3f}) um is "
              f"{worst_distance:.2f} um from a cluster, against {reach} um",
              f"keepouts: {len(keepouts) - len(columns)} macro halos of {halo_um} um, "
              + ", ".join(f"{side} register column of {count} registers ({um(area[0]):.2f}, {um(area[1]):.2f}) to "
                          f"({um(area[2]):.2f}, {um(area[3]):.2f}) um" for side, (count, area) in columns.items()),
              "",
              f"control logic against control clusters within {control_reach} um "
              f"(densest {density_bin:.0f} um bin of each module)",
              f"{'module':12s} {'cells':>6s} {'clusters':>8s} {'worst_um':>9s} {'within':>7s} {'densest bin':>14s} "
              f"{'cells':>5s} {'bin_um':>9s}"] + module_lines
    for number, cluster in sorted(clusters.items()):
        faults.extend(f"{cluster['name']}: {fault}" for fault in cluster["faults"])
    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults[:60]]
    if len(faults) > 60:
        lines.append(f"FAIL: {len(faults) - 60} more")
    if args.changes:
        lines.append(f"used spares: {connected} of {len(used)} connected as {args.changes} gives, "
                     f"{len(moves)} moved pins of the layout's own cells, "
                     f"{len(spares) - len(used)} spares tied and open")
    lines.append(f"spare_check: {'FAIL' if faults else 'PASS'}: {len(faults)} faults in {len(spares)} spare cells "
                 f"of {len(clusters)} clusters")
    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="globs of the kit's cell and macro LEFs")
    parser.add_argument("--spare-report", required=True)
    parser.add_argument("--settings", required=True, help="flow/settings.tcl, with LAYOUT_SETTINGS set")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changes", help="an ECO's change list, whose used spares and moved pins are checked")
    parser.add_argument("--changes-prefix", default="status", help="the change list's variables are PREFIX_spares "
                        "and PREFIX_moves")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        text = f"spare_check: FAIL: {error}"
    print(text)
    # A report left from an earlier run must not stand for this one.
    try:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    except OSError:
        pass
    return 2


if __name__ == "__main__":
    sys.exit(main())
