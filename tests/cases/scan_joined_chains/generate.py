#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import netlist_edit as edit

# chain 2 runs on into chain 3: its flop next to scan_in[2] takes the QN of the flop next to scan_out[3]
netlist, order, output = sys.argv[1:4]
text = open(netlist).read()
entry = edit.chain_order(order, 2)[-1]
last = edit.chain_order(order, 3)[0]
text = edit.connect(text, entry, "SI", edit.pin_net(text, last, "QN"))
open(output, "w").write(text)
print(f"scan_joined_chains: SI of {entry} from QN of {last}")
