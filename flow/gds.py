import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology file's LEF paths count from the DEF's folder, so the LEFs are given in full here
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# the LEF abstracts give way to the cells' own layouts, read into the same layout by cell name
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)
for path in args.cells:
    layout.read(path)

# the libraries' unused cells are dropped
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(name for name in abstracts if layout.cell(name) is not None and layout.cell(name).is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
for name in empty:
    print(f"gds: {name} has no layout{'' if name in missing else ', allowed'}")
if missing:
    print(f"gds: {len(missing)} cells without a layout", file=sys.stderr)
    sys.exit(1)

layout.write(args.out)
print(f"gds: wrote {args.out}, top cell {top.name}, {len(abstracts)} cell masters")
