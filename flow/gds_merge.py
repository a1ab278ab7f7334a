import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# every master is taken from its layout, never drawn from its lef abstract
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.dbu = 0.001
layout.read(args.def_file, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"top cells after the merge: {tops}, expected {args.top} alone")

# a master that no layout file holds comes out empty
top = layout.cell(args.top)
masters = {instance.cell.name: instance.cell for instance in top.each_inst()}
empty = sorted(name for name, cell in masters.items() if cell.bbox().empty())
if empty:
    sys.exit(f"masters without a layout: {' '.join(empty[:20])}")

print(f"merged {args.def_file}: {top.child_instances()} instances of {len(masters)} masters, die {top.dbbox()}")
layout.write(args.out)
