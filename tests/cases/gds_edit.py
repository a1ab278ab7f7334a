import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="gilmer_fhb")
parser.add_argument("--remove-seal-ring", action="store_true")
parser.add_argument("--move-pin", metavar="LABEL", help="port whose pin shape moves off its pad")
parser.add_argument("--layer", type=int, default=134, help="GDS layer of that pin")
parser.add_argument("--distance", type=float, default=200.0, help="um, away from the die's nearest edge")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")

if args.remove_seal_ring:
    seals = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
    if not seals:
        sys.exit("no seal ring instance to remove")
    cells = {instance.cell_index for instance in seals}
    for instance in seals:
        instance.delete()
    # the ring's cell would otherwise stay behind as a second top cell
    for index in cells:
        layout.prune_cell(index, -1)
    print(f"removed {len(seals)} seal ring instance")

# the pin shape under the port's label moves outward, beyond the die, so no drawn metal lies under it
if args.move_pin:
    labels = [shape for shape in top.shapes(layout.layer(args.layer, 25)).each() if shape.is_text()
              and shape.text_string == args.move_pin]
    if len(labels) != 1:
        sys.exit(f"{len(labels)} labels {args.move_pin} on layer {args.layer}")
    where = labels[0].text_pos
    pins = [shape for shape in top.shapes(layout.layer(args.layer, 2)).each() if shape.bbox().contains(where)]
    if len(pins) != 1:
        sys.exit(f"{len(pins)} pin shapes under the label {args.move_pin}")
    die = top.bbox()
    gaps = {(0, -1): where.y - die.bottom, (0, 1): die.top - where.y, (-1, 0): where.x - die.left, (1, 0): die.right - where.x}
    (step_x, step_y) = min(gaps, key=gaps.get)
    shift = int(args.distance / layout.dbu)
    pins[0].transform(db.Trans(step_x * shift, step_y * shift))
    print(f"moved the {args.move_pin} pin shape {args.distance:.0f} um outward, to {pins[0].bbox()}")

layout.write(args.out)
