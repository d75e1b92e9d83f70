# The top's drop at a sector's pins that takes the sum over 3%, a sector missing from the VSS
# voltages, a VSS row of another sector whose voltage does not parse, and an extrapolation run
# without its VSS drop.
import json
import os
import sys

out = sys.argv[1]
os.makedirs(f"{out}/ir", exist_ok=True)


def voltages(rail, pins):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [f"FILLER_0_{index},{rail},M1,{index}.0000,1.3500,{0.629 if rail == 'VDD' else 0.001:f}" for index in range(4)]
    lines += [f"{instance},{rail},M1,100.0000,197.0000,{volts}" for instance, volts in pins]
    with open(f"{out}/ir/{rail}.voltage.csv", "w") as table:
        table.write("\n".join(lines) + "\n")


with open(f"{out}/ir/VDD.log", "w") as log:
    log.write("Net              : VDD\nSupply voltage   : 6.30e-01 V\nWorstcase IR drop: 1.40e-02 V\n")
voltages("VDD", [("u_sector0", "0.620000"), ("u_sector0", "0.621000"), ("u_sector1", "0.614000"),
                 ("u_sector2", "0.621000"), ("u_sector3", "0.621000"), ("u_extrap", "0.625000")])
voltages("VSS", [("u_sector0", "0.009000"), ("u_sector1", "0.008000"), ("u_sector3", "-nan"),
                 ("u_extrap", "0.004000")])


def run(path, drops):
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{pct} % (at most 1), 5.0 mV at x (1.0, 2.0)"}
             for rail, pct in drops.items()]
    with open(path, "w") as report:
        json.dump({"name": os.path.basename(path), "checks": {"ir": {"status": "pass", "items": items}}}, report)


run(f"{out}/mic_sector.json", {"VDD": 0.85, "VSS": 0.80})
run(f"{out}/mic_extrap.json", {"VDD": 0.51})
