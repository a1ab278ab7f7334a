import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
name = parser.add_mutually_exclusive_group(required=True)
name.add_argument("--instance", help="name as the netlist gives it, without the escape")
name.add_argument("--match", help="regular expression that one instance name alone contains")
parser.add_argument("--pin", required=True)
parser.add_argument("--value", required=True, help="constant for the pin, such as 1'b0")
args = parser.parse_args()

# an instance statement: master, then the name (escaped names end at a space), then its pins up to ");"
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(.*?\);", re.M | re.S)
text = open(args.netlist).read()
if args.instance:
    found = [match for match in statement.finditer(text) if match.group(2).lstrip("\\") == args.instance]
else:
    found = [match for match in statement.finditer(text) if re.search(args.match, match.group(2))]
if len(found) != 1:
    sys.exit(f"{len(found)} instances match {args.instance or args.match} in {args.netlist}")
match = found[0]
instance = match.group(2).lstrip("\\")
connection = re.compile(r"\.%s\((\\\S+ |[^()]*)\)" % re.escape(args.pin))
body, count = connection.subn(f".{args.pin}({args.value})", match.group(0))
if count != 1:
    sys.exit(f"{instance} ({match.group(1)}) has {count} pins {args.pin}")
old = connection.search(match.group(0)).group(1).strip()
with open(args.out, "w") as out:
    out.write(text[:match.start()] + body + text[match.end():])
print(f"{instance} ({match.group(1)}): {args.pin} tied to {args.value}, was {old}")
