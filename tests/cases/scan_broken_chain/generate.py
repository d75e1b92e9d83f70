#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import netlist_edit as edit

# chain 3: SI of the 100th flop from scan_out tied to 0
netlist, order, output = sys.argv[1:4]
text = open(netlist).read()
flop = edit.chain_order(order, 3)[99]
text = edit.connect(text, flop, "SI", "1'b0")
open(output, "w").write(text)
print(f"scan_broken_chain: SI of {flop} tied to 0")
