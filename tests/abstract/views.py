#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

INSTANCES = ("carrier0", "carrier1")
CORNERS = ("slow", "fast")
EDGES = ("left", "right", "bottom", "top")
ARC_KINDS = {
    "setup_rising": "setup", "recovery_rising": "setup",
    "hold_rising": "hold", "removal_rising": "hold",
    "rising_edge": "output",
    "min_pulse_width": "clock", "minimum_period": "clock",
    "min_clock_tree_path": "clock", "max_clock_tree_path": "clock",
}

# The views are compared with the block's own timing of the same paths to within 3 ps. The
# tables are interpolated on the load axis and rounded to 0.01 ps, and the top derates a whole
# arc where the block derates stage by stage, which together leave well under 1 ps. The errors
# worth finding are far larger: a missing derate moves a clock-to-output arc by 5% (7 to 29 ps
# here), and a view of the other corner moves it by over 100 ps.
TOLERANCE_PS = 3.0


class Verdict:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print(f"pass {text}")

    def failed(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def check(self, ok, text, detail=""):
        if ok:
            self.passed(text)
        else:
            self.failed(f"{text}: {detail}" if detail else text)


def figure(name, value):
    print(f"FIGURE {name} {value}")


def bits(name, width):
    if width is None:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def read_netlist_ports(path):
    ports = {}
    groups = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module prc "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", line)
            if match:
                direction, high, name = match.groups()
                width = int(high) + 1 if high else None
                groups.append((name, direction, width))
                for bit in bits(name, width):
                    ports[bit] = direction
            elif groups and line.strip():
                break
    return ports, groups


def read_lef(path):
    macro = {"pins": {}, "obstruction_layers": set()}
    pin = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1].lower()
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstruction_layers"].add(layer)
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if len(box) != 4:
                raise ValueError(f"{path}:{number}: unparsed rectangle")
            if pin is not None:
                pin["shapes"].append((layer, box))
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return macro


def read_interface_ports(path):
    text = Path(path).read_text()
    start = text.index("\nPorts\n-----\n")
    directive = text.index(".. list-table::", start)
    end = directive + re.search(r"\n\n(?=\S)", text[directive:]).end()
    table = text[start:end]
    rows = re.split(r"\n   \* - ", table)[1:]
    ports = []
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", row)]
        names = re.findall(r"``([^`]+)``", cells[0])
        width = re.match(r"\d+", cells[1])
        if not names or not width or cells[2] not in ("in", "out"):
            raise ValueError(f"{path}: unparsed port row {cells[0]!r}")
        for name in names:
            ports.append((name, "input" if cells[2] == "in" else "output", int(width.group()), cells[3]))
    return ports


def logical_lines(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines()]


def read_targets(path, part):
    """Pin sides and the centre pin of the part's floorplan targets, read by Tcl itself."""
    # tclsh goes on after an error in a script on its input, so the script exits itself
    script = f"""if {{[catch {{
      set part {{{part}}}
      source {{{path}}}
      foreach {{side patterns}} $pin_sides {{puts "side $side [join $patterns]"}}
      puts "centre $centre_pin"
    }} message]}} {{
      puts stderr $message
      exit 1
    }}
    """
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if done.returncode:
        raise ValueError(f"{path}: {(done.stderr.strip().splitlines() or ['not read'])[0]}")
    regions, centre = [], None
    for line in done.stdout.splitlines():
        words = line.split()
        if words[:1] == ["side"] and len(words) > 2 and words[1] in EDGES:
            regions.append((words[1], words[2:]))
        elif words[:1] == ["centre"] and len(words) == 2:
            centre = words[1]
        else:
            raise ValueError(f"{path}: unparsed target {line!r}")
    if not regions or centre is None:
        raise ValueError(f"{path}: no pin sides or centre pin for part {part}")
    return regions, centre


