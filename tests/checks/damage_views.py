#!/usr/bin/env python3
"""Damaged hand-off views"""

import re
import sys

lef_in, lib_in, lef_out, lib_out = sys.argv[1:5]

# Drop one pin and move another by 1 um
with open(lef_in) as stream:
    lef = stream.read()
lef, dropped = re.subn(r"^  PIN intensity_tvalid\n.*?^  END intensity_tvalid\n", "", lef, flags=re.M | re.S)
pin = re.search(r"^  PIN pixel_tvalid\n.*?^  END pixel_tvalid\n", lef, re.M | re.S)
if dropped != 1 or not pin:
    sys.exit("Test: the abstract has no pin intensity_tvalid or pixel_tvalid")
moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
               lambda m: f"RECT  {m[1]} {float(m[2]) + 1:g} {m[3]} {float(m[4]) + 1:g}", pin.group(0))
lef = lef.replace(pin.group(0), moved)
with open(lef_out, "w") as stream:
    stream.write(lef)
print("Test: pin intensity_tvalid dropped and pixel_tvalid moved 1 um north in the abstract")

# Strip the arcs of one output
with open(lib_in) as stream:
    lib = stream.read()
pin = re.search(r'^    pin\("intensity_tlast"\) \{\n.*?^    \}\n', lib, re.M | re.S)
if not pin:
    sys.exit("Test: the model has no pin intensity_tlast")
stripped = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", "", pin.group(0), flags=re.M | re.S)
lib = lib.replace(pin.group(0), stripped)
with open(lib_out, "w") as stream:
    stream.write(lib)
print("Test: the arcs of intensity_tlast stripped from the model")
