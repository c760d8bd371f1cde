#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
CHAINS = 16


def plain(name):
    return name.replace("\\", "")


def read_netlist(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins, match.start(3), match.end(3))
    return cells


def is_scan_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


def is_plain_flop(master, pins):
    if re.match(r"(SDF|ICG)", master):
        return False
    return re.match(r"(DFF|DHL|DLL)", master) is not None or "CLK" in pins


# the kit has no scan flop with an asynchronous clear, so the reset synchronizers stay plain
def is_synchronizer(name, master):
    return re.match(r"u_(ring_)?reset_sync\.", name) is not None and master.startswith("DFFASR")


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def trace(cells):
    loads = {}
    for name, (master, pins, _, _) in cells.items():
        if is_scan_flop(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(name)
        elif is_buffer(master) and "A" in pins:
            loads.setdefault(pins["A"], []).append(name)

    chains = {}
    problems = []
    for chain in range(CHAINS):
        flops = []
        inverters = 0
        net = f"scan_in[{chain}]"
        end = None
        while end is None:
            # the next scan input or scan output behind this net
            found = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, inverted = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current.startswith("scan_out["):
                    found.append(("port", current, inverted))
                for load in loads.get(current, []):
                    master, pins, _, _ = cells[load]
                    if is_scan_flop(master):
                        found.append(("flop", load, inverted))
                    elif "Y" in pins:
                        pending.append((pins["Y"], inverted + master.startswith(("INV", "CKINV"))))
            if len(found) != 1:
                what = ", ".join(name for _, name, _ in found) or "nothing"
                problems.append(f"chain {chain}: after {len(flops)} flops the scan path reaches {what}")
                break
            kind, name, inverted = found[0]
            inverters += inverted
            if kind == "port":
                end = name
                break
            if name in flops:
                problems.append(f"chain {chain}: {name} is reached twice")
                break
            flops.append(name)
            net = cells[name][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN connection")
                break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}")
        chains[chain] = (flops, inverters)
    return chains, problems


def read_chain_file(path):
    chains = {}
    chain = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chain = int(fields[1])
            chains[chain] = []
        else:
            chains[chain].append(plain(fields[0]))
    return chains


def bypass(text, cells, chain_flops, fault):
    # the flop after POSITION takes the scan input of the flop at POSITION, which drops out
    chain, position = (int(field) for field in fault.split(":"))
    flops = chain_flops[chain]
    if not 1 <= position < len(flops):
        sys.exit(f"chains: chain {chain} has no flop after position {position}")
    source = cells[flops[position - 1]][1]["SI"]
    _, _, start, end = cells[flops[position]]
    body = re.sub(r"\.SI\(\s*(\\\S+|[^()\s]+)\s*\)", lambda _: f".SI({escape(source)})", text[start:end])
    print(f"chains: fault put in: chain {chain} bypasses flop {position} ({flops[position - 1]})")
    return text[:start] + body + text[end:]


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def command_trace(arguments):
    text = open(arguments.netlist).read()
    cells = read_netlist(text)
    chains, problems = trace(cells)

    if arguments.fault:
        text = bypass(text, cells, {chain: flops for chain, (flops, _) in chains.items()}, arguments.fault)
        cells = read_netlist(text)
        chains, problems = trace(cells)
    with open(arguments.write, "w") as written:
        written.write(text)

    # the order of every chain against the stitch record
    recorded = read_chain_file(arguments.chain_file)
    for chain, (flops, _) in chains.items():
        expected = recorded.get(chain)
        if expected is None:
            problems.append(f"chain {chain}: not in {arguments.chain_file}")
            continue
        if flops == expected:
            continue
        for index, (found, wanted) in enumerate(zip(flops, expected)):
            if found != wanted:
                problems.append(f"chain {chain}: position {index + 1} holds {found}, the record has {wanted}")
                break
        else:
            problems.append(f"chain {chain}: {len(flops)} flops, the record has {len(expected)}")

    scan_flops = sum(1 for master, *_ in cells.values() if is_scan_flop(master))
    chained = sum(len(flops) for flops, _ in chains.values())
    if chained != scan_flops:
        problems.append(f"{scan_flops - chained} scan flops are on no chain")

    # flops without scan: the spares apart, any other one a fault
    spare_flops = 0
    for name, (master, pins, _, _) in sorted(cells.items()):
        if not is_plain_flop(master, pins) or is_synchronizer(name, master):
            continue
        if arguments.spare_prefix and name.startswith(arguments.spare_prefix):
            spare_flops += 1
        else:
            problems.append(f"{name} ({master}) is a flop without scan")

    with open(arguments.lengths, "w") as written:
        for chain, (flops, inverters) in sorted(chains.items()):
            length = len(recorded.get(chain, flops))
            written.write(f"{chain} {length} {(length + inverters) % 2}\n")
    for chain, (flops, inverters) in sorted(chains.items()):
        print(f"chain {chain:2}: {len(flops)} flops traced, {inverters} inverters on the path")
    print(f"spare flops: {spare_flops}, outside the chains")
    for problem in problems:
        print("chains: " + problem)
    return 1 if problems else 0


def command_check(arguments):
    expected = {}
    for line in open(arguments.lengths):
        chain, length, inverted = (int(field) for field in line.split())
        expected[chain] = (length, inverted)

    inputs = {chain: [] for chain in range(CHAINS)}
    outputs = {chain: [] for chain in range(CHAINS)}
    for line in open(arguments.log):
        fields = line.split()
        if len(fields) != 4 or fields[0] != "SHIFT":
            continue
        for chain in range(CHAINS):
            inputs[chain].append(fields[2][CHAINS - 1 - chain])
            outputs[chain].append(fields[3][CHAINS - 1 - chain])
    cycles = len(inputs[0])
    if cycles == 0:
        print("chains: the simulation printed no shift cycles")
        return 1

    failed = 0
    for chain in range(CHAINS):
        length, inverted = expected[chain]
        shifted_in = inputs[chain]
        shifted_out = outputs[chain]

        # the delay and polarity at which the output repeats the input to the end of the run
        measured = None
        for delay in range(1, cycles - 32):
            for polarity in "01":
                flip = {"0": polarity, "1": "1" if polarity == "0" else "0"}
                if all(shifted_out[cycle] == flip.get(shifted_in[cycle - delay])
                       for cycle in range(delay, cycles)):
                    measured = (delay, int(polarity))
                    break
            if measured:
                break

        if measured == (length, inverted):
            verdict = "pass"
        else:
            verdict = "FAIL"
            failed += 1
        found = "no delay" if measured is None else f"{measured[0]} cycles{', inverted' if measured[1] else ''}"
        print(f"{verdict} chain {chain:2}: length {length}{', inverting' if inverted else ''}; shifted out after {found}")
    print(f"{CHAINS - failed} of {CHAINS} chains shift intact, {cycles} cycles simulated")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("chain_file")
    tracing.add_argument("--write", required=True, help="netlist copy to simulate")
    tracing.add_argument("--lengths", required=True)
    tracing.add_argument("--fault", help="CHAIN:POSITION, a flop to bypass in the copy")
    tracing.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    checking = commands.add_parser("check")
    checking.add_argument("log")
    checking.add_argument("lengths")
    arguments = parser.parse_args()
    sys.exit(command_trace(arguments) if arguments.command == "trace" else command_check(arguments))


if __name__ == "__main__":
    main()
