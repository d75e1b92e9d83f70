#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import netlist_edit as edit

# chain 6: SI of the 150th flop from scan_out tied to 1
netlist, order, output = sys.argv[1:4]
text = open(netlist).read()
flop = edit.chain_order(order, 6)[149]
text = edit.connect(text, flop, "SI", "1'b1")
open(output, "w").write(text)
print(f"scan_description_broken: SI of {flop} tied to 1")
