import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 400
CHAINS_PER_LEVEL = {"abaya_xch": 24, "xch_link": 28}
PARTITIONS = ["u_link_xp", "u_link_xn", "u_link_yp", "u_link_yn"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return re.match(r"(DLL|DHL)", master) is not None


# NETLIST
# Cell instances of each module, as name -> master. Connection lines start with a dot and
# never match.
def read_netlist(path):
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            current = line.split()[1].rstrip("(;")
            modules[current] = {}
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS and current is not None:
            modules[current][plain(match.group(2))] = match.group(1)
    return modules


# CHAIN LIST
def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"flops": [], "latches": [], "listed_length": int(fields[5]),
                               "listed_output": fields[7]}
        elif fields[0] == "flop":
            chains[current]["flops"].append(plain(fields[1]))
        elif fields[0] == "latch":
            chains[current]["latches"].append(plain(fields[1]))
    return chains


def read_instance_types(path):
    types = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2:
                types[fields[0]] = fields[1]
    return types


# Flops that the specification keeps off the chains: synchronizer first stages, reset
# synchronizers and rate mux flops.
def exclusion_reason(name, types):
    if "." not in name:
        return None
    path, register = name.rsplit(".", 1)
    kind = types.get(path)
    if kind == "xch_sync" and register.startswith("sync_stage1"):
        return "synchronizer first stage"
    if kind == "xch_rst_sync":
        return "reset synchronizer"
    if kind == "xch_clk_gfmux":
        return "rate mux"
    return None


def check_structure(level, cells, chains, types, problems):
    flops = {name for name, master in cells.items() if is_flop(master)}
    scan_flops = {name for name, master in cells.items() if is_scan_flop(master)}
    latches = {name for name, master in cells.items() if is_latch(master)}
    chained = set()
    listed_latches = set()

    for chain, entry in sorted(chains.items()):
        if entry["listed_length"] != len(entry["flops"]):
            problems.append(f"{level} chain {chain}: the chain list gives {entry['listed_length']} flops "
                            f"and names {len(entry['flops'])}")
        if len(entry["flops"]) > CHAIN_LIMIT:
            problems.append(f"{level} chain {chain}: {len(entry['flops'])} flops, over the limit of {CHAIN_LIMIT}")
        if entry["listed_output"] != ("inverted" if len(entry["flops"]) % 2 else "true"):
            problems.append(f"{level} chain {chain}: the chain list gives the output {entry['listed_output']} "
                            f"for {len(entry['flops'])} inverting flops")
        for name in entry["flops"]:
            if name not in cells:
                problems.append(f"{level} chain {chain}: flop {name} is not in the netlist")
            elif not is_scan_flop(cells[name]):
                problems.append(f"{level} chain {chain}: {name} is a {cells[name]}, not a scan flop")
            if name in chained:
                problems.append(f"{level} chain {chain}: flop {name} is listed twice")
            chained.add(name)
        for name in entry["latches"]:
            if name not in latches:
                problems.append(f"{level} chain {chain}: lockup latch {name} is not in the netlist")
            listed_latches.add(name)
    if len(chains) != CHAINS_PER_LEVEL[level]:
        problems.append(f"{level}: the chain list has {len(chains)} chains, not {CHAINS_PER_LEVEL[level]}")

    for name in sorted(scan_flops - chained):
        problems.append(f"{level}: scan flop {name} is on no chain of the list")

    off_chain = {}
    for name in sorted(flops - chained):
        reason = exclusion_reason(name, types)
        if reason is None:
            problems.append(f"{level}: flop {name} ({cells[name]}) is on no chain and is not one that "
                            f"the specification keeps off")
            reason = "not allowed"
        off_chain[reason] = off_chain.get(reason, 0) + 1

    for name in sorted(latches - listed_latches):
        problems.append(f"{level}: latch {name} is not a lockup latch of the chain list")

    return {"flops": len(flops), "chained": len(chained), "off_chain": off_chain,
            "lockup_latches": len(listed_latches)}


