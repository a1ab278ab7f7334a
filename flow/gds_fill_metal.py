import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer", type=int, action="append", required=True, help="GDS layer number of a metal")
parser.add_argument("--align", choices=["grid", "each"], default="grid",
                    help="squares on one grid over the die, or aligned to each free area")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.gds} has no cell {args.top}")


def um(value):
    return round(value / layout.dbu)


# the kit's filler rules: width 2 to 5 um, 0.6 um between fills and 0.42 um to the metal, 1 um to TRANS
side, space, clearance = 2.1, 0.7, 0.6

edge_seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if edge_seal.is_empty():
    sys.exit("no seal ring: the fill goes inside it")
inside = edge_seal.holes().sized(-um(2.0))
trans = db.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(um(1.0))
die = top.bbox().area() * layout.dbu ** 2

# the kit's fill leaves gaps wider than its own pitch; squares of 2.1 um take them
for number in args.layer:
    drawn, filled = layout.layer(number, 0), layout.layer(number, 22)
    taken = db.Region(top.begin_shapes_rec(drawn))
    taken.insert(top.begin_shapes_rec(filled))
    taken.insert(top.begin_shapes_rec(layout.layer(number, 23)))
    free = inside - taken.merged().sized(um(clearance)) - trans
    square = layout.create_cell(f"Metal{number}_GAP_FILL_CELL")
    square.shapes(filled).insert(db.Box(0, 0, um(side), um(side)))
    before = db.Region(top.begin_shapes_rec(filled)).area()
    pitch = um(side + space)
    if args.align == "grid":
        top.fill_region(free, square.cell_index(), db.Box(0, 0, pitch, pitch), db.Point(0, 0), None, db.Vector(), None)
    else:
        # each square sits in the lower left of its pitch box, so the free area is grown by the space to the
        # upper right only, and each of its parts gets a grid of its own. that grid starts where the fill puts
        # it, so the squares are then moved down and left onto the kit's 5 nm drawing grid, and the free area
        # is first cut back by that grid to keep their clearance
        grid = um(0.005)
        grown = free.sized(-grid).minkowski_sum(db.Box(0, 0, um(space), um(space)))
        top.fill_region(grown, square.cell_index(), db.Box(0, 0, pitch, pitch), None, None, db.Vector(), None)
        for instance in list(top.each_inst()):
            if instance.cell_index == square.cell_index():
                array = instance.cell_inst
                shift = array.trans.disp
                array.trans = db.Trans(db.Vector(shift.x // grid * grid, shift.y // grid * grid))
                instance.cell_inst = array
    added = (db.Region(top.begin_shapes_rec(filled)).area() - before) * layout.dbu ** 2
    print(f"layer {number}: {added / 1e6:.3f} mm2 of fill added, {100 * added / die:.2f} % of the die")
layout.write(args.out)
