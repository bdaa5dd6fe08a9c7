#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
SOURCE = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
NUMBER_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
MAP_ENTRY = re.compile(r"^\s*'?([^:']+?)\s*:\s*(\d+)/(\d+)\s*'?\s*$")

PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( {size} {size} ) ;
REGIONS 1 ;
    - probe ( 0 0 ) ( {half} {half} ) + TYPE FENCE ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( {half} {half} ) ( {size} {size} ) ;
END BLOCKAGES
END DESIGN
"""


class MaskError(Exception):
    pass


# layer names
def properties_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = SOURCE.match(entry.findtext("source") or "")
        name = NUMBER_PREFIX.sub("", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def reader_names(technology, lefs):
    names = {}
    options = technology.load_layout_options
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        entry = MAP_ENTRY.match(line)
        if entry:
            names.setdefault((int(entry.group(2)), int(entry.group(3))), entry.group(1))

    # the LEF/DEF reader numbers the placement-blockage and region layers itself, and the numbers
    # depend on the LEFs read, so a small DEF is read with the merge's own options to learn them
    units = round(1 / technology.dbu)
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    with tempfile.TemporaryDirectory() as folder:
        probe_path = os.path.join(folder, "probe.def")
        with open(probe_path, "w") as probe:
            probe.write(PROBE_DEF.format(units=units, size=10 * units, half=5 * units))
        probe_layout = db.Layout()
        try:
            probe_layout.read(probe_path, options)
        except RuntimeError as error:
            raise MaskError(f"cannot read the LEFs with the technology's options: {error}")
    for index in probe_layout.layer_indexes():
        info = probe_layout.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), info.name)
    return names


def kit_names(tech_path, lefs):
    if not os.path.isfile(tech_path):
        raise MaskError(f"no technology file {tech_path}")
    technology = db.Technology()
    technology.load(tech_path)
    properties = technology.layer_properties_file
    if not properties:
        raise MaskError(f"{tech_path} names no layer properties file")
    if not os.path.isabs(properties):
        properties = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties)
    names = properties_names(properties)
    for key, name in reader_names(technology, lefs).items():
        names.setdefault(key, name)
    return names, [tech_path, properties]


# reading
def read_gds(path, top_name):
    try:
        with open(path, "rb") as stream:
            header = stream.read(len(GDS_HEADER))
    except OSError as error:
        raise MaskError(f"{path} is not a readable GDS file ({error.strerror})")
    if header != GDS_HEADER:
        raise MaskError(f"{path} is not a readable GDS file (no GDS header record)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path} is not a readable GDS file ({str(error).split(', in file')[0]})")
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    return keys


def shape_key(shape):
    if shape.is_text():
        return ("t", shape.text)
    if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return ("p", shape.polygon)
    return ("o", str(shape))


def moved(key, trans):
    kind, item = key
    if kind == "o":
        return (kind, f"{item} {trans}")
    return (kind, item.transformed(trans))


def placements(instance):
    array = instance.cell_inst
    if array.is_regular_array():
        return list(array.each_cplx_trans())
    return [array.cplx_trans]


# cell signatures and flat counts
class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout, self.top = read_gds(path, top_name)
        self.keys = layer_keys(self.layout)
        self.signature = {}
        self.counts = {}
        self.flat_cache = {}
        for index in self.layout.each_cell_bottom_up():
            if index != self.top.cell_index():
                self.describe(self.layout.cell(index))
        self.counts[self.top.cell_index()] = self.count(self.top)

    def own_shapes(self, cell):
        shapes = {}
        for index, key in self.keys.items():
            found = [shape_key(shape) for shape in cell.shapes(index).each()]
            if found:
                shapes[key] = found
        return shapes

    def count(self, cell):
        total = Counter({key: cell.shapes(index).size() for index, key in self.keys.items()})
        children = Counter()
        for instance in cell.each_inst():
            children[instance.cell_index] += instance.size()
        for child, number in children.items():
            for key, value in self.counts[child].items():
                total[key] += value * number
        return +total

    def describe(self, cell):
        digest = hashlib.sha1()
        for key, found in sorted(self.own_shapes(cell).items()):
            digest.update(repr(key).encode())
            digest.update("\n".join(sorted(str(item) for _, item in found)).encode())
        children = sorted(f"{self.signature[instance.cell_index]} {trans}"
                          for instance in cell.each_inst() for trans in placements(instance))
        digest.update("\n".join(children).encode())
        self.signature[cell.cell_index()] = digest.hexdigest()
        self.counts[cell.cell_index()] = self.count(cell)

    def flat_shapes(self, index):
        if index not in self.flat_cache:
            shapes = {}
            cell = self.layout.cell(index)
            for layer, key in self.keys.items():
                found = []
                walk = cell.begin_shapes_rec(layer)
                while not walk.at_end():
                    found.append(moved(shape_key(walk.shape()), walk.trans()))
                    walk.next()
                if found:
                    shapes[key] = found
            self.flat_cache[index] = shapes
        return self.flat_cache[index]

    def placed(self):
        placed = Counter()
        for instance in self.top.each_inst():
            for trans in placements(instance):
                placed[(self.signature[instance.cell_index], trans)] += 1
        return placed

    def index_of(self, key):
        for index, layer in self.keys.items():
            if layer == key:
                return index
        return None

    def by_signature(self):
        return {signature: index for index, signature in self.signature.items()}


def compare(old, new):
    old_placed = old.placed()
    new_placed = new.placed()
    old_only = old_placed - new_placed
    new_only = new_placed - old_placed
    old_shapes = old.own_shapes(old.top)
    new_shapes = new.own_shapes(new.top)

    # instances of both files cancel, so only the unmatched ones are flattened
    pools = []
    for side, only, own in ((old, old_only, old_shapes), (new, new_only, new_shapes)):
        cells = side.by_signature()
        pool = {key: Counter(found) for key, found in own.items()}
        for (signature, trans), number in only.items():
            for key, found in side.flat_shapes(cells[signature]).items():
                bucket = pool.setdefault(key, Counter())
                for item in found:
                    bucket[moved(item, trans)] += number
        pools.append(pool)

    rows = []
    old_counts = old.counts[old.top.cell_index()]
    new_counts = new.counts[new.top.cell_index()]
    for key in sorted(set(old.keys.values()) | set(new.keys.values())):
        old_pool = pools[0].get(key, Counter())
        new_pool = pools[1].get(key, Counter())
        removed = old_pool - new_pool
        added = new_pool - old_pool
        texts = sum(number for (kind, _), number in (removed + added).items() if kind != "p")
        xor = geometry_xor(old, new, key, [item for kind, item in list(removed) + list(added) if kind == "p"])
        rows.append({"layer": key[0], "datatype": key[1], "old": old_counts.get(key, 0),
                     "new": new_counts.get(key, 0), "old_only": sum(removed.values()),
                     "new_only": sum(added.values()), "differing": sum((removed + added).values()),
                     "texts": texts, "xor": xor, "changed": bool(xor or texts)})
    return rows


# the xor is taken only near the unmatched polygons, because everything else is in both files
def geometry_xor(old, new, key, polygons):
    if not polygons:
        return 0
    window = db.Region()
    for polygon in polygons:
        window.insert(polygon)
    near = []
    for side in (old, new):
        index = side.index_of(key)
        if index is None:
            near.append(db.Region())
        else:
            near.append(db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, window, True)))
    return (near[0] ^ near[1]).count()


def check_names(sides, names, map_files):
    unnamed = []
    for side in sides:
        for key in sorted(set(side.keys.values())):
            if key not in names:
                unnamed.append(f"layer {key[0]}/{key[1]} of {side.path} has no name in the kit's layer map")
    if unnamed:
        raise MaskError("\n".join(unnamed) + f"\n(maps read: {', '.join(map_files)})")


# report
def table(rows):
    header = ["layer", "layer/datatype", "shapes old", "shapes new", "differing shapes", "differing texts",
              "xor polygons"]
    lines = [[row["name"], f"{row['layer']}/{row['datatype']}", str(row["old"]), str(row["new"]),
              str(row["differing"]), str(row["texts"]), str(row["xor"])] for row in rows]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    text = []
    for line in [header] + lines:
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1])]
        cells += [value.rjust(width) for value, width in zip(line[2:], widths[2:])]
        text.append("  ".join(cells).rstrip())
    return text


def report(rows, old_path, new_path, top_name):
    changed = [row for row in rows if row["changed"]]
    same = [row for row in rows if not row["changed"]]
    text = [f"gds masks: old {old_path}, new {new_path}, top cell {top_name}",
            "Shapes are counted after flattening. Differing shapes are the flat shapes of old that new lacks plus",
            "those of new that old lacks, with paths, boxes and polygons compared as polygons and texts by string",
            "and placement. Differing texts are the texts among them. Xor polygons are the merged polygons of old",
            "xor new. A layer differs when the xor is not empty or a text differs, so a layer whose shapes were",
            "only cut up differently is unchanged.",
            ""]
    text.append(f"layers that differ ({len(changed)})")
    text += table(changed) if changed else ["none"]
    text += ["", f"layers unchanged ({len(same)})"]
    text += table(same) if same else ["none"]
    names = ", ".join(row["name"] for row in changed) or "none"
    text += ["", f"gds masks: {len(changed)} of {len(rows)} layers differ: {names}"]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="the LEFs that the GDS merge reads")
    parser.add_argument("--top", default="bmrx")
    parser.add_argument("--report", help="text table, also printed")
    parser.add_argument("--csv")
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        names, map_files = kit_names(args.tech, args.lef)
        sides = [Side(args.old, args.top), Side(args.new, args.top)]
        check_names(sides, names, map_files)
        rows = compare(*sides)
    except MaskError as error:
        print(f"gds masks: {error}", file=sys.stderr)
        return 1
    for row in rows:
        row["name"] = names[(row["layer"], row["datatype"])]

    text = report(rows, args.old, args.new, args.top)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text)
    fields = [
        "name", "layer", "datatype", "old", "new", "old_only", "new_only", "differing", "texts", "xor", "changed"]
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=fields)
            writer.writeheader()
            writer.writerows(rows)
    if args.json:
        with open(args.json, "w") as output:
            json.dump({"old": args.old, "new": args.new, "top": args.top,
                       "layers": [{field: row[field] for field in fields} for row in rows]}, output, indent=1)
            output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
