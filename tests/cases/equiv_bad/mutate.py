import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# the first two-input AND of the netlist becomes an OR of the same threshold
gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_(\w+)\s+(\S+)\s*\(", text, re.M)
if gate is None:
    sys.exit("mutate: no AND2x2 cell in " + source)
start = gate.start(0) + len(gate.group(1))
text = text[:start] + text[start:].replace("AND2x2", "OR2x2", 1)
open(target, "w").write(text)
print("instance " + gate.group(3) + ": AND2x2_ASAP7_75t_" + gate.group(2) + " to OR2x2_ASAP7_75t_" + gate.group(2))
