#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import netlist_edit as edit

# chain 4: two neighbouring flops change places, so the chain keeps its length, its ends and its polarity
netlist, order, output = sys.argv[1:4]
text = open(netlist).read()
flops = edit.chain_order(order, 4)
for at in range(len(flops) // 2, len(flops) - 2):
    after, second, first = flops[at:at + 3]
    if (edit.pin_net(text, second, "SI") == edit.pin_net(text, first, "QN")
            and edit.pin_net(text, after, "SI") == edit.pin_net(text, second, "QN")):
        break
else:
    sys.exit("scan_description_swap: no three flops of chain 4 joined without a buffer")
entry = edit.pin_net(text, first, "SI")
text = edit.connect(text, second, "SI", entry)
text = edit.connect(text, first, "SI", edit.pin_net(text, second, "QN"))
text = edit.connect(text, after, "SI", edit.pin_net(text, first, "QN"))
open(output, "w").write(text)
print(f"scan_description_swap: {second} now ahead of {first} in chain 4")
