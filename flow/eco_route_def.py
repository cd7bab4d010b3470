#!/usr/bin/env python3
# ECO route DEF rewrite

import argparse
import re
import sys

WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def log(message):
    print(f"eco_route_def: {message}", flush=True)


# Find the line spans of the sections that are rewritten
def read_sections(path):
    with open(path) as stream:
        lines = stream.readlines()
    sections = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "NONDEFAULTRULES") and len(words) >= 2:
            name = words[0]
            end = index + 1
            while not lines[end].startswith("END " + name):
                end += 1
            sections[name] = (index, end)
            index = end
        index += 1
    return lines, sections


# Group a section's lines into its '- name ... ;' entries
def split_entries(lines, start, end):
    entries = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                sys.exit(f"eco_route_def: unexpected line in section: {stripped[:80]}")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            name = current[0].split()[1]
            entries.append((name, current))
            current = None
    return entries


# Read the layer widths and each fixed via's layers
def read_technology(lef_paths):
    widths = {}
    via_layers = {}
    for path in lef_paths:
        layer = None
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_layers[via] = []
                elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                    if words[1] == via:
                        via = None
                    else:
                        layer = None
                elif via is not None and words[0] == "LAYER":
                    via_layers[via].append(words[1])
                elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
    return widths, via_layers


# Read the layers and text of the DEF's own vias
def read_def_vias(lines, section):
    via_layers = {}
    if section is None:
        return via_layers, {}
    texts = {}
    for name, entry in split_entries(lines, *section):
        text = " ".join(line.strip() for line in entry)
        texts[name] = text
        match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if match:
            via_layers[name] = [match.group(1), match.group(2)]
        else:
            via_layers[name] = list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", text)))
    return via_layers, texts


# Read the layer widths of every nondefault rule
def read_rules(lines, section):
    rules = {}
    if section is None:
        return rules
    for name, entry in split_entries(lines, *section):
        text = " ".join(line.strip() for line in entry)
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
    return rules


def wiring_start(tokens):
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in WIRING_KEYWORDS:
            return index
    return None


# Walk regular wiring into ('rect', layer, box) and ('via', layer, name, point, orient)
# A path point without an extension reaches half the wire width beyond the point, and a via
# moves the path to the via's other metal layer.
def net_shapes(tokens, widths, rule_widths, via_layers):
    shapes = []
    position = 0
    statements = []
    current = []
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in WIRING_KEYWORDS:
            if current:
                statements.append(current)
            current = []
            position += 2
            continue
        if token == "NEW":
            if current:
                statements.append(current)
            current = []
            position += 1
            continue
        if token == ";":
            break
        current.append(token)
        position += 1
    if current:
        statements.append(current)

    for statement in statements:
        layer = statement[0]
        index = 1
        width = rule_widths.get(layer, widths[layer])
        while index < len(statement) and statement[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if statement[index] == "TAPER":
                width = widths[layer]
                index += 1
            else:
                sys.exit(f"eco_route_def: {statement[index]} is not handled")
        point = None
        extension = None
        while index < len(statement):
            token = statement[index]
            if token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                end_extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    shapes.append(("rect", layer, segment_box(point, extension, (x, y), end_extension, width)))
                point = (x, y)
                extension = end_extension
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                close = statement.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:close])
                shapes.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index = close + 1
            elif token == "VIRTUAL":
                close = statement.index(")", index)
                point = (int(statement[index + 2]), int(statement[index + 3]))
                extension = width // 2
                index = close + 1
            else:
                orient = None
                if index + 1 < len(statement) and statement[index + 1] in ORIENTS:
                    orient = statement[index + 1]
                shapes.append(("via", layer, token, point, orient))
                layers = via_layers.get(token)
                if layers is None:
                    sys.exit(f"eco_route_def: via {token} is not defined")
                metals = [name for name in layers if name != layer and not name.startswith("V")]
                if metals:
                    layer = metals[0]
                    width = rule_widths.get(layer, widths[layer])
                extension = width // 2
                index += 2 if orient else 1
    return shapes


def segment_box(start, start_extension, end, end_extension, width):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    if x1 == x2 and y1 == y2:
        reach = max(start_extension, end_extension, half)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    sys.exit(f"eco_route_def: diagonal segment {start} {end}")