def read_pin_plan(path):
    """Layers of the pin placer and of the fixed pins, from the floorplan script."""
    fixed = {}
    layers = None
    for line in logical_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "place_pin":
            # the one fixed pin is clk, at the centre of the bottom edge
            match = re.fullmatch(r"place_pin -pin_name (\S+) -layer (\S+) -location "
                                 r"\[list \[expr \{\$die_width / 2\.0\}\] 0\] -force_to_die_boundary", line)
            if not match:
                raise ValueError(f"{path}: unparsed fixed pin {line!r}")
            fixed[match.group(1)] = match.group(2)
        elif words[0] == "place_pins":
            match = re.match(r"place_pins -hor_layers \{([^}]*)\} -ver_layers \{([^}]*)\}", line)
            if not match:
                raise ValueError(f"{path}: unparsed pin placement {line!r}")
            layers = {"left": match.group(1).split(), "right": match.group(1).split(),
                      "bottom": match.group(2).split(), "top": match.group(2).split()}
    if layers is None:
        raise ValueError(f"{path}: no pin plan found")
    return fixed, layers


def read_tracks(path):
    tracks = {}
    for line in logical_lines(path):
        match = re.fullmatch(r"make_tracks (\w+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", line)
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = tuple(round(float(value) * 1000) for value in match.groups()[1:])
    return tracks


def read_sdc(path):
    sdc = {"clocks": {}, "constant": set(), "top_lines": [], "block_lines": [], "port_bounds": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.rstrip().endswith("\\"):
            raise ValueError(f"{path}:{number}: continued lines are not read here")
        words = line.split()
        command = words[0] if words else ""
        match = re.fullmatch(r"create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]", line.strip())
        if match:
            sdc["clocks"][match.group(1)] = (float(match.group(2)), match.group(3))
            sdc["top_lines"].append(line)
        elif command == "create_clock":
            raise ValueError(f"{path}:{number}: unparsed clock")
        match = re.fullmatch(r"set_case_analysis \S+ \[get_ports (\w+)\]", line.strip())
        if match:
            sdc["constant"].add(match.group(1))
        if re.fullmatch(r"set_timing_derate -(early|late) [\d.]+", line.strip()):
            sdc["top_lines"].append(line)
        if re.fullmatch(r"set_load [\d.]+ \[all_outputs\]", line.strip()):
            sdc["top_lines"].append(line)
        if command in ("set_driving_cell", "set_input_delay", "set_output_delay"):
            continue
        # a bound on a port's path that ignores the clock is no Liberty arc, so the view leaves it out
        if command == "set_max_delay" and "-from [get_ports" in line and "-ignore_clock_latency" in line:
            sdc["port_bounds"].append(line.strip())
            continue
        sdc["block_lines"].append(line)
    if not sdc["clocks"]:
        raise ValueError(f"{path}: no clock found")
    return sdc


TOKEN = re.compile(r"""\s*(?:
    (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
  | (?P<complex>\w+)\s*\((?P<complex_args>(?:[^;"]|"[^"]*")*)\)\s*;
  | (?P<close>\})
)""", re.X)


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "file", "args": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ValueError(f"{path}: unparsed near line {line}")
            break
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "args": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("attribute"):
            stack[-1]["attributes"][match.group("attribute")] = match.group("value").strip('"')
        elif match.group("complex"):
            stack[-1]["complex"].setdefault(match.group("complex"), []).append(match.group("complex_args"))
        else:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise ValueError(f"{path}: not one library")
    return root["groups"][0]


def table_first(library, table):
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table["complex"]["values"][0])]
    if table["args"] != "scalar":
        template = next(group for group in library["groups"]
                        if group["type"] == "lu_table_template" and group["args"] == table["args"])
        first_index = float(re.findall(r"-?[\d.]+", template["complex"]["index_1"][0])[0])
        if first_index != 0.0:
            raise ValueError(f"table {table['args']} does not start at zero slew")
    return values[0]


