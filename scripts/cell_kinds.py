# cell_kinds.py LEF DEF...: standard cells of each routed layout by kind, count and area, for the release tables
import re
import sys

lef, defs = sys.argv[1], sys.argv[2:]
# each macro block of the cell LEF; the property definitions also hold a line that starts with MACRO
size = {name: float(width) * float(height)
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M)}
kinds = ["flip-flops", "lockup latches", "clock gates", "clock tree", "hold buffers", "scan enable tree",
         "other buffers and inverters", "logic", "tie cells", "spare cells", "antenna diodes", "fill and decap"]


def kind(instance, master):
    if instance.startswith("spare_"):
        return "spare cells"
    if "fill" in master or "decap" in master:
        return "fill and decap"
    if "antenna" in master:
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if "lgcp" in master:
        return "clock gates"
    if instance.startswith("scan_lockup_") and "dllrq" in master:
        return "lockup latches"
    if re.match(r"sg13g2_s?dfrbp", master):
        return "flip-flops"
    if re.match(r"(clkbuf_|clock_trunk_|gate_skew_|port_skew_|clock_spread_|u_pad_\w+_tree)", instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith("scan_en_buffer_"):
        return "scan enable tree"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "other buffers and inverters"
    return "logic"


print("| kind | " + " | ".join(f"{path} cells | um2" for path in defs) + " |")
tables = []
for path in defs:
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = dict.fromkeys(kinds, 0)
    areas = dict.fromkeys(kinds, 0.0)
    for instance, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        if master not in size:
            # pads, corners, pad fillers and SRAMs come from other LEF files
            if re.match(r"sg13g2_(IOPad|Corner|Filler)|RM_IHPSG13_|bondpad_", master):
                continue
            sys.exit(f"cell_kinds: no size for {master} of {instance} in {lef}")
        name = kind(instance.replace("\\", ""), master)
        counts[name] += 1
        areas[name] += size[master]
    if not counts["flip-flops"]:
        sys.exit(f"cell_kinds: no flip-flop in {path}")
    tables.append((counts, areas))
for name in kinds + ["all but fill and decap"]:
    cells = []
    for counts, areas in tables:
        if name.startswith("all"):
            number = sum(v for k, v in counts.items() if k != "fill and decap")
            area = sum(v for k, v in areas.items() if k != "fill and decap")
        else:
            number, area = counts[name], areas[name]
        cells.append(f"{number:,} | {area:,.0f}")
    print(f"| {name} | " + " | ".join(cells) + " |")