# Write one shape as special wiring
# Special paths state their width and end flush with their points, so a rectangle becomes a
# path along its longer side through the middle of its even side.
def special_statement(shape):
    if shape[0] == "via":
        _, layer, name, (x, y), orient = shape
        return f"{layer} 0 ( {x} {y} ) {name}" + (f" {orient}" if orient else "")
    _, layer, (xl, yl, xh, yh) = shape
    width = xh - xl
    height = yh - yl
    if width >= height and height % 2 == 0:
        middle = (yl + yh) // 2
        return f"{layer} {height} ( {xl} {middle} ) ( {xh} {middle} )"
    if width % 2 == 0:
        middle = (xl + xh) // 2
        return f"{layer} {width} ( {middle} {yl} ) ( {middle} {yh} )"
    if height % 2 == 0:
        middle = (yl + yh) // 2
        return f"{layer} {height} ( {xl} {middle} ) ( {xh} {middle} )"
    return None


def read_net_list(path):
    names = []
    with open(path) as stream:
        for line in stream:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    return names


# Escape bus brackets as DEF writes them
def def_name(name):
    if "\\" in name:
        return name
    return re.sub(r"([\[\]])", r"\\\1", name)


# Find the box around the placed cells on the listed nets, widened by a margin
def listed_box(lines, sections, entries, routed, margin):
    places = {}
    for name, entry in split_entries(lines, *sections["COMPONENTS"]):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(line.strip() for line in entry))
        if match:
            places[name] = (int(match.group(1)), int(match.group(2)))
    points = []
    for name, entry in entries:
        if name not in routed:
            continue
        text = " ".join(line.strip() for line in entry)
        start = text.find(" + ")
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", text if start < 0 else text[:start]):
            if instance != "PIN" and instance in places:
                points.append(places[instance])
    if not points:
        sys.exit("eco_route_def: no placed cell on the listed nets")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def touches(shape, box):
    if shape[0] == "via":
        x, y = shape[3]
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]
    xl, yl, xh, yh = shape[2]
    return xl <= box[2] and xh >= box[0] and yl <= box[3] and yh >= box[1]


def hold(arguments):
    lines, sections = read_sections(arguments.input)
    widths, via_layers = read_technology(arguments.lef)
    def_via_layers, _ = read_def_vias(lines, sections.get("VIAS"))
    via_layers.update(def_via_layers)
    rules = read_rules(lines, sections.get("NONDEFAULTRULES"))
    routed = set(def_name(name) for name in read_net_list(arguments.nets))

    special_start, special_end = sections["SPECIALNETS"]
    special_names = {name for name, _ in split_entries(lines, special_start, special_end)}
    net_start, net_end = sections["NETS"]
    entries = split_entries(lines, net_start, net_end)

    box = None
    if arguments.near is not None:
        box = listed_box(lines, sections, entries, routed, arguments.near)
    kept = []
    moved = []
    stripped = 0
    shape_count = 0
    near = 0
    found = set()
    for name, entry in entries:
        if name in special_names:
            kept.append(entry)
            found.add(name)
            continue
        if name in routed:
            # Route a listed net from scratch, since the router keeps the wiring it is given
            text = " ".join(line.strip() for line in entry)
            tokens = re.sub(r"\(", " ( ", re.sub(r"\)", " ) ", text)).split()
            start = wiring_start(tokens)
            if start is not None:
                header = tokens[:start]
                if header and header[-1] == "+":
                    header = header[:-1]
                entry = ["    " + " ".join(header) + " ;\n"]
                stripped += 1
            kept.append(entry)
            found.add(name)
            continue
        text = " ".join(line.strip() for line in entry)
        text = re.sub(r"\(", " ( ", re.sub(r"\)", " ) ", text))
        tokens = text.split()
        start = wiring_start(tokens)
        header = tokens if start is None else tokens[:start]
        if header and header[-1] == ";":
            header = header[:-1]
        rule_widths = {}
        cleaned = []
        skip = 0
        for position, token in enumerate(header):
            if skip:
                skip -= 1
                continue
            if token == "+" and position + 1 < len(header) and header[position + 1] == "NONDEFAULTRULE":
                rule_widths = rules[header[position + 2]]
                skip = 2
                continue
            cleaned.append(token)
        statements = []
        shapes = [] if start is None else net_shapes(tokens[start:], widths, rule_widths, via_layers)
        if box is not None and any(touches(shape, box) for shape in shapes):
            # Keep a neighbour of the change as regular wiring, which the router checks every
            # spacing rule against, fixed so that it is not ripped up
            kept.append([line.replace("+ ROUTED ", "+ FIXED ") for line in entry])
            near += 1
            continue
        if start is not None:
            for shape in shapes:
                statement = special_statement(shape)
                if statement is None:
                    sys.exit(f"eco_route_def: shape {shape} of {name} has odd sides and no special path form")
                statements.append(statement)
        shape_count += len(statements)
        block = ["    " + " ".join(cleaned) + "\n"]
        for position, statement in enumerate(statements):
            block.append(("      + ROUTED " if position == 0 else "      NEW ") + statement + "\n")
        block[-1] = block[-1].rstrip("\n") + " ;\n"
        moved.append(block)

    missing = routed - found
    if missing:
        sys.exit(f"eco_route_def: {len(missing)} listed nets are not in the DEF, first {sorted(missing)[0]}")

    with open(arguments.output, "w") as stream:
        stream.writelines(lines[:special_start])
        stream.write(f"SPECIALNETS {len(special_names) + len(moved)} ;\n")
        stream.writelines(lines[special_start + 1:special_end])
        for block in moved:
            stream.writelines(block)
        stream.writelines(lines[special_end:net_start])
        stream.write(f"NETS {len(kept)} ;\n")
        for entry in kept:
            stream.writelines(entry)
        stream.writelines(lines[net_end:])
    if box is not None:
        log(f"{near} nets near the change held as fixed regular wiring, inside "
            f"({box[0]} {box[1]}) ({box[2]} {box[3]})")
    log(f"{len(moved)} nets held as special wiring ({shape_count} shapes), "
        f"{len(found - special_names)} nets left to route ({stripped} with their old wiring removed), "
        f"written to {arguments.output}")