def liberty_view(path):
    library = read_liberty(path)
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == "prc"]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell prc")
    view = {"name": library["args"], "time_unit": library["attributes"].get("time_unit"),
            "pins": {}, "clocks": {}}
    pin_groups = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pin_groups.append(group)
        elif group["type"] == "bus":
            pin_groups += [inner for inner in group["groups"] if inner["type"] == "pin"]
    for pin in pin_groups:
        arcs = set()
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = ARC_KINDS.get(timing["attributes"].get("timing_type"), "other")
            related = timing["attributes"].get("related_pin", pin["args"])
            arcs.add((kind, related))
            tables = {group["type"]: group for group in timing["groups"]}
            timing_type = timing["attributes"]["timing_type"]
            if timing_type == "minimum_period":
                view["clocks"].setdefault(pin["args"], {})["period"] = table_first(library, tables["rise_constraint"])
            elif timing_type.endswith("_clock_tree_path"):
                side = timing_type.split("_")[0]
                view["clocks"].setdefault(pin["args"], {})[side] = table_first(library, tables["cell_rise"])
        view["pins"][pin["args"]] = {"direction": pin["attributes"].get("direction"), "arcs": arcs}
    return view


def read_die(path):
    units = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
            if match and units:
                return (int(match.group(1)) / units, int(match.group(2)) / units)
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no die area")


def edge_of(box, size):
    width, height = size
    touches = [edge for edge, hit in (("left", box[0] == 0.0), ("right", abs(box[2] - width) < 1e-6),
                                      ("bottom", box[1] == 0.0), ("top", abs(box[3] - height) < 1e-6)) if hit]
    return touches[0] if len(touches) == 1 else None


def on_track(box, edge, layer, tracks):
    x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
    if edge in ("left", "right"):
        centre = round((box[1] + box[3]) * 500)
        return (centre - y_offset) % y_pitch == 0
    centre = round((box[0] + box[2]) * 500)
    return (centre - x_offset) % x_pitch == 0


def at_centre(box, edge, layer, size, tracks):
    """Within one track of the middle of its edge."""
    if edge in ("left", "right"):
        return abs((box[1] + box[3]) / 2 - size[1] / 2) <= tracks[layer][3] / 1000
    return abs((box[0] + box[2]) / 2 - size[0] / 2) <= tracks[layer][1] / 1000


