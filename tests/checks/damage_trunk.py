#!/usr/bin/env python3
"""Clock trunk dropped to lower layers"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

# Move the first trunk net from M7 to M3 and the second from M6 to M4
for net, old, new in (("core_clk_root_net_0", "M7", "M3"), ("core_clk_root_net_1", "M6", "M4")):
    match = re.search(rf"^\s*- {net} .*?;\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"Test: no net {net} in {source}")
    text = text.replace(match.group(0), re.sub(rf"\b{old}\b", new, match.group(0)))
    print(f"Test: {net} moved from {old} to {new}")
with open(target, "w") as stream:
    stream.write(text)
