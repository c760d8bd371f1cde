#!/usr/bin/env python3
"""Find the registers whose next state differs between two synthesized netlists, and write
the new netlist's fan-in cones of those registers as a patch for the layout database.

Registers and clock gates are matched by name, with synthesis's cell-type suffix removed.
Gates and nets are not matched: each cone is copied whole. Next-state functions are compared
by simulating both netlists from the same random register, port and memory values."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 16
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    functions = {}
    inputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b\s*[\(:]", body):
                sequential.add(name)
            pins = {}
            ins = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if direction and direction.group(1) == "input":
                    ins.append(pin.group(1))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
            inputs[name] = ins
    return functions, inputs, sequential


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    return compile(expression, text, "eval")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name] = (master, pins)
    return ports, cells


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name).replace("\\", "")


class Design:
    def __init__(self, path, functions, inputs, sequential):
        self.ports, self.cells = read_netlist(path)
        self.functions = functions
        self.inputs = inputs
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.by_base = {}
        for name, (master, pins) in self.cells.items():
            if self.is_boundary(master):
                self.by_base[base_name(name)] = name

    def output_pins(self, master, pins):
        if master in self.functions and self.functions[master]:
            return set(self.functions[master])
        if master in self.inputs:
            return set(pins) - set(self.inputs[master])
        # macros: the memories' read data
        return {pin for pin in pins if pin.startswith("rd_out") or pin.startswith("dout")}

    def is_boundary(self, master):
        return master in self.sequential or master not in self.functions or not self.functions[master]

    def leaf_key(self, net):
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.is_boundary(master):
            return ("cell", base_name(name), pin)
        if master.startswith("TIE"):
            return ("tie", master)
        return None


def simulate(design, leaf_values, compiled):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                if key[0] == "tie":
                    values[current] = MASK if key[1].startswith("TIEHI") else 0
                else:
                    values[current] = leaf_values(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.cells[name]
            missing = [pins[input_pin] for input_pin in design.inputs[master]
                       if input_pin in pins and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            v = {input_pin: values[pins[input_pin]] for input_pin in design.inputs[master] if input_pin in pins}
            v["M"] = MASK
            for output_pin, code in compiled[master].items():
                if output_pin in pins:
                    values[pins[output_pin]] = eval(code, {"M": MASK}, {"v": v, "M": MASK}) & MASK
            stack.pop()
        return values[net]

    return value


def support(design, net, allowed=None):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = design.leaf_key(current)
        if key is not None:
            if allowed is not None and key not in allowed:
                return None
            leaves.add(key)
            continue
        name, _ = design.driver[current]
        master, pins = design.cells[name]
        stack.extend(pins[pin] for pin in design.inputs[master] if pin in pins)
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    functions, inputs, sequential = read_liberty(args.liberty)
    compiled = {master: {pin: compile_function(text) for pin, text in pins.items()}
                for master, pins in functions.items()}
    old = Design(args.old, functions, inputs, sequential)
    new = Design(args.new, functions, inputs, sequential)

    random.seed(args.seed)
    leaves = {}

    def leaf_values(key):
        if key not in leaves:
            leaves[key] = random.getrandbits(WIDTH)
        return leaves[key]

    old_value = simulate(old, leaf_values, compiled)
    new_value = simulate(new, leaf_values, compiled)

    # every input pin of a boundary cell is compared: data, enables, clocks and resets
    changed = []
    added = []
    for base, name in sorted(new.by_base.items()):
        master, pins = new.cells[name]
        if base not in old.by_base:
            added.append(name)
            continue
        old_master, old_pins = old.cells[old.by_base[base]]
        for pin in sorted(pins):
            if pin in new.output_pins(master, pins):
                continue
            if pin not in old_pins:
                changed.append((name, pin))
            elif new_value(pins[pin]) != old_value(old_pins[pin]):
                changed.append((name, pin))
    removed = sorted(name for base, name in old.by_base.items()
                     if base not in new.by_base and old.cells[name][0] in sequential)

    # roots: the changed pins of kept cells, and every input of the added registers but the
    # clock, which the layout takes from the tree
    roots = list(changed)
    for name in added:
        master, pins = new.cells[name]
        roots.extend((name, pin) for pin in sorted(pins)
                     if pin not in new.output_pins(master, pins) and pin != "CLK")

    # signals of the old netlist, so that a cone stops where the new one computes a signal
    # that the layout already has
    old_signals = defaultdict(list)
    for net, (name, pin) in old.driver.items():
        if old.cells[name][0].startswith("TIE"):
            continue
        old_signals[old_value(net)].append((name, pin))
    for net, direction in old.ports.items():
        if direction == "input":
            old_signals[old_value(net)].append(("port", net))

    added_bases = {base_name(name) for name in added}
    net_names = {}
    cells = []
    copied = set()

    def reference(net):
        key = new.leaf_key(net)
        if key is not None and key[0] == "cell" and key[1] in added_bases:
            return ["flop", new.by_base[key[1]], key[2]]
        if key is not None and key[0] == "cell":
            return ["old", [(old.by_base[key[1]], key[2])]]
        if key is not None and key[0] == "port":
            return ["old", [("port", key[1])]]
        # a signal of equal values on random inputs and on the same inputs; decoders that are
        # rarely true look constant to the simulation, so the inputs must agree as well
        signature = new_value(net)
        if key is None and signature not in (0, MASK) and signature in old_signals:
            inputs = support(new, net)
            matches = [(name, pin) for name, pin in old_signals[signature]
                       if (name == "port" and inputs == {("port", pin)})
                       or (name != "port" and support(old, old.cells[name][1][pin], inputs) == inputs)]
            if matches:
                return ["old", matches[:16]]
        if key is not None:
            raise SystemExit(f"eco_cones: no signal for {net} ({key})")
        name, _ = new.driver[net]
        if name not in copied:
            copied.add(name)
            master, pins = new.cells[name]
            for pin in new.inputs[master]:
                if pin in pins:
                    reference(pins[pin])
            cells.append(name)
        return ["new", net_names.setdefault(net, f"eco_net_{len(net_names)}")]

    root_references = [(name, pin, reference(new.cells[name][1][pin])) for name, pin in roots]

    def tcl_word(text):
        return "{" + str(text) + "}"

    def tcl_reference(parts):
        kind, value = parts[0], parts[1:]
        if kind == "old":
            return tcl_word("old " + " ".join(tcl_word(f"{tcl_word(a)} {tcl_word(b)}") for a, b in value[0]))
        return tcl_word(kind + " " + " ".join(tcl_word(part) for part in value))

    lines = []
    for name in added:
        master, pins = new.cells[name]
        clock_net = pins.get("CLK", "")
        # registers on the same clock net, of the same block where there are such
        scope = name.split(".")[0] + "."
        siblings = sorted(old.by_base[base_name(load)] for load, pin in new.loads[clock_net]
                          if pin == "CLK" and base_name(load) in old.by_base
                          and old.cells[old.by_base[base_name(load)]][0].startswith("DFF"))
        siblings = [sibling for sibling in siblings if sibling.startswith(scope)] or siblings[:64]
        lines.append(" ".join(["flop", tcl_word(name), master, tcl_word(" ".join(tcl_word(s) for s in siblings))]))
    for name in cells:
        master, pins = new.cells[name]
        fields = []
        for pin, net in sorted(pins.items()):
            if pin in new.output_pins(master, pins):
                fields.append(tcl_word(f"{pin} {tcl_word(net_names.get(net, ''))}"))
            else:
                fields.append(tcl_word(f"{pin} {tcl_reference(reference(net))}"))
        lines.append(" ".join(["cell", tcl_word("eco_" + name.replace("\\", "")), master, *fields]))
    for name, pin, parts in root_references:
        target = name if name in added else old.by_base[base_name(name)]
        lines.append(" ".join(["root", tcl_word(target), pin, tcl_reference(parts)]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cells:
        masters[new.cells[name][0]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"registers, clock gates and memories compared: {len(new.by_base)}\n")
        handle.write(f"changed pins: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"added registers: {len(added)}\n")
        for name in added:
            handle.write(f"  {name} {new.cells[name][0]}\n")
        handle.write(f"removed registers: {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name}\n")
        handle.write(f"cells copied from the new netlist: {len(cells)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:4d} {master}\n")
        reused = sorted({parts[1][0][0] for _, _, parts in root_references if parts[0] == "old"})
        handle.write(f"roots tied to signals the layout has: {len(reused)}\n")
    print(open(args.report).read(), end="")
    if removed:
        print("eco_cones: registers removed by the change are not handled", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
