import argparse
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 9: "Passiv", 10: "Metal2", 14: "pSD", 16: "DigiBnd",
         19: "Via1", 25: "SRAM", 28: "SalBlock", 29: "Via2", 30: "Metal3", 31: "NWell", 39: "EdgeSeal",
         40: "Substrate", 41: "dfpad", 44: "ThickGateOx", 49: "Via3", 50: "Metal4", 63: "TEXT", 66: "Via4",
         67: "Metal5", 99: "Recog", 111: "EXTBlock", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
         134: "TopMetal2", 189: "prBoundary"}
MASK = (1 << 64) - 1

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", default="gilmer_fhb")
parser.add_argument("--allow", type=int, nargs="+", action="extend", default=[], metavar="LAYER",
                    help="GDS layer numbers that may differ")
args = parser.parse_args()


# geometry alone: the net names that the merge puts in the properties do not reach the mask
def shape_key(shape):
    if shape.is_box():
        return "box", shape.box
    if shape.is_path():
        return "path", shape.path
    if shape.is_polygon():
        return "polygon", shape.polygon
    if shape.is_text():
        return "text", shape.text
    return "other", shape.to_s()


def placement(instance):
    if instance.is_complex():
        where = instance.cplx_trans.to_s()
    else:
        trans = instance.trans
        where = (trans.rot, trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        return (where, instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb), \
            instance.na * instance.nb
    return where, 1


class Side:
    def __init__(self, label, path):
        start = time.time()
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(args.top)
        if self.top is None:
            raise RuntimeError(f"no cell {args.top}")
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}

        # signatures are sums of hashes, so the order of shapes and instances does not matter. Children with
        # the same signature on a layer share one sum of placements, which stands for the union of their copies
        self.signature, self.count, self.children = {}, {}, {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            own, flat = {}, Counter()
            for layer, index in self.layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                total = 0
                for shape in shapes.each():
                    total += hash(shape_key(shape))
                own[layer] = total & MASK
                flat[layer] = shapes.size()

            placed = defaultdict(list)
            for instance in cell.each_inst():
                placed[instance.cell_index].append(placement(instance))
            children = {}
            groups = defaultdict(lambda: defaultdict(int))
            for child, placements in placed.items():
                total = sum(hash(key) for key, _ in placements) & MASK
                copies = sum(number for _, number in placements)
                children[child] = (total, copies, placements)
                for layer, signature in self.signature[child].items():
                    groups[layer][signature] += total
                    flat[layer] += copies * self.count[child][layer]

            self.children[cell_index] = children
            self.count[cell_index] = flat
            self.signature[cell_index] = {
                layer: hash((own.get(layer), tuple(sorted((signature, total & MASK)
                                                          for signature, total in groups[layer].items()))))
                for layer in set(own) | set(groups)}
        layers = len(self.signature[self.top.cell_index()])
        if not layers:
            raise RuntimeError(f"no shapes on any layer in {args.top}")
        print(f"{label} {path}: {self.layout.cells()} cells, {layers} layers and datatypes in {args.top}, "
              f"{time.time() - start:.0f} s")

    def name(self, cell_index):
        return self.layout.cell(cell_index).name

    def own_shapes(self, cell_index, layer):
        if layer not in self.layers:
            return Counter()
        return Counter(shape_key(shape) for shape in self.layout.cell(cell_index).shapes(self.layers[layer]).each())

    # children with shapes on the layer, by their signature there
    def groups(self, cell_index, layer):
        groups = defaultdict(list)
        for child, (total, _, _) in self.children[cell_index].items():
            signature = self.signature[child].get(layer)
            if signature is not None:
                groups[signature].append((child, total))
        return groups


# flat shapes of the layer that one side alone has. Instances that differ only in their cell's contents are
# matched by cell name and placement, and counted inside that cell
def difference(cell_before, cell_after, layer, done):
    if (cell_before, cell_after, layer) in done:
        return done[(cell_before, cell_after, layer)]
    own_before, own_after = before.own_shapes(cell_before, layer), after.own_shapes(cell_after, layer)
    only_before = sum((own_before - own_after).values())
    only_after = sum((own_after - own_before).values())

    groups_before, groups_after = before.groups(cell_before, layer), after.groups(cell_after, layer)
    unmatched = []
    for side, cell_index, groups, others in ((before, cell_before, groups_before, groups_after),
                                             (after, cell_after, groups_after, groups_before)):
        entries = defaultdict(list)
        # a group whose sum of placements matches the other side's holds no difference
        for signature, members in groups.items():
            if sum(total for _, total in members) & MASK == sum(total for _, total in others.get(signature, [])) & MASK:
                continue
            for child, _ in members:
                for where, copies in side.children[cell_index][child][2]:
                    entries[(signature, where)].append((child, copies))
        unmatched.append(entries)
    rest_before, rest_after = [], defaultdict(list)
    for signature, where in set(unmatched[0]) | set(unmatched[1]):
        list_before = unmatched[0].get((signature, where), [])
        list_after = unmatched[1].get((signature, where), [])
        common = min(len(list_before), len(list_after))
        rest_before += [(child, where, copies) for child, copies in list_before[common:]]
        for child, copies in list_after[common:]:
            rest_after[(after.name(child), where)].append((child, copies))

    for child, where, copies in rest_before:
        partners = rest_after.get((before.name(child), where))
        if partners:
            partner, _ = partners.pop()
            inside_before, inside_after = difference(child, partner, layer, done)
            only_before += copies * inside_before
            only_after += copies * inside_after
        else:
            only_before += copies * before.count[child][layer]
    for partners in rest_after.values():
        only_after += sum(copies * after.count[child][layer] for child, copies in partners)

    done[(cell_before, cell_after, layer)] = (only_before, only_after)
    return only_before, only_after


sides = []
for label, path in (("before", args.before), ("after", args.after)):
    try:
        sides.append(Side(label, path))
    except RuntimeError as error:
        print(f"FAIL {label} {path}: {error}")
        sys.exit(1)
before, after = sides

top_before, top_after = before.top.cell_index(), after.top.cell_index()
signatures_before, signatures_after = before.signature[top_before], after.signature[top_after]
layers = set(signatures_before) | set(signatures_after)

# per mask, with its datatypes together
differing = defaultdict(list)
for layer in sorted(layers):
    if signatures_before.get(layer) != signatures_after.get(layer):
        differing[layer[0]].append(layer)

def title(number):
    return f"{number} {NAMES[number]}" if number in NAMES else str(number)


done = {}
for number, datatypes in sorted(differing.items()):
    only_before = only_after = 0
    for layer in datatypes:
        counts = difference(top_before, top_after, layer, done)
        only_before += counts[0]
        only_after += counts[1]
    print(f"layer {title(number)} datatypes {', '.join(str(layer[1]) for layer in datatypes)}: "
          f"{only_before} shapes only before, {only_after} only after")

numbers = sorted({layer[0] for layer in layers})
listed = ", ".join(title(number) for number in sorted(differing))
print(f"compare_masks: {len(differing)} of {len(numbers)} layers differ" + (f": {listed}" if listed else ""))

failures = [number for number in sorted(differing) if number not in args.allow]
for number in failures:
    print(f"FAIL layer {number} differs")
if failures:
    sys.exit(1)
print("compare_masks: passed")
