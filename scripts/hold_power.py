# hold_power.py BUFFERS.tsv INSTANCES.tsv: power of the hold buffers by class and repair, from the power check's
# instance table of the same layout
import csv
import sys

buffers_path, instances_path = sys.argv[1:3]

with open(buffers_path) as stream:
    buffers = list(csv.DictReader(stream, delimiter="\t"))
if not buffers:
    sys.exit(f"hold_power: no hold buffer in {buffers_path}")

power = {}
total = 0.0
with open(instances_path) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        try:
            watts = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"hold_power: unreadable line in {instances_path}: {row}")
        power[row["instance"].replace("\\", "")] = (row["cell"], watts)
        total += watts

classes = {}
repairs = []
for buffer in buffers:
    name = buffer["buffer"]
    if name not in power:
        sys.exit(f"hold_power: {name} is not in {instances_path}, which is then of another layout")
    cell, watts = power[name]
    if cell != buffer["master"]:
        sys.exit(f"hold_power: {name} is {cell} in {instances_path} and {buffer['master']} in {buffers_path}")
    entry = classes.setdefault(buffer["class"], {"buffers": 0, "mw": 0.0})
    entry["buffers"] += 1
    entry["mw"] += watts * 1e3
    if buffer["repair"] not in repairs:
        repairs.append(buffer["repair"])
    entry.setdefault(buffer["repair"], 0.0)
    entry[buffer["repair"]] += watts * 1e3

hold_mw = sum(entry["mw"] for entry in classes.values())
print(f"hold power: {len(buffers)} hold buffers draw {hold_mw:.3f} mW of {total * 1e3:.3f} mW "
      f"({100 * hold_mw / (total * 1e3):.2f}%), from {instances_path}")
order = ["sram_in", "sram_out", "pad", "scan", "crossing", "across", "within"]
for name, entry in sorted(classes.items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order)):
    split = " + ".join(f"{entry.get(repair, 0.0):.3f}" for repair in repairs)
    print(f"hold power: {name:8s} {entry['buffers']:5d} buffers {entry['mw']:.3f} mW ({split} at {' + '.join(repairs)})")
