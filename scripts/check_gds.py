import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", default="gilmer_fhb")
args = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    print(f"FAIL top cells {tops}, expected {args.top} alone")
    sys.exit(1)
top = layout.cell(args.top)

# die from the def
text = open(args.def_file).read(200000)
found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M), re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not all(found):
    print(f"FAIL {args.def_file} has no units or die area")
    sys.exit(1)
scale = 1.0 / int(found[0][1])
die = db.DBox(*(int(value) * scale for value in found[1].groups()))
print(f"die {die.width():.2f} x {die.height():.2f} um")


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


# seal ring: EdgeSeal all round, inside the die and outside every other instance
seals = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
edge_seal = region(39, 0).merged()
if len(seals) != 1 or edge_seal.is_empty():
    fail(f"{len(seals)} seal ring instances and {'no' if edge_seal.is_empty() else 'some'} EdgeSeal")
else:
    ring = seals[0].dbbox()
    inner = edge_seal.holes().bbox().to_dtype(layout.dbu)
    others = db.DBox()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("sealring") and not instance.cell.name.endswith("FILL_CELL"):
            others += instance.dbbox()
    print(f"seal ring {ring.width():.2f} x {ring.height():.2f} um at ({ring.left:.2f}, {ring.bottom:.2f}), "
          f"opening {inner.width():.2f} x {inner.height():.2f} um, cells within {others}")
    if ring != die:
        fail(f"seal ring spans {ring}, die {die}")
    if not inner.contains(others.p1) or not inner.contains(others.p2):
        fail(f"cells reach {others}, beyond the seal ring's opening {inner}")

# fill on every metal and on the front end
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
front = {"Activ": 1, "GatPoly": 5}
for name, number in {**metals, **front}.items():
    shapes = region(number, 22)
    print(f"{name:9s} fill {shapes.count():8d} shapes, {shapes.area() * layout.dbu ** 2 / 1e6:7.3f} mm2")
    if shapes.is_empty():
        fail(f"{name} has no fill")

# pins: every pin shape of the top cell lies on drawn metal of its layer, and carries a label
for name, number in metals.items():
    pins = db.Region(top.shapes(layout.layer(number, 2)))
    drawn = region(number, 0)
    loose = pins - drawn
    labels = db.Texts(top.shapes(layout.layer(number, 25)))
    if pins.is_empty():
        continue
    print(f"{name:9s} pins {pins.count():4d} on datatype 2, {labels.count():4d} labels on datatype 25")
    if not loose.is_empty():
        fail(f"{loose.count()} {name} pin shapes lie off the drawn {name} (datatype 0)")
    if labels.count() < pins.count():
        fail(f"{name} has {pins.count()} pin shapes and {labels.count()} labels")

if failures:
    print(f"gds check: {len(failures)} failures")
    sys.exit(1)
print("gds check: passed")
