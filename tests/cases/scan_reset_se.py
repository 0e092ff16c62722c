#!/usr/bin/env python3
"""Ties the scan enable of the first rx_clk scan flop of a lane netlist to the lane's rx_rst_n.

While rx_rst_n is held high the copy shifts as the original does; once the scan shift
simulation changes the raw resets during shift, that flop takes its D input whenever rx_rst_n
is low, and chain 1 (rx_clk) must fail, alone.
Usage: scan_reset_se.py IN.v OUT.v
"""
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"\n\s*SDFH\w+\s+\S+\s*\(\.CLK\(clknet_\w*rx_clk\)[^;]*?\.SE\(([^()]*)\)", text)
if not flop:
    sys.exit("no scan flop on rx_clk in " + sys.argv[1])
start, end = flop.span(1)
text = text[:start] + "rx_rst_n" + text[end:]
open(sys.argv[2], "w").write(text)