def check_abstract(args, verdict, ports, groups):
    lef = read_lef(args.lef)
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("power", "ground")}
    figure("lef_signal_pins", len(signal_pins))
    figure("netlist_ports", len(ports))
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal_pins) if signal_pins[name]["direction"] != ports[name])
    verdict.check(not missing and not extra and not turned,
                  f"LEF pins and directions equal the routed netlist's ports ({len(ports)})",
                  f"missing {missing[:5]}, extra {extra[:5]}, direction differs {turned[:5]}")

    declared = {name: (direction, width) for name, direction, width, _ in read_interface_ports(args.interface)}
    netlist_groups = {name: (direction, width or 1) for name, direction, width in groups}
    verdict.check(declared == netlist_groups,
                  f"the interface table's ports equal the netlist's ({len(declared)} names)",
                  f"differ: {sorted(set(declared.items()) ^ set(netlist_groups.items()))[:6]}")

    size = lef.get("size")
    die = read_die(args.def_file)
    verdict.check(size == die, f"LEF size {size[0]} x {size[1]} um is the die", f"die {die}")
    high_layers = sorted(layer for layer in lef["obstruction_layers"] if re.fullmatch(r"M([89]|\d\d)|Pad", layer))
    verdict.check(not high_layers, "nothing of the block lies above M7", f"obstructions on {high_layers}")

    names = sorted(supply_pins)
    strap_layers = {layer for pin in supply_pins.values() for layer, _ in pin["shapes"]}
    figure("lef_supply_shapes", sum(len(pin["shapes"]) for pin in supply_pins.values()))
    verdict.check(names == ["VDD", "VSS"] and strap_layers == {"M7"},
                  "VDD and VSS are the only supply pins, all on M7", f"{names} on {sorted(strap_layers)}")

    regions, centre = read_targets(args.targets, args.part)
    fixed, layers = read_pin_plan(args.floorplan)
    tracks = read_tracks(args.tracks)
    wrong_edge, wrong_layer, off_track, unplanned, off_centre = [], [], [], [], []
    for name, pin in sorted(signal_pins.items()):
        planned = None
        for edge, patterns in regions:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                planned = (edge, [fixed[name]] if name in fixed else layers[edge])
                break
        if planned is None:
            unplanned.append(name)
            continue
        if len(pin["shapes"]) != 1:
            wrong_edge.append(f"{name} ({len(pin['shapes'])} shapes)")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, lef["size"])
        if edge != planned[0]:
            wrong_edge.append(f"{name} on {edge or 'no edge'}, planned {planned[0]}")
        if layer not in planned[1]:
            wrong_layer.append(f"{name} on {layer}, planned {'/'.join(planned[1])}")
        if layer not in tracks or edge is None or not on_track(box, edge, layer, tracks):
            off_track.append(f"{name} on {layer}")
        if name == centre and (layer not in tracks or not at_centre(box, edge, layer, lef["size"], tracks)):
            off_centre.append(name)
    figure("pins_off_plan", len(wrong_edge) + len(wrong_layer) + len(unplanned))
    figure("pins_off_track", len(off_track))
    verdict.check(not unplanned, "every signal pin has a planned edge", f"unplanned {unplanned[:5]}")
    verdict.check(not wrong_edge, "every signal pin lies on its planned edge", "; ".join(wrong_edge[:5]))
    verdict.check(not wrong_layer, "every signal pin is on a planned layer", "; ".join(wrong_layer[:5]))
    verdict.check(not off_track, "every signal pin is centred on a routing track", "; ".join(off_track[:5]))
    verdict.check(centre in signal_pins and not off_centre, f"{centre} at the centre of its edge",
                  ", ".join(off_centre) or f"no pin {centre}")


def check_arcs(args, verdict, ports, sdc):
    views = {corner: liberty_view(path) for corner, path in zip(CORNERS, args.liberty)}
    clock_ports = {port for _, port in sdc["clocks"].values()}
    clocks_by_port = {}
    for corner, view in views.items():
        verdict.check(view["name"] == f"prc_{corner}" and view["time_unit"] == "1ps",
                      f"{corner} view is library prc_{corner} in ps", f"{view['name']}, {view['time_unit']}")
        without_pin = sorted(set(ports) - set(view["pins"]))
        turned = sorted(name for name in set(ports) & set(view["pins"])
                        if view["pins"][name]["direction"] != ports[name])
        verdict.check(not without_pin and not turned, f"{corner} view has a pin of each port's direction",
                      f"missing {without_pin[:5]}, direction differs {turned[:5]}")
        no_arc, unexpected = [], []
        for name in sorted(set(ports) & set(view["pins"])):
            arcs = view["pins"][name]["arcs"]
            if name in clock_ports:
                if {kind for kind, _ in arcs} != {"clock"}:
                    no_arc.append(name)
                continue
            if name in sdc["constant"]:
                if arcs:
                    unexpected.append(name)
                continue
            kinds = {kind for kind, _ in arcs}
            if not arcs or "other" in kinds or "clock" in kinds:
                no_arc.append(name)
            elif ports[name] == "output" and kinds != {"output"}:
                no_arc.append(name)
            elif ports[name] == "input" and "setup" not in kinds:
                no_arc.append(name)
            related = {clock for _, clock in arcs}
            if len(related) != 1:
                no_arc.append(f"{name} (clocks {sorted(related)})")
            else:
                clocks_by_port.setdefault(name, set()).add(related.pop())
        verdict.check(not no_arc, f"{corner} view has an arc for every timed port", f"{no_arc[:5]}")
        verdict.check(not unexpected, f"{corner} view has no arc on a port held by case analysis", f"{unexpected}")
        for clock, (_, port) in sdc["clocks"].items():
            figures = view["clocks"].get(port, {})
            verdict.check(set(figures) == {"period", "min", "max"},
                          f"{corner} view gives {clock} a minimum period and insertion delays", f"{sorted(figures)}")
    constant = sorted(sdc["constant"] & set(ports))
    if constant:
        print(f"waived no arc on {', '.join(constant)}: the functional constraints hold them by case "
              "analysis, and the shift-mode timing is in no view")
    split = sorted(name for name, clocks in clocks_by_port.items() if len(clocks) != 1)
    verdict.check(not split, "both views relate each port to the same clock", f"{split[:5]}")
    interface_clock = {}
    for name, _, width, clock in read_interface_ports(args.interface):
        if clock in sdc["clocks"]:
            for bit in bits(name, width if width > 1 else None):
                interface_clock[bit] = clock
    wrong_clock = sorted(name for name, clock in interface_clock.items()
                         if name in clocks_by_port and clocks_by_port[name] != {clock})
    verdict.check(not wrong_clock, "each port's arcs relate to the clock that the interface table gives it",
                  f"{wrong_clock[:5]}")
    return {name: next(iter(clocks)) for name, clocks in clocks_by_port.items() if len(clocks) == 1}


