#!/usr/bin/env python3
"""Clock trunk layers"""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", default=r"core_clk_root_net_\d+")
parser.add_argument("--vertical", default="M1 M3 M5 M7 M9")
parser.add_argument("--upper", default="M6 M7")
parser.add_argument("--limit", type=float, default=90.0)
options = parser.parse_args()


def stop(figure):
    print(f"CHECK trunk FAIL: {figure}")
    sys.exit(1)


# Read the trunk's routed segments
print(f"Trunk: layout {options.def_path}")
try:
    with open(options.def_path) as stream:
        text = stream.read()
except OSError as error:
    stop(f"cannot read {options.def_path}: {error.strerror}")
start = text.find("\nNETS ")
if start < 0:
    stop(f"{options.def_path} has no net section")
pattern = re.compile(rf"^\s*- ({options.nets}) (.*?);\s*$", re.M | re.S)
lengths = {}
for match in pattern.finditer(text, start):
    name, body = match.groups()
    if "+ ROUTED" not in body:
        stop(f"net {name} is not routed")
    horizontal, vertical = Counter(), Counter()
    for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        x = y = None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            next_x = x if px == "*" else int(px)
            next_y = y if py == "*" else int(py)
            if x is not None:
                horizontal[layer] += abs(next_x - x)
                vertical[layer] += abs(next_y - y)
            x, y = next_x, next_y
    lengths[name] = (horizontal, vertical)
if not lengths:
    stop(f"no net matches {options.nets}")

# Sum the wire by layer
total = Counter()
vertical_total = Counter()
for name, (horizontal, vertical) in sorted(lengths.items()):
    wire = horizontal + vertical
    total += wire
    vertical_total += vertical
    print(f"Trunk: {name} " + " ".join(f"{layer} {wire[layer] / 1000:.1f}" for layer in sorted(wire))
          + f" um, {sum(wire.values()) / 1000:.1f} um")
length = sum(total.values())
upper = sum(total[layer] for layer in options.upper.split())
vertical_length = sum(vertical_total.values())
on_m7 = vertical_total["M7"]
upper_share = 100.0 * upper / length if length else 0.0
vertical_share = 100.0 * on_m7 / vertical_length if vertical_length else 0.0
failures = []
for key, share, what in (("upper", upper_share, f"on {options.upper}"),
                         ("vertical", vertical_share, "of the vertical wire on M7")):
    passed = share >= options.limit
    print(f"{'PASS' if passed else 'FAIL'} {key}: {share:.1f}% {what}, at least {options.limit:.0f}%")
    if not passed:
        failures.append(f"{key} {share:.1f}%")
print(f"Trunk: {len(lengths)} nets, {length / 1000:.1f} um, {vertical_length / 1000:.1f} um vertical")
if failures:
    stop("; ".join(failures))
print("CHECK trunk PASS")
