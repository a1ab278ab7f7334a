import re
import sys

netlist, names = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# one line a flip-flop or latch: the net on its Q, then its kind
cell = re.compile(r"\\\$_(\w*(?:DFF|DLATCH)\w*)\s+\S+\s*(?:/\*.*?\*/)?\s*\((.*?)\);", re.S)
lines = []
for match in cell.finditer(text):
    q = re.search(r"\.Q\(([^)]*)\)", match.group(2)).group(1)
    q = re.sub(r"\s+\[", "[", q.replace("\\", "").strip())
    lines.append(f"{q} $_{match.group(1)}")

if not lines:
    sys.exit(f"no registers found in {netlist}")
with open(names, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{len(lines)} registers")