def write_sessions(args, sdc, ports, groups, port_clocks):
    work = Path(args.work)
    with open(work / "ports.tsv", "w") as table:
        for name in sorted(port_clocks):
            table.write(f"{name}\t{ports[name]}\t{port_clocks[name]}\n")

    def delays(prefix):
        lines = []
        for clock in sorted(set(port_clocks.values())):
            for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
                selected = [prefix + name for name in sorted(port_clocks)
                            if port_clocks[name] == clock and ports[name] == direction]
                if selected:
                    lines.append(f"{command} 0 -clock {clock} [get_ports {{{' '.join(selected)}}}]")
        return lines

    (work / "block.sdc").write_text("\n".join(sdc["block_lines"] + ["", "# ports at zero delay"] + delays("")) + "\n")
    top = sdc["top_lines"] + ["set_propagated_clock [all_clocks]"]
    for instance in INSTANCES:
        top += delays(f"{instance}_")
    (work / "top.sdc").write_text("\n".join(top) + "\n")

    shared = {port for _, port in sdc["clocks"].values()}
    names = sorted(shared)
    declarations = [f"  input {name};" for name in names]
    instances = []
    for instance in INSTANCES:
        connections = []
        for name, direction, width in groups:
            net = name if name in shared else f"{instance}_{name}"
            if name not in shared:
                names.append(net)
                declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{net};")
            connections.append(f"    .{name}({net})")
        instances.append(f"  prc u_{instance} (\n" + ",\n".join(connections) + ");")
    (work / "prc_pair.v").write_text("module prc_pair (\n" + ",\n".join(f"  {name}" for name in names) + ");\n"
                                     + "\n".join(declarations) + "\n" + "\n".join(instances) + "\nendmodule\n")


def prepare(args):
    verdict = Verdict()
    ports, groups = read_netlist_ports(args.netlist)
    if not ports:
        print(f"FAIL no ports read from {args.netlist}")
        return 1
    sdc = read_sdc(args.sdc)
    for line in sdc["port_bounds"]:
        print(f"note the views carry no bound that ignores the clock, so the block is timed here without: {line}")
    check_abstract(args, verdict, ports, groups)
    port_clocks = check_arcs(args, verdict, ports, sdc)
    write_sessions(args, sdc, ports, groups, port_clocks)
    return 1 if verdict.failures else 0


REPORT = re.compile(r"\((\w+) \^\) r (\S+):(\S+) f (\S+):(\S+)")