def splice(arguments):
    lines, sections = read_sections(arguments.input)
    routed_lines, routed_sections = read_sections(arguments.routed)
    names = set(def_name(name) for name in read_net_list(arguments.nets))

    routed_entries = {name: entry for name, entry in split_entries(routed_lines, *routed_sections["NETS"])
                      if name in names}
    missing = names - set(routed_entries)
    if missing:
        sys.exit(f"eco_route_def: {len(missing)} listed nets are missing from the routed DEF")

    # Add the vias that the router made
    _, vias = read_def_vias(lines, sections.get("VIAS"))
    _, routed_vias = read_def_vias(routed_lines, routed_sections.get("VIAS"))
    added_vias = []
    for name, text in routed_vias.items():
        if name not in vias:
            added_vias.append(name)
        elif vias[name] != text:
            sys.exit(f"eco_route_def: via {name} differs between the two DEFs")
    used = set()
    for entry in routed_entries.values():
        used.update(" ".join(entry).split())
    added_vias = [name for name in added_vias if name in used]
    if added_vias and "VIAS" not in sections:
        sys.exit("eco_route_def: the input DEF has no VIAS section to extend")

    output = []
    via_start, via_end = sections.get("VIAS", (None, None))
    net_start, net_end = sections["NETS"]
    replaced = 0
    routed_via_entries = dict(split_entries(routed_lines, *routed_sections["VIAS"])) if added_vias else {}
    index = 0
    while index < len(lines):
        if index == via_start and added_vias:
            count = int(lines[index].split()[1]) + len(added_vias)
            output.append(f"VIAS {count} ;\n")
            output.extend(lines[index + 1:via_end])
            for name in added_vias:
                output.extend(routed_via_entries[name])
            index = via_end
            continue
        if index == net_start:
            output.append(lines[index])
            for name, entry in split_entries(lines, net_start, net_end):
                if name in names:
                    output.extend(routed_entries[name])
                    replaced += 1
                else:
                    output.extend(entry)
            index = net_end
            continue
        output.append(lines[index])
        index += 1
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    log(f"{replaced} routed nets spliced and {len(added_vias)} vias added, written to {arguments.output}")


