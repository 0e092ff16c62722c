#!/usr/bin/env python3
"""Copies a SPEF without the parasitics of one clock net, so that the flat view has a loaded
driver without wires. The flat timing figures must fail on it.
Usage: figures_drop_spef_net.py IN.spef OUT.spef
"""
import re
import sys

source, target = sys.argv[1:3]
names = {}
dropped = None
skipping = False
with open(source) as text, open(target, "w") as out:
    for line in text:
        match = re.match(r"\*(\d+) (\S+)$", line)
        if match:
            names[match[1]] = match[2]
        match = re.match(r"\*D_NET \*(\d+) ", line)
        if match and dropped is None and names.get(match[1], "").startswith("clknet_leaf"):
            dropped = names[match[1]]
            skipping = True
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
if dropped is None:
    sys.exit("no clock leaf net in " + source)
print("dropped " + dropped)