def read_report(text, where):
    found = {}
    for part in text.split("|"):
        if not part.strip():
            continue
        match = REPORT.fullmatch(part.strip())
        if not match:
            raise ValueError(f"{where}: unparsed report {part.strip()!r}")
        found[match.group(1)] = [None if value == "---" else float(value) for value in match.groups()[1:]]
    return found


def read_session(path):
    lines = Path(path).read_text().splitlines()
    if "DONE" not in lines:
        raise ValueError(f"{path}: the session did not finish")
    timing, clocks, supplies, grids = {}, {}, [], {}
    for line in lines:
        words = line.split(maxsplit=5)
        if line.startswith("PORT "):
            _, corner, where, port, kind = words[:5]
            timing[(corner, where, port)] = (kind, read_report(words[5] if len(words) > 5 else "", path))
        elif line.startswith("CLOCK "):
            _, corner, clock, name, *values = line.split()
            clocks[(corner, clock, name)] = [float(value) for value in values]
        elif line.startswith("SUPPLY "):
            supplies.append(line.split()[1:])
        elif line.startswith("GRID "):
            grids[words[1]] = line.split(maxsplit=2)[2]
    return timing, clocks, supplies, grids


def figures_of(kind, values, period):
    rise_min, rise_max, fall_min, fall_max = values
    lows = [value for value in (rise_min, fall_min) if value is not None]
    highs = [value for value in (rise_max, fall_max) if value is not None]
    if kind == "arrival":
        return {"clock-to-output max": max(highs) if highs else None,
                "clock-to-output min": min(lows) if lows else None}
    return {"setup": period - min(highs) if highs else None, "hold": -min(lows) if lows else None}


