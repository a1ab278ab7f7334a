import argparse
import collections
import json
import random
import re
import sys

CHAINS = 4
WIDEST = 4096
INPUT_BITS = 20

statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", re.S)
register = re.compile(r"^(.*\.[A-Za-z_]\w*)(?:\[(\d+)\])?$")


def fail(message):
    print(f"scan capture: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain list {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if int(words[1]) != len(chains) or words[2] != f"scan_in[{words[1]}]":
                fail(f"bad chain header: {line}")
            chains.append({"flops": [], "latches": [], "length": int(words[4])})
        elif len(words) > 2 and words[2] == "lockup":
            chains[-1]["latches"].append(words[0])
        else:
            chains[-1]["flops"].append(words[0])
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {number} lists {len(chain['flops'])} flops under a header of {chain['length']}")
    return chains


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    cells = {}
    for match in statement.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master != "module":
            cells[name] = (master, match.group(3))
    return cells


# netlist names keep the flattened RTL path, so one list serves both benches
def netlist_path(name, pin=None):
    path = f"scan_capture_tb.dut.\\{name} "
    return path + f".{pin}" if pin else path


def rtl_path(name, pin=None):
    path = f"scan_capture_tb.dut.{name}"
    return path + f".{pin}" if pin else path


def literal(bits):
    width = len(bits)
    value = int("".join(str(bit) for bit in reversed(bits)), 2)
    return f"{width}'h{value:x}"


def prepare(args):
    chains = read_chains(args.chains)
    cells = read_netlist(args.netlist)
    on_chains = {name for chain in chains for name in chain["flops"] + chain["latches"]}
    missing = [name for name in on_chains if name not in cells]
    if missing:
        fail(f"{len(missing)} elements of the chain list are not in the netlist, the first {missing[0]}")

    # chain flops by RTL variable
    variables = collections.OrderedDict()
    flops = []
    for number, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            match = register.match(name.split("$")[0])
            if not match:
                fail(f"flop {name} has no register name")
            base, index = match.group(1), int(match.group(2) or 0)
            if index >= WIDEST:
                fail(f"flop {name} lies beyond bit {WIDEST}")
            variables.setdefault(base, []).append(index)
            # every flop of the kit resets to 0, so a register that resets to 1 is held inverted
            inverted = int("PN1" in name.split("$")[-1])
            flops.append({"name": name, "chain": number, "position": position, "variable": base, "index": index,
                          "inverted": inverted})
    names = list(variables)

    # gates, macros, domain resets and the flops off the chains
    gates = sorted(name for name, (master, _) in cells.items() if re.match(r"^sg13g2_s?lgcp_", master))
    macros = []
    for name, (master, pins) in sorted(cells.items()):
        if master.startswith("RM_IHPSG13_"):
            width = int(re.search(r"_\d+x(\d+)_", master).group(1))
            ports = [pin for pin, net in connection.findall(pins) if pin.endswith("_DOUT") and "BIST" not in pin and net.strip()]
            macros.extend((name, port, width) for port in ports)
    resets = sorted(name for name, (master, _) in cells.items() if name.endswith(".u_bypass") and ".u_resets." in name)
    off_chain = []
    spares = 0
    for name, (master, _) in sorted(cells.items()):
        if re.match(r"^sg13g2_s?df", master) and name not in on_chains:
            if name.startswith("spare_"):
                spares += 1
            elif ".u_resets." in name:
                off_chain.append(name)
            else:
                fail(f"flop {name} is neither on a chain, a reset synchronizer stage nor a spare")
    if not gates or not macros or not resets:
        fail(f"the netlist has {len(gates)} clock gates, {len(macros)} macro outputs and {len(resets)} domain resets")

    # patterns: every flop, macro output and data input drawn anew; the density of ones changes from pattern
    # to pattern, so that enables of many terms open as well as close
    generator = random.Random(args.seed)
    densities = [0.5, 0.25, 0.75, 0.5][: args.patterns] + [0.5] * max(0, args.patterns - 4)
    loads = []
    macro_data = []
    inputs = []
    for density in densities:
        loads.append([int(generator.random() < density) for _ in flops])
        macro_data.append([[generator.getrandbits(1) for _ in range(width)] for _, _, width in macros])
        inputs.append([generator.getrandbits(1) for _ in range(INPUT_BITS)])
    longest = max(len(chain["flops"]) for chain in chains)

    def common(out, path):
        out.write(f"  localparam int PATTERNS = {args.patterns};\n  localparam int LONGEST = {longest};\n")
        out.write(f"  localparam int GATES = {len(gates)};\n  localparam int RESETS = {len(resets)};\n")
        out.write(f"  localparam int OFF_CHAIN = {len(off_chain)};\n\n  int unflopped = 0;\n  int misplaced = 0;\n\n")
        out.write(f"  function automatic logic [{INPUT_BITS - 1}:0] inputs(int pattern);\n    case (pattern)\n")
        for pattern, bits in enumerate(inputs):
            out.write(f"      {pattern}: return {literal(bits)};\n")
        out.write("      default: return '0;\n    endcase\n  endfunction\n\n")
        out.write("  task automatic force_macros(int pattern);\n    case (pattern)\n")
        for pattern, data in enumerate(macro_data):
            out.write(f"      {pattern}: begin\n")
            for (name, port, _), bits in zip(macros, data):
                out.write(f"        force {path(name, port)} = {literal(bits)};\n")
            out.write("      end\n")
        out.write("    endcase\n  endtask\n\n  task automatic release_macros;\n")
        for name, port, _ in macros:
            out.write(f"    release {path(name, port)};\n")
        out.write("  endtask\n\n")
        out.write(f"  function automatic logic [GATES-1:0] gates;\n")
        for number, name in enumerate(gates):
            out.write(f"    gates[{number}] = {path(name, 'int_fwire_int_GATE')};\n")
        out.write("  endfunction\n\n  function automatic logic [RESETS-1:0] resets;\n")
        for number, name in enumerate(resets):
            out.write(f"    resets[{number}] = {path(name, 'X')};\n")
        out.write("  endfunction\n\n")

    # netlist bench: the shift streams, bit c shifted in cycle c, so that flop p of a chain ends up with the bit
    # of cycle longest - 1 - p
    with open(args.netlist_probe, "w") as out:
        out.write("module scan_capture_probe;\n\n  localparam bit SHIFT = 1'b1;\n")
        common(out, netlist_path)
        out.write(f"  localparam bit [LONGEST-1:0] STREAMS [PATTERNS * {CHAINS}] = '{{\n")
        streams = []
        for load in loads:
            for number, chain in enumerate(chains):
                bits = [0] * longest
                for flop, bit in zip(flops, load):
                    if flop["chain"] == number:
                        bits[longest - 1 - flop["position"]] = bit
                streams.append(f"    {literal(bits)}")
        out.write(",\n".join(streams) + "\n  };\n\n")
        out.write(f"  function automatic bit [{CHAINS - 1}:0] load_bits(int pattern, int cycle);\n")
        out.write(f"    for (int chain = 0; chain < {CHAINS}; chain++) begin\n")
        out.write(f"      load_bits[chain] = pattern < PATTERNS ? STREAMS[pattern * {CHAINS} + chain][cycle] : 1'b0;\n")
        out.write("    end\n  endfunction\n\n  task automatic load(int pattern);\n  endtask\n\n")
        out.write("  task automatic unload(int pattern, int file);\n  endtask\n\n")
        # the loaded flops read in place, in chain order
        out.write("  task automatic loaded(int pattern, int file);\n")
        for number, chain in enumerate(chains):
            out.write(f"    begin\n      logic [{len(chain['flops']) - 1}:0] bits;\n")
            for position, name in enumerate(chain["flops"]):
                out.write(f"      bits[{position}] = {netlist_path(name, 'Q')};\n")
            out.write(f"      $fdisplay(file, \"loaded %0d {number} %b\", pattern, bits);\n    end\n")
        out.write("  endtask\n\n")
        out.write("  function automatic logic [OFF_CHAIN-1:0] off_chain;\n")
        for number, name in enumerate(off_chain):
            out.write(f"    off_chain[{number}] = {netlist_path(name, 'Q')};\n")
        out.write("  endfunction\n\nendmodule\n")

    # RTL bench: each variable written whole, with the chain's bits at their names' indices and noise between
    with open(args.rtl_probe, "w") as out:
        out.write("module scan_capture_probe;\n\n  localparam bit SHIFT = 1'b0;\n")
        common(out, rtl_path)
        out.write(f"  localparam int VARIABLES = {len(names)};\n\n")
        out.write(f"  function automatic logic [{WIDEST - 1}:0] noise;\n")
        out.write(f"    for (int word = 0; word < {WIDEST // 32}; word++) begin\n      noise[32 * word +: 32] = $urandom;\n")
        out.write("    end\n  endfunction\n\n")
        out.write(f"  `define SCAN_CAPTURE_PUT(path, count, bits, known) begin \\\n"
                  f"    logic [$bits(path)-1:0] value; \\\n    logic [$bits(path)-1:0] mask; \\\n"
                  f"    logic [$bits(path)-1:0] fill; \\\n"
                  f"    value = {WIDEST}'(bits) >> $low(path); \\\n    mask = {WIDEST}'(known) >> $low(path); \\\n"
                  f"    if ($countones(mask) != count) misplaced++; \\\n"
                  f"    unflopped += $bits(path) - $countones(mask); \\\n"
                  f"    fill = noise(); \\\n    value = (value & mask) | (fill & ~mask); \\\n"
                  f"    {{>>{{path}}}} = value; \\\n  end\n\n")
        out.write("  task automatic load(int pattern);\n    unflopped = 0;\n    misplaced = 0;\n    case (pattern)\n")
        for pattern, load in enumerate(loads):
            out.write(f"      {pattern}: begin\n")
            bits = {name: [0] * (max(indexes) + 1) for name, indexes in variables.items()}
            known = {name: [0] * (max(indexes) + 1) for name, indexes in variables.items()}
            for flop, bit in zip(flops, load):
                bits[flop["variable"]][flop["index"]] = bit ^ flop["inverted"]
                known[flop["variable"]][flop["index"]] = 1
            for name in names:
                out.write(f"        `SCAN_CAPTURE_PUT({rtl_path(name)}, {len(variables[name])}, "
                          f"{literal(bits[name])}, {literal(known[name])})\n")
            out.write("      end\n")
        out.write("    endcase\n")
        # the shift leaves every reset synchronizer stage at 1, because rst_n is high and the sources follow it
        for name in off_chain:
            out.write(f"    {rtl_path(name.split('$')[0])} = 1'b1;\n")
        out.write("  endtask\n\n  task automatic unload(int pattern, int file);\n")
        out.write("    record(\"state\", pattern, file);\n  endtask\n\n")
        out.write("  task automatic loaded(int pattern, int file);\n    record(\"before\", pattern, file);\n  endtask\n\n")
        out.write("  task automatic record(string kind, int pattern, int file);\n")
        for number, name in enumerate(names):
            out.write(f"    begin\n      logic [$bits({rtl_path(name)})-1:0] value;\n"
                      f"      value = {{>>{{{rtl_path(name)}}}}};\n"
                      f"      $fdisplay(file, \"%s %0d {number} %0d %b\", kind, pattern, $low({rtl_path(name)}), value);\n    end\n")
        out.write("  endtask\n\n  function automatic logic [OFF_CHAIN-1:0] off_chain;\n")
        for number, name in enumerate(off_chain):
            out.write(f"    off_chain[{number}] = {rtl_path(name.split('$')[0])};\n")
        out.write("  endfunction\n\n  function automatic bit [3:0] load_bits(int pattern, int cycle);\n"
                  "    return '0;\n  endfunction\n\nendmodule\n")

    with open(args.map, "w") as out:
        json.dump({"chains": [{"flops": chain["flops"], "latches": chain["latches"]} for chain in chains],
                   "flops": flops, "variables": names, "gates": gates, "resets": resets, "off_chain": off_chain,
                   "spares": spares, "macros": [f"{name}.{port}" for name, port, _ in macros],
                   "patterns": args.patterns, "densities": densities, "seed": args.seed, "loads": loads}, out)
    print(f"scan capture: {len(flops)} chain flops in {len(names)} variables, {len(gates)} gates, "
          f"{len(macros)} macro outputs, {len(off_chain)} flops off the chains, {args.patterns} patterns of seed {args.seed}")


def read_result(path):
    records = collections.defaultdict(dict)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[0] in ("state", "before"):
            records[words[0]][(int(words[1]), int(words[2]))] = (int(words[3]), words[4])
        elif words[0] in ("unload", "loaded", "gates", "resets", "off_before", "off_after", "outputs"):
            records[words[0]][tuple(int(word) for word in words[1:-1])] = words[-1]
        elif words[0] == "unflopped":
            records["unflopped"][int(words[1])] = (int(words[2]), int(words[3]))
    return records


def bank(gate):
    return re.sub(r"\[\d+\]", "", gate.rsplit(".", 1)[0])


def compare(args):
    table = json.load(open(args.map))
    netlist = read_result(args.netlist_result)
    rtl = read_result(args.rtl_result)
    flops, gates, off_chain = table["flops"], table["gates"], table["off_chain"]
    variable = {name: number for number, name in enumerate(table["variables"])}
    chains = table["chains"]
    errors = 0
    shown = 0
    total_open = 0
    total_closed = 0
    missing_records = []
    seen_as = collections.defaultdict(set)

    def report(message):
        nonlocal errors, shown
        errors += 1
        if shown < args.show:
            print(f"scan capture: {message}")
            shown += 1

    for pattern in range(table["patterns"]):
        if (pattern,) not in netlist["gates"] or (pattern,) not in rtl["gates"]:
            missing_records.append(pattern)
            continue
        unflopped, misplaced = rtl["unflopped"].get(pattern, (None, None))
        if misplaced != 0:
            report(f"pattern {pattern}: {misplaced} RTL variables do not hold the indices of their flops")

        # the gates as each bench's latches hold them before the capture edge
        seen, expected = netlist["gates"][(pattern,)], rtl["gates"][(pattern,)]
        for number, gate in enumerate(gates):
            value, reference = seen[len(gates) - 1 - number], expected[len(gates) - 1 - number]
            if value != reference:
                report(f"pattern {pattern}: gate {gate} is {value} in the netlist and {reference} in the RTL")
        for number, gate in enumerate(gates):
            seen_as[gate].add(expected[len(gates) - 1 - number])
        opened = expected.count("1")
        closed = expected.count("0")
        total_open += opened
        total_closed += closed
        open_banks = {bank(gate) for number, gate in enumerate(gates) if expected[len(gates) - 1 - number] == "1"}
        closed_banks = {bank(gate) for number, gate in enumerate(gates) if expected[len(gates) - 1 - number] == "0"}

        def rtl_bit(kind, flop):
            low, bits = rtl[kind].get((pattern, variable[flop["variable"]]), (0, ""))
            offset = flop["index"] - low
            value = bits[len(bits) - 1 - offset] if 0 <= offset < len(bits) else "?"
            return {"0": "1", "1": "0"}.get(value, value) if flop["inverted"] else value

        # the load in place in both benches, then every chain flop's unload against the RTL's next state
        differ = 0
        wrong = collections.Counter()
        for number, flop in enumerate(flops):
            load = str(table["loads"][pattern][number])
            in_place = netlist["loaded"].get((pattern, flop["chain"]), "")
            in_place = in_place[len(in_place) - 1 - flop["position"]] if in_place else "?"
            for bench, value in (("netlist", in_place), ("RTL", rtl_bit("before", flop))):
                if value != load:
                    wrong[bench] += 1
                    report(f"pattern {pattern}: {flop['name']} (chain {flop['chain']} flop {flop['position']}) "
                           f"is loaded {value} in the {bench}, the pattern has {load}")
            length = len(chains[flop["chain"]]["flops"])
            stream = netlist["unload"].get((pattern, flop["chain"]))
            # the stream ends with cycle 0, which shows the last flop of the chain
            value = stream[len(stream) - length + flop["position"]] if stream else "?"
            reference = rtl_bit("state", flop)
            if value != reference or value not in "01":
                differ += 1
                report(f"pattern {pattern}: {flop['name']} (chain {flop['chain']} flop {flop['position']}, "
                       f"loaded {load}) unloads {value}, RTL {reference}")

        for kind in ("off_before", "off_after", "resets", "outputs"):
            value, reference = netlist[kind].get((pattern,)), rtl[kind].get((pattern,))
            if value != reference or value is None or "x" in value or "z" in value:
                report(f"pattern {pattern}: {kind.replace('_', ' ')} {value} in the netlist, {reference} in the RTL")
        if "0" in (rtl["resets"].get((pattern,)) or "") or "0" in (netlist["resets"].get((pattern,)) or ""):
            report(f"pattern {pattern}: a domain reset is asserted in capture")
        print(f"scan capture: pattern {pattern} (density {table['densities'][pattern]}): {len(flops)} chain flops "
              f"and {len(off_chain)} flops off the chains compared, {differ} differ, {wrong['netlist']} loaded wrong in the "
              f"netlist and {wrong['RTL']} in the RTL; gates {opened} open and "
              f"{closed} closed, in {len(open_banks)} and {len(closed_banks)} banks; {unflopped} RTL bits without a flop")

    if missing_records:
        fail(f"no records of pattern {missing_records[0]} from a simulation; see its log")
    if total_open < args.least or total_closed < args.least:
        report(f"the captures opened {total_open} and closed {total_closed} gates, fewer than {args.least} of a kind")
    latches = sum(len(chain["latches"]) for chain in chains)
    if errors:
        fail(f"{errors} errors in {table['patterns']} captures")
    both = sum(1 for values in seen_as.values() if values == {"0", "1"})

    # RTL register bits that no flop holds: written with noise and compared nowhere
    held = collections.defaultdict(set)
    for flop in flops:
        held[flop["variable"]].add(flop["index"])
    unheld = []
    for (pattern, number), (low, bits) in sorted(rtl["before"].items()):
        if pattern == 0:
            name = table["variables"][number]
            unheld.extend(f"{name}[{index}]" for index in range(low, low + len(bits)) if index not in held[name])
    for name in unheld:
        print(f"scan capture: RTL bit {name} has no flop, so it is written with noise and not compared")
    print(f"scan capture: PASS, {table['patterns']} captures of seed {table['seed']}, each comparing "
          f"{len(flops) + len(off_chain):,} flops ({len(flops):,} unloaded, {len(off_chain)} reset synchronizer stages "
          f"read in place) with the RTL; gates {total_open} open and {total_closed} closed in all, {both} of "
          f"{len(gates)} gates both open and closed; left out: {latches} lockup latches, {table['spares']} spare flops "
          f"and {len(unheld)} RTL bits without a flop")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
making = commands.add_parser("prepare")
making.add_argument("netlist")
making.add_argument("chains")
making.add_argument("--seed", type=int, default=1)
making.add_argument("--patterns", type=int, default=4)
making.add_argument("--netlist-probe", required=True)
making.add_argument("--rtl-probe", required=True)
making.add_argument("--map", required=True)
checking = commands.add_parser("compare")
checking.add_argument("map")
checking.add_argument("netlist_result")
checking.add_argument("rtl_result")
checking.add_argument("--least", type=int, default=100, help="fewest gates open, and closed, over all captures")
checking.add_argument("--show", type=int, default=20)
args = parser.parse_args()
prepare(args) if args.command == "prepare" else compare(args)
