#!/usr/bin/env python3
"""Mask list of a metal-only release: the XOR of two GDS files, layer by layer."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

REPORT_COLUMNS = ["layer", "datatype", "name", "base", "shapes_base", "shapes_new", "xor_area_um2",
                  "texts_changed", "differs", "class"]

# M1 is grouped with the routing layers because the router's pin access can
# add M1 patches over the cells' own M1. V0 and all below it come from the
# cell masters only.
ROUTING = re.compile(r"^(M[1-9]|V[1-9])$")
FRONT_END = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0"}

# Layers that are neither metal nor via. Every one of them is held like a base
# layer, because each comes with a cell master or with the floorplan.
OTHER_BASE = {
    "SDT": "diffusion trench of the cell masters",
    "SLVT": "threshold implant, set by the cell master",
    "LVT": "threshold implant, set by the cell master",
    "SRAMVT": "threshold implant of the SRAM macros",
    "SRAMDRC": "SRAM marker of the macros",
    "BOUNDARY": "cell boundary, moves with its cell",
    "TEXT": "cell text of the masters",
    "P_SUB": "substrate pin of the cell masters",
    "Die Area": "die outline of the floorplan",
    "DIEAREA": "die area from the DEF, unchanged by a metal-only change",
}


class CheckError(Exception):
    pass


# layer names

def read_layer_properties(path):
    """Names of the kit's layer properties by (layer, datatype); an unnamed entry maps to None."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.match(r"^(\d+)/(\d+)@\d+$", source)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        text = (entry.findtext("name") or "").strip()
        named = re.match(r"^(\d+)\s*/\s*(\d+)\s+(.+?)\s*$", text)
        if named and (int(named.group(1)), int(named.group(2))) != key:
            raise CheckError(f"{path}: entry {text!r} does not match its source {source}")
        names[key] = named.group(3) if named else None
    if not names:
        raise CheckError(f"{path} holds no layer with a GDS source")
    return names


