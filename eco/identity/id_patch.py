#!/usr/bin/env python3
"""Plan the identity change on release 2.1's routed netlist.

The changed bits come from the ID constant of the two RTL copies. Each is a bit of the ring
station's output data register, which loads ID on a taken read of 0x000. The decode of that read
is searched among the nets that feed the register's D inputs, by its function on the ring ports.
"""
import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ID_READ = re.compile(r"12'h000:\s*read_data\s*=\s*32'h([0-9a-fA-F_]+)\s*;")
REGISTER = "u_control.out_data_q[{bit}]"
VECTORS = 4096


def plain(name):
    return name.replace("\\", "").strip()


def read_id(path):
    found = ID_READ.findall(open(path).read())
    if len(found) != 1:
        sys.exit(f"id_patch: {path} has {len(found)} reads of ID at 0x000, expected one")
    return int(found[0].replace("_", ""), 16)


def read_functions(paths):
    """Output pin functions of every combinational cell, and the set of sequential masters."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch)\s*\(", body):
                sequential.add(name)
                continue
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    return functions, sequential


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--old-rtl", required=True)
    parser.add_argument("--new-rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    old_id = read_id(arguments.old_rtl)
    new_id = read_id(arguments.new_rtl)
    changed = [bit for bit in range(32) if (old_id ^ new_id) >> bit & 1]
    if not changed:
        sys.exit("id_patch: the two RTL copies give the same ID, nothing to change")

    functions, sequential = read_functions(arguments.libs)
    cells = read_netlist(arguments.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs or (master in sequential and pin in ("QN", "Q")):
                driver[net] = (name, pin)

    registers = {}
    for bit in range(32):
        matches = [name for name in cells if name.startswith(REGISTER.format(bit=bit) + "$")]
        if len(matches) != 1:
            sys.exit(f"id_patch: {len(matches)} registers named {REGISTER.format(bit=bit)}")
        registers[bit] = matches[0]

    # values of the cone's nets on random vectors, the ring ports biased towards a taken read of 0x000
    random.seed(1)
    mask = (1 << VECTORS) - 1
    ports = {}
    hit = random.getrandbits(VECTORS)
    station = [random.getrandbits(VECTORS) for _ in range(4)]
    flip = []
    for _ in range(18):
        bits = mask
        for _ in range(5):
            bits &= random.getrandbits(VECTORS)
        flip.append(bits)
    for index in range(4):
        ports[f"ring_station_id[{index}]"] = station[index]
        ports[f"ring_in_addr[{12 + index}]"] = ((hit & station[index]) | (~hit & random.getrandbits(VECTORS))) ^ flip[index]
    for index in range(12):
        ports[f"ring_in_addr[{index}]"] = (~hit & random.getrandbits(VECTORS) | flip[4 + index]) & mask
    ports["ring_in_valid"] = (hit | random.getrandbits(VECTORS)) & ~flip[16] & mask
    ports["ring_in_write"] = (~hit & random.getrandbits(VECTORS) | flip[17]) & mask
    ports = {name: value & mask for name, value in ports.items()}
    address_zero = mask
    for index in range(12):
        address_zero &= ~ports[f"ring_in_addr[{index}]"]
    station_match = mask
    for index in range(4):
        station_match &= ~(ports[f"ring_in_addr[{12 + index}]"] ^ ports[f"ring_station_id[{index}]"])
    taken_read = ports["ring_in_valid"] & ~ports["ring_in_write"] & station_match & address_zero & mask
    if bin(taken_read).count("1") < VECTORS // 8:
        sys.exit("id_patch: too few vectors hold a taken read of 0x000")

    values = {}
    sys.setrecursionlimit(10000)

    def value(net):
        if net in values:
            return values[net]
        if net in ports:
            result = ports[net]
        elif net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = mask
        elif net not in driver:
            result = random.getrandbits(VECTORS)
        else:
            name, pin = driver[net]
            master, pins = cells[name]
            if master in sequential:
                result = random.getrandbits(VECTORS)
            else:
                inputs = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                          if input_pin not in functions[master]}
                result = eval(python_expression(functions[master][pin]), {}, {"v": inputs}) & mask
        values[net] = result
        return result

    # the decode is a net of the D cones of the register's bits that equals a taken read of 0x000
    candidates = []
    seen = set()
    pending = [(cells[registers[bit]][1]["D"], 0) for bit in range(32)]
    while pending:
        net, depth = pending.pop()
        if net in seen or depth > 6:
            continue
        seen.add(net)
        if net not in driver:
            continue
        if value(net) == taken_read:
            candidates.append((depth, net))
        name, _ = driver[net]
        master, pins = cells[name]
        if master in sequential:
            continue
        for pin, input_net in pins.items():
            if pin not in functions[master]:
                pending.append((input_net, depth + 1))
    if not candidates:
        sys.exit("id_patch: no net of release 2.1 decodes a taken read of 0x000")
    decode = sorted(candidates)[0][1]

    # a changed bit takes the decode's new value where the decode is high, and its old D elsewhere
    with open(arguments.out, "w") as plan:
        plan.write("# identity change, written by eco/identity/id_patch.py\n")
        plan.write(f"# ID 0x{old_id:08x} -> 0x{new_id:08x}, {len(candidates)} decode nets found\n")
        plan.write(f"decode {decode}\n")
        for bit in changed:
            name = registers[bit]
            old_d = cells[name][1]["D"]
            if (value(old_d) & taken_read) != (taken_read if old_id >> bit & 1 else 0):
                sys.exit(f"id_patch: {name} does not load ID bit {bit} on the decode")
            plan.write(f"register {name} {old_d} {'set' if new_id >> bit & 1 else 'clear'}\n")
    print(f"id_patch: bits {changed} change, decode {decode}, plan in {arguments.out}")


if __name__ == "__main__":
    main()
