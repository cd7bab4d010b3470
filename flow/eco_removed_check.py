#!/usr/bin/env python3
"""Compare the gates an ECO removed with the frozen check's exceptions."""

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--config", required=True)
parser.add_argument("--removed", required=True)
arguments = parser.parse_args()

with open(arguments.config, "rb") as stream:
    excepted = set(tomllib.load(stream).get("frozen", {}).get("except", []))
with open(arguments.removed) as stream:
    removed = set(stream.read().split())
print(f"Removed gates: {len(removed)} removed, {len(excepted)} excepted in {arguments.config}")
for name in sorted(removed - excepted):
    print(f"FAIL removed but not excepted: {name}")
for name in sorted(excepted - removed):
    print(f"FAIL excepted but not removed: {name}")
if removed != excepted or not removed:
    sys.exit(1)
print("PASS removed gates equal the exceptions")
