#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import netlist_edit as edit

# chain 5: SI of the 200th flop from scan_out left undriven
netlist, order, output = sys.argv[1:4]
text = open(netlist).read()
flop = edit.chain_order(order, 5)[199]
text = edit.connect(text, flop, "SI", "scan_case_open")
text = edit.append(text, ["wire scan_case_open;"])
open(output, "w").write(text)
print(f"scan_open_chain: SI of {flop} left open")
