import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.gds} has no cell {args.top}")


def um(value):
    return round(value / layout.dbu)


def box(left, bottom, right, top_edge):
    return db.Box(um(left), um(bottom), um(right), um(top_edge))


# rules of the kit's filler tables, in um
activ, gatpoly = layout.layer(1, 22), layout.layer(5, 22)
cell_clearance = 1.2
seal_clearance = 2.0

# free area: inside the seal ring, clear of every placed cell; fill that an earlier step placed does not count
seals = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
edge_seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if len(seals) != 1 or edge_seal.is_empty():
    sys.exit("no seal ring: the front-end fill goes inside it")
free = edge_seal.holes().sized(-um(seal_clearance))
occupied = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sealring") and not name.endswith("_FILL_CELL"):
        occupied.insert(instance.bbox())
for number in (1, 5, 6, 26, 31, 46):
    occupied.insert(db.Region(top.shapes(layout.layer(number, 0))))
for number in (1, 5):
    occupied.insert(db.Region(top.shapes(layout.layer(number, 23))))
free -= occupied.merged().sized(um(cell_clearance))

# two GatPoly squares and one Activ bar a tile; the patterns keep the fill spacings with margin,
# and GatPoly and Activ fill never touch, so no end cap rule applies
pattern = layout.create_cell("FrontEnd_FILL_CELL")
pattern.shapes(gatpoly).insert(box(0.45, 0.45, 4.95, 4.95))
pattern.shapes(gatpoly).insert(box(5.85, 0.45, 10.35, 4.95))
pattern.shapes(activ).insert(box(11.25, 0.45, 14.95, 4.95))
pair = layout.create_cell("FrontEnd_PAIR_FILL_CELL")
pair.shapes(gatpoly).insert(box(0.45, 0.45, 4.95, 4.95))
pair.shapes(activ).insert(box(5.85, 0.45, 10.35, 4.95))
single = layout.create_cell("GatPoly_FILL_CELL")
single.shapes(gatpoly).insert(box(0.45, 0.45, 4.95, 4.95))

# each smaller tile fills what the larger one left
left, rest = db.Region(), db.Region()
top.fill_region(free, pattern.cell_index(), box(0, 0, 15.4, 5.4), db.Point(0, 0), left, db.Vector(), None)
top.fill_region(left, pair.cell_index(), box(0, 0, 10.8, 5.4), db.Point(0, 0), rest, db.Vector(), None)
top.fill_region(rest, single.cell_index(), box(0, 0, 5.4, 5.4), db.Point(0, 0), None, db.Vector(), None)

area = top.bbox().area() * layout.dbu ** 2
for name, index in (("Activ", activ), ("GatPoly", gatpoly)):
    filled = db.Region(top.begin_shapes_rec(index)).area() * layout.dbu ** 2
    print(f"{name} fill {filled / 1e6:.3f} mm2, {100 * filled / area:.2f} % of the die, in {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free")
layout.write(args.out)
