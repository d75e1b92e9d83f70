#!/usr/bin/env python3

import sys

# the committed extrapolation description with chain 0 moved to core_clk, which the shift cannot see
description, output = sys.argv[1:3]
text = open(description).read()
old = "chain 0\n  scan_in     scan_in[0]\n  scan_out    scan_out[0]\n  clock       ring_clk, rising edge\n"
if old not in text:
    sys.exit("scan_description_stale: chain 0 of the description does not start as expected")
open(output, "w").write(text.replace(old, old.replace("ring_clk", "core_clk")))
print("scan_description_stale: chain 0 described on core_clk")