# PATTERNS
# Each scan bit gets random data for the first segment, then zeros with a single one (the
# walking bit) at a position that differs from bit to bit.
def make_patterns(width, seed):
    generator = random.Random(seed)
    random_cycles = CHAIN_LIMIT + 100
    flush = CHAIN_LIMIT + 8
    cycles = random_cycles + flush + width + flush
    columns = []
    walk_at = []
    for bit in range(width):
        column = [generator.getrandbits(1) for _ in range(random_cycles)]
        column += [0] * (cycles - random_cycles)
        position = random_cycles + flush + bit
        column[position] = 1
        columns.append(column)
        walk_at.append(position)
    return columns, walk_at, random_cycles, cycles


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    modules = read_netlist(args.netlist)
    if args.link_netlist:
        modules.update(read_netlist(args.link_netlist))
    if args.level not in modules:
        sys.exit(f"run_scan_shift: FAIL: the netlist {args.netlist} has no module {args.level}")
    chains = read_chains(args.chains)
    types = read_instance_types(args.instances)
    if not types:
        problems.append(f"{args.level}: no instance list at {args.instances}, so flops off the chains "
                        f"cannot be classified")
    summary = {args.level: check_structure(args.level, modules[args.level], chains, types, problems)}

    # Scan bit -> the chain behind it and the hierarchical path of its flops
    bits = []
    for chain in range(CHAINS_PER_LEVEL[args.level]):
        bits.append({"level": args.level, "chain": chain, "scope": "dut", **chains.get(chain, {"flops": []})})
    if args.level == "abaya_xch":
        if "xch_link" not in modules:
            sys.exit(f"run_scan_shift: FAIL: no xch_link module in {args.link_netlist}")
        link_chains = read_chains(args.link_chains)
        link_types = read_instance_types(args.link_instances)
        if not link_types:
            problems.append(f"xch_link: no instance list at {args.link_instances}")
        summary["xch_link"] = check_structure("xch_link", modules["xch_link"], link_chains, link_types, problems)
        cells = modules[args.level]
        for partition in PARTITIONS:
            if cells.get(partition) != "xch_link":
                problems.append(f"abaya_xch: no partition instance {partition}")
            for chain in range(CHAINS_PER_LEVEL["xch_link"]):
                bits.append({"level": f"xch_link {partition}", "chain": chain, "scope": f"dut.{partition}",
                             **link_chains.get(chain, {"flops": []})})

    width = len(bits)
    columns, walk_at, random_cycles, cycles = make_patterns(width, args.seed)

    with open(out / "patterns.mem", "w") as patterns:
        for cycle in range(cycles):
            patterns.write("".join(str(columns[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Flop values are read after the last edge of the random segment, when every chain is full.
    probes = []
    with open(out / "scan_shift_probes.svh", "w") as svh:
        for bit, entry in enumerate(bits):
            cells = modules["xch_link"] if entry["scope"] != "dut" else modules[args.level]
            for position, name in enumerate(entry.get("flops", []), start=1):
                if name not in cells or position > CHAIN_LIMIT:
                    continue
                svh.write(f'    $fdisplay(snapshot_file, "%b", scan_shift_tb.{entry["scope"]}.'
                          f'{verilog_name(name)}.QN);\n')
                probes.append([bit, position])

    plan = {"level": args.level, "width": width, "cycles": cycles, "snapshot": random_cycles - 1,
            "walk_at": walk_at, "bits": [{k: v for k, v in entry.items() if k != "latches"} for entry in bits],
            "probes": probes, "problems": problems, "summary": summary, "seed": args.seed}
    (out / "plan.json").write_text(json.dumps(plan))
    (out / "scan_shift_config.svh").write_text(
        f"localparam int WIDTH = {width};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int SNAPSHOT = {random_cycles - 1};\n")

    for level, figures in summary.items():
        off = ", ".join(f"{count} {reason}" for reason, count in sorted(figures["off_chain"].items()))
        print(f"{level}: {figures['flops']} flops, {figures['chained']} on chains, "
              f"{figures['flops'] - figures['chained']} on no chain ({off or 'none'}), "
              f"{figures['lockup_latches']} lockup latches")


# CHECK
# A chain of n flops returns the bit shifted in before edge t after edge t+n-1, inverted when
# n is odd, because every SDFH passes QN to the next scan input.
def measure_length(sent, seen, cycles):
    for length in range(1, CHAIN_LIMIT + 1):
        for inversion in (0, 1):
            if all(seen[t] == str(sent[t - length + 1] ^ inversion) for t in range(length - 1, cycles)):
                return length, inversion
    return None, None


def first_mismatch(sent, seen, length, inversion, cycles):
    for t in range(length - 1, cycles):
        expected = str(sent[t - length + 1] ^ inversion)
        if seen[t] != expected:
            return t, expected, seen[t]
    return None


def check(args):
    out = Path(args.out)
    plan = json.loads((out / "plan.json").read_text())
    width, cycles = plan["width"], plan["cycles"]
    columns, walk_at, random_cycles, _ = make_patterns(width, plan["seed"])
    failures = list(plan["problems"])

    rows = [line.strip() for line in (out / "outputs.txt").read_text().splitlines() if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        failures.append(f"the bench recorded {len(rows)} cycles of scan_out, not {cycles} of {width} bits")
        rows = []

    snapshot = [line.strip() for line in (out / "snapshot.txt").read_text().splitlines() if line.strip()]
    if len(snapshot) != len(plan["probes"]):
        failures.append(f"the bench read {len(snapshot)} flops, not {len(plan['probes'])}")
        snapshot = []

    results = []
    total_flops = 0
    for bit, entry in enumerate(plan["bits"]):
        name = f"{entry['level']} chain {entry['chain']} (scan bit {bit})"
        listed = len(entry.get("flops", []))
        total_flops += listed
        if not rows:
            continue
        seen = [row[width - 1 - bit] for row in rows]
        sent = columns[bit]
        length, inversion = measure_length(sent, seen, cycles)

        # Walking bit: one pulse against a steady background once the random data has left.
        start = random_cycles + CHAIN_LIMIT
        background = seen[start]
        pulses = [t for t in range(start, cycles) if seen[t] != background]
        walk_length = None
        if background in "01" and len(pulses) == 1 and seen[pulses[0]] in "01" and pulses[0] >= walk_at[bit]:
            walk_length = pulses[0] - walk_at[bit] + 1

        if length is None:
            where = first_mismatch(sent, seen, max(listed, 1), int(entry.get("listed_output") == "inverted"), cycles)
            detail = f", first difference at cycle {where[0]}: {where[2]} for {where[1]}" if where else ""
            failures.append(f"{name}: scan_out follows scan_in at no length up to {CHAIN_LIMIT} "
                            f"(the chain list gives {listed}{detail})")
        elif length != listed:
            failures.append(f"{name}: shifting gives length {length}, the chain list {listed}")
        elif inversion != (entry.get("listed_output") == "inverted"):
            failures.append(f"{name}: the output is {'inverted' if inversion else 'true'}, "
                            f"the chain list gives {entry.get('listed_output')}")
        if walk_length != listed:
            failures.append(f"{name}: the walking bit gives length {walk_length or 'none'} "
                            f"({len(pulses)} pulses), the chain list {listed}")
        results.append((name, length, inversion, walk_length, listed))

    # Each flop holds the bit that its position predicts, inverted once per flop before it.
    snapshot_cycle = plan["snapshot"]
    misplaced = {}
    for (bit, position), value in zip(plan["probes"], snapshot):
        expected = str(columns[bit][snapshot_cycle - position + 1] ^ (position % 2))
        if value != expected:
            misplaced.setdefault(bit, []).append((position, value, expected))
    for bit, entries in sorted(misplaced.items()):
        entry = plan["bits"][bit]
        position, value, expected = entries[0]
        failures.append(f"{entry['level']} chain {entry['chain']} (scan bit {bit}): {len(entries)} flops hold "
                        f"the wrong bit, first {entry['flops'][position - 1]} at position {position} "
                        f"({value} for {expected})")

    with open(out / "chains.txt", "w") as report:
        report.write("chain                                       shifted  inverted  walking  listed\n")
        for name, length, inversion, walk_length, listed in results:
            report.write(f"{name:<44}{str(length):>7}  {('-' if inversion is None else 'yes' if inversion else 'no'):>8}"
                         f"  {str(walk_length):>7}  {listed:>6}\n")
        for level, figures in plan["summary"].items():
            off = ", ".join(f"{count} {reason}" for reason, count in sorted(figures["off_chain"].items()))
            report.write(f"\n{level}: {figures['flops']} flops, {figures['chained']} on chains, "
                         f"{figures['flops'] - figures['chained']} on no chain ({off or 'none'}), "
                         f"{figures['lockup_latches']} lockup latches")
        report.write("\n")

    lengths = sorted({listed for *_, listed in results})
    print(f"{len(results)} chains checked, lengths {lengths[0] if lengths else '-'} to "
          f"{lengths[-1] if lengths else '-'}, {len(plan['probes'])} flops read back, see {out / 'chains.txt'}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures or not results:
        print(f"SCAN SHIFT FAIL {plan['level']}: {len(failures)} errors in {len(plan['bits'])} chains")
        return 1
    print(f"SCAN SHIFT PASS {plan['level']}: {len(results)} chains, {total_flops} flops")
    return 0


# FAILURE CASE
# The edit swaps the scan inputs of two flops of one chain, named by their positions in the
# chain list so that it applies to any build. The flops between them then shift in a closed
# loop, and the chain is shorter by the distance between the two.
def edit(args):
    chains = read_chains(args.chains)
    netlist = Path(args.netlist).read_text()
    lines = [line.split() for line in Path(args.edit).read_text().splitlines() if line.strip()]
    if len(lines) != 1 or lines[0][0] != "swap-scan-inputs" or len(lines[0]) != 4:
        sys.exit(f"run_scan_shift: FAIL: {args.edit} must hold one line 'swap-scan-inputs CHAIN FIRST SECOND'")
    chain, first, second = (int(field) for field in lines[0][1:])
    flops = chains.get(chain, {"flops": []})["flops"]
    if not 1 < first < second <= len(flops):
        sys.exit(f"run_scan_shift: FAIL: chain {chain} has no positions {first} and {second}")

    names = [flops[first - 1], flops[second - 1]]
    nets = []
    spans = []
    for name in names:
        found = re.search(r"\s" + re.escape(verilog_name(name).strip()) + r"\s*\(", netlist)
        start = found.start() if found else 0
        end = netlist.find(");", start)
        match = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", netlist[start:end])
        if found is None or match is None:
            sys.exit(f"run_scan_shift: FAIL: no scan input of {name} in {args.netlist}")
        nets.append(match.group(1))
        spans.append((start + match.start(1), start + match.end(1)))
    for (begin, finish), net in sorted(zip(spans, reversed(nets)), reverse=True):
        netlist = netlist[:begin] + net + netlist[finish:]
    Path(args.output).write_text(netlist)
    print(f"swapped the scan inputs of {names[0]} and {names[1]} (chain {chain}, positions {first} and {second})")

    tag = f"{args.level} chain {chain} (scan bit {chain})"
    Path(args.expect).write_text(f"{tag}\n{tag}: shifting gives length {len(flops) - (second - first)}, "
                                 f"the chain list {len(flops)}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--link-netlist")
    command.add_argument("--chains", required=True)
    command.add_argument("--link-chains")
    command.add_argument("--instances")
    command.add_argument("--link-instances")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)
    command = commands.add_parser("check")
    command.add_argument("--out", required=True)
    command = commands.add_parser("edit")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--edit", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--expect", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    elif args.command == "check":
        sys.exit(check(args))
    else:
        edit(args)


if __name__ == "__main__":
    main()
