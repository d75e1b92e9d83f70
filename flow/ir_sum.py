import argparse
import json
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="static drop of each partition copy: the top's at its pins plus its own")
parser.add_argument("--top", required=True, help="the top's sign-off ir folder")
parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=REPORT",
                    help="a partition and the report.json of its own sign-off run")
parser.add_argument("--instance", action="append", default=[], metavar="INSTANCE=LEVEL")
parser.add_argument("--limit", type=float, required=True, help="percent of the supply, per rail")
arguments = parser.parse_args()

RAILS = ("VDD", "VSS")
failures = 0


def report(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    failures += 0 if ok else 1


def finish():
    print(f"measure: {failures} failed")
    sys.exit(1 if failures else 0)


instances = dict(pair.split("=", 1) for pair in arguments.instance)
reports = dict(pair.split("=", 1) for pair in arguments.partition)
if not instances:
    report(False, "input/instances", "no partition instance given")
for instance, level in instances.items():
    if level not in reports:
        report(False, f"input/{instance}", f"no sign-off report given for {level}")

# supply from the solver's own log of the VDD run
top = Path(arguments.top)
supply = None
log = top / "VDD.log"
if log.is_file():
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M)
    if found:
        supply = float(found[1])
if not supply:
    report(False, "input/supply", f"{log} states no supply voltage")
    finish()

# the top's worst pin voltage of each partition instance, per rail
top_drop = {}
for rail in RAILS:
    path = top / f"{rail}.voltage.csv"
    if not path.is_file():
        report(False, f"input/{rail}", f"{path} is missing")
        continue
    worst = {}
    with open(path) as table:
        header = table.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            report(False, f"input/{rail}", f"{path} has an unknown header: {header}")
            continue
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                report(False, f"input/{rail}", f"{path} line {number} does not parse: {line.strip()}")
                break
            if fields[0] not in instances:
                continue
            try:
                volts = float(fields[5])
            except ValueError:
                volts = math.nan
            if not math.isfinite(volts):
                report(False, f"input/{fields[0]}/{rail}", f"{path} line {number} has no voltage: {line.strip()}")
                worst[fields[0]] = math.nan
                continue
            drop = supply - volts if rail == "VDD" else volts
            worst[fields[0]] = max(drop, worst.get(fields[0], drop))
    for instance in instances:
        if instance in worst and math.isnan(worst[instance]):
            continue
        if instance in worst:
            top_drop[instance, rail] = 100.0 * worst[instance] / supply
        else:
            report(False, f"input/{instance}/{rail}", f"{path} has no pin of {instance}")

# each partition's own worst drop, from the items of its ir check
own_drop = {}
for level, path in reports.items():
    try:
        items = json.loads(Path(path).read_text())["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report(False, f"input/{level}", f"{path} holds no ir check ({error})")
        continue
    for rail in RAILS:
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        found = re.match(r"\s*([\d.]+) %", texts[0]) if texts else None
        if found:
            own_drop[level, rail] = float(found[1])
        else:
            report(False, f"input/{level}/{rail}", f"{path} has no drop/{rail} item with a percentage")

print(f"supply {supply:g} V, limit {arguments.limit:g}% per rail")
print(f"{'instance':<12} {'rail':<5} {'top':>7} {'own':>7} {'sum':>7}")
for instance, level in instances.items():
    for rail in RAILS:
        if (instance, rail) not in top_drop or (level, rail) not in own_drop:
            continue
        at_top = top_drop[instance, rail]
        own = own_drop[level, rail]
        print(f"{instance:<12} {rail:<5} {at_top:6.3f}% {own:6.3f}% {at_top + own:6.3f}%")
        report(at_top + own <= arguments.limit, f"ir/{instance}/{rail}",
               f"{at_top:.3f}% at the top and {own:.3f}% in {level}, {at_top + own:.3f}% against at most {arguments.limit:g}%")
finish()
