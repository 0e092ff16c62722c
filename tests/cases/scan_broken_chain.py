#!/usr/bin/env python3
"""Breaks the rx_clk scan chain of a lane netlist without changing its wiring: the scan enable
of the flop that scan_in[1] feeds is tied low, so that flop never shifts.

The scan shift simulation must fail on the result, on chain 1 alone.
Usage: scan_broken_chain.py IN.v OUT.v
"""
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"\n\s*SDFH\w+\s+\S+\s*\(([^;]*?)\.SI\(scan_in\[1\]\)\);", text)
if not flop:
    sys.exit("no flop takes scan_in[1] in " + sys.argv[1])
broken = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(0))
open(sys.argv[2], "w").write(text.replace(flop.group(0), broken))
