import argparse
import csv
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--pinout", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

failures = []
if not os.path.exists(args.gds):
    sys.exit(f"FAIL {args.gds} is missing; make gds builds it")
if os.path.getmtime(args.gds) < os.path.getmtime(args.database):
    failures.append(f"{args.gds} is older than {args.database}; make gds builds it again")

with open(args.pinout) as stream:
    rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))

# die of the abstract, and the layers of its pins
with open(args.lef) as stream:
    lef = stream.read()
size = re.search(rf"MACRO {re.escape(args.top)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
pin_layers = set(re.findall(r"^\s*PIN .*?LAYER (\S+) ;", lef, re.S | re.M))

# the text layer of each metal's pin names, from the layer map
label_layers = set()
with open(args.map) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].split("/")[0] in pin_layers:
            label_layers.add((int(fields[2]), int(fields[3])))

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"FAIL {args.gds}: top cells {tops}, expected {args.top}")
top = layout.top_cell()
box = top.dbbox()
if not size or abs(box.width() - float(size[1])) > 0.001 or abs(box.height() - float(size[2])) > 0.001:
    failures.append(f"{args.gds}: {box.width():.3f} x {box.height():.3f} um, the abstract {size[1] if size else '?'} x {size[2] if size else '?'}")

labels = []
for layer, datatype in sorted(label_layers):
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.append((shape.text.string, round(shape.text.x * layout.dbu, 3), round(shape.text.y * layout.dbu, 3)))

# every bond pad of the pinout carries its signal's name at its centre, and no other name stands on a pin layer
wanted = sorted((row["signal"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3)) for row in rows)
for label in sorted(set(wanted) - set(labels)):
    failures.append(f"{args.gds}: no label {label[0]} at {label[1]:.3f}, {label[2]:.3f} um")
for label in sorted(set(labels) - set(wanted)):
    failures.append(f"{args.gds}: label {label[0]} at {label[1]:.3f}, {label[2]:.3f} um is on no bond pad of the pinout")

print(f"handoff: {os.path.basename(args.gds)}, {os.path.getsize(args.gds):,} bytes, top {args.top}, "
      f"{box.width():.0f} x {box.height():.0f} um, {len(labels)} pin labels for {len(rows)} bond pads")
for failure in failures[:20]:
    print(f"FAIL {failure}")
if len(failures) > 20:
    print(f"FAIL {len(failures) - 20} more")
sys.exit(1 if failures else 0)
