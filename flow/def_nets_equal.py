#!/usr/bin/env python3
"""Compare the signal nets of two DEF files, pins and wiring."""

import argparse
import sys


def signal_nets(path):
    nets = {}
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split("\n    - ")[1:]:
        tokens = entry.split()
        nets[tokens[0]] = " ".join(tokens)
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()

first = signal_nets(arguments.first)
second = signal_nets(arguments.second)
supplies = {"VDD", "VSS"}
differ = sorted(name for name in set(first) | set(second)
                if name not in supplies and first.get(name) != second.get(name))
for name in differ[:20]:
    print(f"Nets: differs {name}")
print(f"Nets: {len(set(first) - supplies)} signal nets compared, {len(differ)} differ")
if differ or not first:
    sys.exit(1)
