#!/usr/bin/env python3
import re
import sys

# The simulator closes a dump with the run's last time step, even after $dumpoff, and a reader would
# take the dump to last until then. Only bare time steps may follow the dump's last $end.
path = sys.argv[1]
with open(path, "r+b") as dump:
    dump.seek(0, 2)
    size = dump.tell()
    dump.seek(max(0, size - 65536))
    tail = dump.read()
    end = tail.rfind(b"$end\n")
    if end < 0:
        sys.exit(f"{path}: no $end near the end of the dump")
    rest = tail[end + len(b"$end\n"):]
    if not re.fullmatch(rb"(#\d+\n)*", rest):
        sys.exit(f"{path}: values follow the last $end, so the dump was not switched off at the end of the span")
    dump.truncate(size - len(rest))
    print(f"{path}: {len(rest.splitlines())} time steps after the span removed")