def compare(arguments):
    before_lines, before_sections = read_sections(arguments.before)
    after_lines, after_sections = read_sections(arguments.after)
    names = set(def_name(name) for name in read_net_list(arguments.nets))
    before = dict(split_entries(before_lines, *before_sections["NETS"]))
    after = dict(split_entries(after_lines, *after_sections["NETS"]))
    before_specials = dict(split_entries(before_lines, *before_sections["SPECIALNETS"]))
    after_specials = dict(split_entries(after_lines, *after_sections["SPECIALNETS"]))

    # The supply nets are compared in SPECIALNETS only. Their pins listed under NETS are read
    # as special connections and are not written there again.
    held = [name for name in before if name not in names and name not in before_specials]
    differ = [name for name in held if after.get(name) != before[name]]
    specials_differ = [name for name in before_specials if after_specials.get(name) != before_specials[name]]
    unrouted = [name for name in names if not any("ROUTED" in line for line in after.get(name, []))]
    log(f"{len(held)} held nets compared, {len(differ)} differ; "
        f"{len(before_specials)} special nets compared, {len(specials_differ)} differ; "
        f"{len(unrouted)} of {len(names)} listed nets without wiring")
    if arguments.routed:
        routed_lines, routed_sections = read_sections(arguments.routed)
        routed = dict(split_entries(routed_lines, *routed_sections["NETS"]))
        changed = [name for name in names if routed.get(name) != after.get(name)]
        log(f"{len(names) - len(changed)} of {len(names)} listed nets read back as written")
        differ += changed
    for name in (differ + specials_differ)[:20]:
        log(f"net differs: {name}")
    if differ or specials_differ or unrouted:
        sys.exit(1)


def widen(arguments):
    names = read_net_list(arguments.nets)
    listed = set(names)
    added = []
    with open(arguments.report) as stream:
        for line in stream:
            if not line.strip().startswith("srcs:"):
                continue
            for token in line.split()[1:]:
                kind, _, name = token.partition(":")
                if kind == "net" and name not in listed and name not in ("VDD", "VSS"):
                    listed.add(name)
                    added.append(name)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(names + added) + "\n")
    log(f"{len(added)} held nets in the router's violations join the {len(names)} listed nets")


# Print the window of the change: the listed nets' cells, widened by a margin
def window(arguments):
    lines, sections = read_sections(arguments.input)
    routed = set(def_name(name) for name in read_net_list(arguments.nets))
    entries = split_entries(lines, *sections["NETS"])
    print(" ".join(str(value) for value in listed_box(lines, sections, entries, routed, arguments.margin)))


# Read a router marker report into (type, layer, box, sources) keys
def read_markers(path):
    markers = []
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    index = 0
    while index < len(lines):
        kind = re.fullmatch(r"violation type: (.+)", lines[index])
        if not kind or index + 2 >= len(lines):
            sys.exit(f"eco_route_def: unparsed marker line in {path}: {lines[index][:80]}")
        sources = re.fullmatch(r"srcs:(.*)", lines[index + 1])
        box = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", lines[index + 2])
        if not sources or not box:
            sys.exit(f"eco_route_def: unparsed marker in {path} at: {lines[index][:80]}")
        markers.append((kind.group(1), box.group(5), box.groups()[:4], tuple(sorted(sources.group(1).split()))))
        index += 3
    return markers


# Stop on any marker that the ECO added between a routed net and a held one
# The scratch session's router sees held wiring far from the change only as special wiring, and
# checks no corner spacing against it, so markers between a listed net and a held net are the
# ones that it cannot have seen. Other added markers (one net alone, or two listed nets, which the
# router checked against each other) are listed and left to sign-off.
def markers(arguments):
    before = read_markers(arguments.before)
    after = read_markers(arguments.after)
    listed = set(read_net_list(arguments.nets)) | set(def_name(name) for name in read_net_list(arguments.nets))
    known = set(before)
    added = [marker for marker in after if marker not in known]
    blocking = []
    for marker in added:
        nets = {source.partition(":")[2] for source in marker[3] if source.startswith("net:")}
        if nets & listed and nets - listed:
            blocking.append(marker)
    log(f"{len(before)} markers in the window before the change, {len(after)} after, {len(added)} added, "
        f"{len(blocking)} of them between a routed net and a held net")
    for marker in added[:40]:
        kind, layer, box, sources = marker
        tag = "blocking" if marker in blocking else "left to sign-off"
        log(f"added marker ({tag}): {kind} on {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]}): "
            f"{' '.join(sources)}")
    if blocking:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--input", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--near", type=int)
    command = commands.add_parser("splice")
    command.add_argument("--input", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--routed")
    command.add_argument("--nets", required=True)
    command = commands.add_parser("widen")
    command.add_argument("--nets", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("window")
    command.add_argument("--input", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--margin", type=int, required=True)
    command = commands.add_parser("markers")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare, "widen": widen, "window": window,
     "markers": markers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
