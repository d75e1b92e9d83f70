#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import netlist_edit as edit

# the BIST controller's running flop holds its own value, so neither reset nor start can set it
netlist, output = sys.argv[1:3]
text = open(netlist).read()
flop = "u_table.u_bist.running$_SDFFE_PP0P_"
state = edit.pin_net(text, flop, "QN")
text = edit.connect(text, flop, "D", "xprop_case_hold")
text = edit.append(text, [
    "wire xprop_case_hold;",
    f"INVx1_ASAP7_75t_R xprop_case_invert (.A({state}), .Y(xprop_case_hold));",
])
open(output, "w").write(text)
print(f"xprop_no_reset: {flop} holds its own value")