def compare(args):
    verdict = Verdict()
    sdc = read_sdc(args.sdc)
    derates = {}
    for line in sdc["top_lines"]:
        match = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", line.strip())
        if match:
            derates[match.group(1)] = float(match.group(2))
    port_table = [line.split("\t") for line in Path(args.work, "ports.tsv").read_text().splitlines()]
    views = {corner: liberty_view(path) for corner, path in zip(CORNERS, args.liberty)}
    top_timing, _, supplies, grids = read_session(args.top)
    for net in ("VDD", "VSS"):
        verdict.check(grids.get(net) == "connected", f"the top grid's {net} is one connected net",
                      grids.get(net, "not checked"))

    joined = {}
    for instance, net, shapes, with_via in supplies:
        joined[(instance, net)] = (int(shapes), int(with_via))
        figure(f"supply_shapes_joined_{instance}_{net}", f"{with_via}/{shapes}")
    floating = [f"{key[0]} {key[1]} {value[1]}/{value[0]}" for key, value in joined.items() if value[0] != value[1]]
    verdict.check(len(joined) == 2 * len(INSTANCES) and not floating,
                  "every VDD and VSS shape of both instances has a via from the top grid", "; ".join(floating))

    rows = []
    for corner, block_path in zip(CORNERS, args.block):
        block_timing, block_clocks, _, _ = read_session(block_path)
        worst = (0.0, "")
        problems = []

        def measure(label, seen, own):
            nonlocal worst
            if seen is not None and own is not None:
                if abs(seen - own) > worst[0]:
                    worst = (abs(seen - own), label)
                if abs(seen - own) > TOLERANCE_PS:
                    problems.append(f"{label} {seen:.2f} ps in the view, {own:.2f} ps in the block")

        for name, direction, clock in port_table:
            period = sdc["clocks"][clock][0]
            kind, block = block_timing[(corner, "block", name)]
            sides = ("hold", "setup") if kind == "slack" else ("early", "late")
            for instance in INSTANCES:
                _, top = top_timing[(corner, f"u_{instance}", f"{instance}_{name}")]
                if set(top) != set(block):
                    problems.append(f"{name} clocks {sorted(top)} in the view, {sorted(block)} in the block")
                    continue
                for clock_name in block:
                    for index, (seen, own) in enumerate(zip(top[clock_name], block[clock_name])):
                        label = f"{name} {('rise', 'fall')[index // 2]} {sides[index % 2]}"
                        if (seen is None) != (own is None):
                            problems.append(f"{label}: {'no arc' if seen is None else 'an arc'} in the view, "
                                            f"{'no path' if own is None else 'a path'} in the block")
                        measure(label, seen, own)
            view_figures = figures_of(kind, top_timing[(corner, "u_" + INSTANCES[0], f"{INSTANCES[0]}_{name}")][1]
                                      .get(clock, [None] * 4), period)
            for label, own in figures_of(kind, block.get(clock, [None] * 4), period).items():
                rows.append((corner, name, label, view_figures[label], own))

        for clock, (period, port) in sdc["clocks"].items():
            view = views[corner]["clocks"][port]
            own_low, own_high = block_clocks[(corner, clock, "latency")]
            for label, seen, own in (
                    ("minimum period", view["period"], block_clocks[(corner, clock, "period_min")][0]),
                    ("insertion min", view["min"] * derates.get("early", 1.0), own_low),
                    ("insertion max", view["max"] * derates.get("late", 1.0), own_high)):
                rows.append((corner, clock, label, seen, own))
                measure(f"{clock} {label}", seen, own)
            mean = block_clocks[(corner, clock, "mean")][0]
            figure(f"{clock}_insertion_{corner}_ps", f"{own_low:.1f}/{mean:.1f}/{own_high:.1f}")
        figure(f"{corner}_worst_difference_ps", f"{worst[0]:.2f}")
        verdict.check(not problems,
                      f"{corner} view: {len(port_table)} ports of both instances and {len(sdc['clocks'])} clocks "
                      f"within {TOLERANCE_PS:g} ps of the block, worst {worst[0]:.2f} ps ({worst[1]})",
                      f"{len(problems)} differences, first {'; '.join(problems[:3])}")

    with open(Path(args.work, "comparison.tsv"), "w") as table:
        table.write("corner\tport\tfigure\tview_ps\tblock_ps\n")
        for corner, name, label, seen, own in rows:
            table.write(f"{corner}\t{name}\t{label}\t{'' if seen is None else f'{seen:.2f}'}\t"
                        f"{'' if own is None else f'{own:.2f}'}\n")
    binding = {}
    for corner, name, label, seen, own in rows:
        if seen is None or own is None:
            continue
        key = (re.sub(r"\[\d+\]", "[*]", name), label, corner)
        rank = -own if label == "clock-to-output min" else own
        if key not in binding or rank > binding[key][0]:
            binding[key] = (rank, seen, own)
    with open(Path(args.work, "comparison.txt"), "w") as table:
        table.write(f"{'ports':22} {'figure':20} {'SS view':>9} {'SS block':>9} {'FF view':>9} {'FF block':>9}\n")
        for group, label in sorted({key[:2] for key in binding}):
            values = []
            for corner in CORNERS:
                _, seen, own = binding.get((group, label, corner), (None, float("nan"), float("nan")))
                values += [f"{seen:9.2f}", f"{own:9.2f}"]
            table.write(f"{group:22} {label:20} {' '.join(values)}\n")
    return 1 if verdict.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs=2, required=True, help="slow and fast views")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--interface")
    parser.add_argument("--floorplan")
    parser.add_argument("--targets", default="tests/floorplan/targets.tcl")
    parser.add_argument("--part", default="wide")
    parser.add_argument("--tracks")
    parser.add_argument("--def", dest="def_file", help="the routed layout, for its die")
    parser.add_argument("--block", nargs=2, help="block sessions at slow and fast")
    parser.add_argument("--top")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else compare(args)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, StopIteration) as error:
        print(f"FAIL {args.step}: {type(error).__name__} {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