def read_layer_map(path):
    """Names from the technology's DEF layer map, for layers the properties leave unnamed."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the technology {path}: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CheckError(f"{path} holds no layer map")
    return names


def layer_class(name):
    """Split a kit name such as 'M1 drawing' into its layer and decide base or routing."""
    if name is None:
        return None, "no name in the kit"
    if name in OTHER_BASE:
        return True, OTHER_BASE[name]
    layer = name.split()[0]
    if ROUTING.match(layer):
        return False, "routing"
    if layer in FRONT_END:
        return True, "front end"
    if layer in OTHER_BASE:
        return True, OTHER_BASE[layer]
    return None, "not classified"


# layouts

def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def flat_instance_counts(layout, top):
    """How often every cell under the top cell appears in the flattened layout."""
    counts = Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if not counts[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += counts[cell_index] * instance.cell_inst.size()
    return counts


def flat_shape_count(layout, counts, layer_index):
    if layer_index is None:
        return 0
    return sum(count * layout.cell(cell_index).shapes(layer_index).size() for cell_index, count in counts.items())


def has_texts(layout, counts, layer_index):
    if layer_index is None:
        return False
    for cell_index in counts:
        for _ in layout.cell(cell_index).shapes(layer_index).each(db.Shapes.STexts):
            return True
    return False


def flat_texts(layout, top, layer_index):
    if layer_index is None:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(layer_index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def deep_region(top, layer_index, store):
    if layer_index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layer_index), store)


def local_region(top, layer_index, area):
    if layer_index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(top.layout(), top, layer_index, area, True))


# hierarchy differences

class Differences:
    """Boxes per layer around the shapes and instances that only one top cell holds.

    The flat XOR lies inside these boxes, so it is computed there only. A layer
    that differs inside a cell below the top, or that one file lacks, gets the
    full XOR instead.
    """

    def __init__(self, base_top, new_top):
        self.layouts = {"a": base_top.layout(), "b": new_top.layout()}
        self.top_names = {base_top.name, new_top.name}
        self.boxes = {}
        self.changed = set()
        self.whole = set()
        self.cell = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_layer_in_a_only(self.layer_in_one)
        diff.on_layer_in_b_only(self.layer_in_one)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only")(self.shape)
            getattr(diff, f"on_{kind}_in_b_only")(self.shape)
        diff.on_instance_in_a_only(lambda instance, _: self.instance("a", instance))
        diff.on_instance_in_b_only(lambda instance, _: self.instance("b", instance))
        diff.compare(base_top, new_top, db.LayoutDiff.Verbose)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def layer_in_one(self, info):
        self.whole.add((info.layer, info.datatype))

    def shape(self, shape, _):
        self.changed.add(self.layer)
        if self.cell not in self.top_names:
            self.whole.add(self.layer)
            return
        # texts and zero-area shapes still need an area to look in
        self.boxes.setdefault(self.layer, []).append(shape.bbox().enlarged(1, 1))

    def instance(self, side, instance):
        layout = self.layouts[side]
        inside_top = self.cell in self.top_names
        for layer_index in layout.layer_indexes():
            box = instance.bbox_per_layer(layout, layer_index)
            if box.empty():
                continue
            info = layout.get_info(layer_index)
            key = (info.layer, info.datatype)
            self.changed.add(key)
            if inside_top:
                self.boxes.setdefault(key, []).append(box.enlarged(1, 1))
            else:
                self.whole.add(key)


# comparison

def compare(args):
    started = time.time()
    names = read_layer_properties(args.layer_properties)
    mapped = read_layer_map(args.technology) if args.technology else {}
    base_layout, base_top = read_layout(args.base)
    new_layout, new_top = read_layout(args.new)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base_layout.dbu} in {args.base}, {new_layout.dbu} in {args.new}")
    dbu = base_layout.dbu

    keys = set()
    for layout in (base_layout, new_layout):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            keys.add((info.layer, info.datatype))
    if not keys:
        raise CheckError("neither file holds a layer")

    base_counts = flat_instance_counts(base_layout, base_top)
    new_counts = flat_instance_counts(new_layout, new_top)
    differences = Differences(base_top, new_top)

    store = db.DeepShapeStore()
    store.threads = args.threads

    rows = []
    for key in sorted(keys):
        name = names.get(key) or mapped.get(key)
        base, reason = layer_class(name)
        base_index = base_layout.find_layer(*key)
        new_index = new_layout.find_layer(*key)

        shapes_base = flat_shape_count(base_layout, base_counts, base_index)
        shapes_new = flat_shape_count(new_layout, new_counts, new_index)

        if key in differences.whole:
            difference = deep_region(new_top, new_index, store) ^ deep_region(base_top, base_index, store)
        elif key in differences.boxes:
            area = db.Region()
            for box in differences.boxes[key]:
                area.insert(box)
            area.merge()
            difference = local_region(new_top, new_index, area) ^ local_region(base_top, base_index, area)
            difference &= area
        else:
            difference = db.Region()
        xor_area = difference.area() * dbu * dbu

        texts_changed = 0
        if key in differences.changed and (has_texts(base_layout, base_counts, base_index)
                                           or has_texts(new_layout, new_counts, new_index)):
            base_texts = flat_texts(base_layout, base_top, base_index)
            new_texts = flat_texts(new_layout, new_top, new_index)
            texts_changed = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())

        # A changed shape count is a difference even where the XOR is empty,
        # such as M1 patches laid exactly over the cells' own M1.
        differs = not difference.is_empty() or texts_changed > 0 or shapes_base != shapes_new
        rows.append({"layer": key[0], "datatype": key[1], "name": name or "-", "base": base, "reason": reason,
                     "shapes_base": shapes_base, "shapes_new": shapes_new, "xor_area_um2": xor_area,
                     "texts_changed": texts_changed, "differs": differs})
    return rows, time.time() - started


def layer_label(row):
    return f"{row['name'].split()[0] if row['name'] != '-' else 'unnamed'} {row['layer']}/{row['datatype']}"


def write_report(args, rows, seconds, verdict, summary):
    with open(args.report, "w") as handle:
        handle.write(f"# new {args.new}\n# base {args.base}\n# layer names {args.layer_properties}\n")
        handle.write("\t".join(REPORT_COLUMNS) + "\n")
        for row in rows:
            base = {True: "yes", False: "no", None: "unknown"}[row["base"]]
            handle.write(f"{row['layer']}\t{row['datatype']}\t{row['name']}\t{base}\t{row['shapes_base']}\t"
                         f"{row['shapes_new']}\t{row['xor_area_um2']:.6f}\t{row['texts_changed']}\t"
                         f"{'yes' if row['differs'] else 'no'}\t{row['reason']}\n")
        handle.write(f"# {len(rows)} layers compared in {seconds:.0f} s\n# {verdict}: {summary}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="GDS of the metal-only release")
    parser.add_argument("--base", required=True, help="GDS of the release it changes")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", help="the kit's KLayout technology (.lyt), whose DEF layer map names "
                        "the layers that the properties leave unnamed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)

    try:
        rows, seconds = compare(args)
    except (CheckError, OSError, RuntimeError) as error:
        text = f"mask_list: FAIL: {error}"
        print(text)
        try:
            with open(args.report, "w") as handle:
                handle.write(text + "\n")
        except OSError:
            pass
        return 2

    unknown = [row for row in rows if row["base"] is None]
    base_changed = [row for row in rows if row["base"] and row["differs"]]
    routing_changed = [row for row in rows if row["base"] is False and row["differs"]]
    parts = []
    if unknown:
        parts.append("unclassified layers " + ", ".join(layer_label(row) for row in unknown))
    if base_changed:
        parts.append("base layers differ: " + ", ".join(layer_label(row) for row in base_changed))
    else:
        parts.append("no base layer differs")
    if routing_changed:
        parts.append("routing layers differ: " + ", ".join(layer_label(row) for row in routing_changed))
    else:
        parts.append("no routing layer differs")
    verdict = "FAIL" if unknown or base_changed else "PASS"
    summary = "; ".join(parts) + f" ({len(rows)} layers, {seconds:.0f} s)"

    write_report(args, rows, seconds, verdict, summary)
    print(f"mask_list: {verdict}: {summary}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
