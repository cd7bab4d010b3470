#!/usr/bin/env python3
"""Hand-off views against the final layout"""

import argparse
import re
import sys
import tomllib

failures = []


def judge(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures.append(f"{name} {figure}")


def stop(figure):
    print(f"CHECK views FAIL: {figure}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# Layout pins from the DEF
def def_pins(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"{path} has no units, die area or pin section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not direction or not use:
            stop(f"pin {name} in {path} has no direction or use")
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                stop(f"pin {name} in {path} has a port that is not placed")
            if placed.group(3) != "N":
                stop(f"pin {name} in {path} has orientation {placed.group(3)}, which this check does not read")
            px, py = int(placed.group(1)), int(placed.group(2))
            for layer, ax, ay, bx, by in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port
            ):
                shapes.append((layer, px + int(ax), py + int(ay), px + int(bx), py + int(by)))
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": sorted(shapes)}
    if len(pins) != int(section.group(1)):
        stop(f"{path} declares {section.group(1)} pins and {len(pins)} were read")
    rows = [tuple(int(value) for value in row) for row in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows:
        stop(f"{path} has no rows")
    heights = sorted({y for _, y, _, _ in rows})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    core = (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + pitch)
    return scale, (x1 - x0, y1 - y0), core, pins


# Abstract from the LEF
def lef_macro(path, scale, design):
    text = read(path)
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [design]:
        stop(f"{path} holds macros {macros}, not {design} alone")
    body = re.search(rf"^MACRO {design}\n(.*?)^END {design}", text, re.M | re.S)
    if not body:
        stop(f"{path} has no end of macro {design}")
    body = body.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    klass = re.search(r"CLASS (\w+)", body)
    if not size or not klass:
        stop(f"{path} gives no size or class")
    to_dbu = lambda value: round(float(value) * scale)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith("RECT"):
                    values = line.replace(";", "").split()[1:]
                    shapes.append((layer, *(to_dbu(value) for value in values)))
                elif line:
                    stop(f"unread line in pin {name} of {path}: {line}")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "shapes": sorted(shapes),
        }
    obstructions = set()
    blocked = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    if blocked:
        layer = None
        for line in blocked.group(1).splitlines():
            words = line.replace(";", "").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                obstructions.add((layer, *(to_dbu(value) for value in words[1:5])))
    return klass.group(1), (to_dbu(size.group(1)), to_dbu(size.group(2))), pins, obstructions


# Ports of the netlist's top module
def netlist_ports(path, design):
    text = read(path)
    header = re.search(rf"^module {design}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        stop(f"{path} has no module {design}")
    ports = {}
    for kind, width, names in re.findall(
        r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M
    ):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# Pins and arcs of a Liberty model
def liberty_pins(path, design):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        # name ( arguments ) { statements }
        nonlocal position
        name = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        if tokens[position] != "{":
            stop(f"unread Liberty syntax in {path} near '{' '.join(tokens[position:position + 6])}'")
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key, value = tokens[position], tokens[position + 2].strip('"')
                position += 3
                while tokens[position] not in (";", "}") and tokens[position + 1] not in (":", "("):
                    value += " " + tokens[position].strip('"')
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attributes"][key] = value
            elif tokens[position + 1] == "(":
                node["groups"].append(group())
            else:
                stop(f"unread Liberty syntax in {path} near '{' '.join(tokens[position:position + 6])}'")
        position += 1
        return node

    try:
        library = group()
    except IndexError:
        stop(f"{path} ends inside a group")
    cells = [node for node in library["groups"] if node["name"] == "cell"]
    if [cell["arguments"] for cell in cells] != [[design]]:
        stop(f"{path} holds cells {[cell['arguments'] for cell in cells]}, not {design} alone")
    pins = {}

    def add_pin(name, node):
        arcs = set()
        for timing in (child for child in node["groups"] if child["name"] == "timing"):
            arcs.add((timing["attributes"].get("timing_type", "combinational"),
                      timing["attributes"].get("related_pin", "")))
        direction = node["attributes"].get("direction", "").upper()
        pins[name] = {"direction": direction, "arcs": arcs, "clock": node["attributes"].get("clock") == "true"}

    for node in cells[0]["groups"]:
        if node["name"] == "pin":
            add_pin(node["arguments"][0], node)
        elif node["name"] == "bus":
            for member in (child for child in node["groups"] if child["name"] == "pin"):
                add_pin(member["arguments"][0], member)
    return library["arguments"][0], pins


# Ports that the mode holds, leaves unread or frees from hold
def constrained_ports(sdc_path, config_path):
    text = read(sdc_path).replace("\\\n", " ")
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text, re.M))
    no_hold = set()
    for line in re.findall(r"^set_false_path -hold\s+-from (.*)$", text, re.M):
        no_hold.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])}
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]", text, re.M))
    if not clocks:
        stop(f"{sdc_path} creates no clock on a port")
    return clocks, held, unread, no_hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="extractor")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--model", nargs=2, action="append", required=True, metavar=("LIBERTY", "SDC"),
                        help="a timing model and the constraints that it was written from")
    parser.add_argument("--blocked-layers", default="M1 M2 M3 M4 M5 M6 M7")
    options = parser.parse_args()

    print(f"Views: layout {options.def_path}")
    scale, die, core, layout = def_pins(options.def_path)
    signals = {name: pin for name, pin in layout.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in layout.items() if pin["use"] in ("POWER", "GROUND")}
    print(f"Views: die {die[0] / scale:.3f} x {die[1] / scale:.3f} um, "
          f"{len(signals)} signal and {len(supplies)} supply pins")

    # Check the abstract
    print(f"Views: abstract {options.lef}")
    klass, size, abstract, obstructions = lef_macro(options.lef, scale, options.design)
    judge("lef_class", klass == "BLOCK", f"class {klass}")
    judge("lef_size", size == die, f"{size[0] / scale:.3f} x {size[1] / scale:.3f} um against the die")
    missing = sorted(set(layout) - set(abstract))
    extra = sorted(set(abstract) - set(layout))
    judge("lef_pins", not missing and not extra,
          f"{len(abstract)} pins, missing {missing[:5]}, not in the layout {extra[:5]}")
    moved = [name for name in layout if name in abstract and abstract[name]["shapes"] != layout[name]["shapes"]]
    judge("lef_shapes", not moved, f"{len(moved)} pins whose shapes differ from the layout's {moved[:5]}")
    turned = [name for name in layout if name in abstract
              and abstract[name]["direction"] != layout[name]["direction"]]
    judge("lef_directions", not turned, f"{len(turned)} pins whose direction differs {turned[:5]}")
    uses = {name: abstract[name]["use"] for name in supplies if name in abstract}
    judge("lef_supplies", all(uses.get(name) == pin["use"] for name, pin in supplies.items()),
          f"supply pins {uses}")
    # Every signal layer must be blocked from the die's west, south and east edges over the
    # whole core. The abstract ends each blockage at the block's last shape, inside the margin.
    open_layers = []
    for layer in options.blocked_layers.split():
        if not any(box[0] == layer and box[1] <= 0 and box[2] <= 0 and box[3] >= die[0]
                   and core[3] <= box[4] <= die[1] for box in obstructions):
            open_layers.append(layer)
    judge("lef_blockage", not open_layers,
          f"layers not blocked over the core {open_layers}, core to {core[3] / scale:.3f} um")

    # Check the netlist
    print(f"Views: netlist {options.netlist}")
    ports = netlist_ports(options.netlist, options.design)
    missing = sorted(set(signals) - set(ports))
    extra = sorted(set(ports) - set(signals))
    turned = [name for name in signals if name in ports and ports[name] != signals[name]["direction"]]
    judge("netlist_ports", not missing and not extra and not turned,
          f"{len(ports)} ports, missing {missing[:5]}, not in the layout {extra[:5]}, direction {turned[:5]}")

    # Check each timing model against its own constraints
    for path, sdc_path in options.model:
        clocks, held, unread, no_hold = constrained_ports(sdc_path, options.config)
        library, model = liberty_pins(path, options.design)
        print(f"Views: model {path}, library {library}, {len(model)} pins")
        print(f"Views: constraints {sdc_path}, clocks {sorted(clocks)}, held {sorted(held)}, "
              f"{len(unread)} unread inputs, no hold from {sorted(no_hold)}")
        signal_pins = {name: pin for name, pin in model.items() if name not in supplies}
        missing = sorted(set(signals) - set(signal_pins))
        extra = sorted(set(signal_pins) - set(signals))
        turned = [name for name in signals if name in signal_pins
                  and signal_pins[name]["direction"] != signals[name]["direction"]]
        judge(f"{library}_pins", not missing and not extra and not turned,
              f"{len(signal_pins)} pins, missing {missing[:5]}, not in the layout {extra[:5]}, "
              f"direction {turned[:5]}")
        untimed = []
        for name, pin in sorted(signal_pins.items()):
            kinds = {kind for kind, _ in pin["arcs"]}
            related = {related for _, related in pin["arcs"]}
            if name in clocks:
                expected = {"max_clock_tree_path", "min_clock_tree_path"} <= kinds and pin["clock"]
            elif name in held or name in unread:
                expected = not kinds
            elif pin["direction"] == "OUTPUT":
                expected = "rising_edge" in kinds and related <= clocks
            elif name in no_hold:
                expected = kinds == {"setup_rising"} and related <= clocks
            else:
                expected = {"setup_rising", "hold_rising"} <= kinds and related <= clocks
            if not expected:
                untimed.append(f"{name} {sorted(kinds)}")
        judge(f"{library}_arcs", not untimed, f"{len(untimed)} pins without the expected arcs {untimed[:4]}")

    if failures:
        stop("; ".join(failures))
    print("CHECK views PASS")


if __name__ == "__main__":
    main()
