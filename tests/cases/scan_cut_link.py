#!/usr/bin/env python3
"""Cuts the first link of the rx_clk scan chain through lane 2 in a top netlist (chain 7), or of
the rx_clk chain in a lane netlist (chain 1), by tying the link's input low.

At the top the link is lane 2's scan_in[1] pin, so the cut lies on the lane boundary. In the lane
it is the first cell that takes scan_in[1]. The scan shift simulation must fail on the result,
on that chain alone.
Usage: scan_cut_link.py IN.v OUT.v
"""
import re
import sys

text = open(sys.argv[1]).read()
lane = re.search(r"\n\s*ulc_lane\s+u_lane2\s*\(.*?\);", text, re.S)
if lane:
    scan_in = re.search(r"\.scan_in\(\{([^{}]*)\}\)", lane.group(0))
    if not scan_in:
        sys.exit("no scan_in bus on u_lane2 in " + sys.argv[1])
    # most significant bit first: scan_in[2], scan_in[1], scan_in[0]
    nets = [net.strip() for net in scan_in.group(1).split(",")]
    nets[1] = "1'b0"
    cut = lane.group(0).replace(scan_in.group(0), ".scan_in({" + ", ".join(nets) + "})")
    text = text.replace(lane.group(0), cut)
else:
    text, count = re.subn(r"\.(\w+)\(\s*scan_in\[1\]\s*\)", r".\1(1'b0)", text, count=1)
    if not count:
        sys.exit("no cell takes scan_in[1] in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
