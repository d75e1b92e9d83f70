import re
import sys

liberty_in, liberty_out, lef_in, lef_out = sys.argv[1:]

# the setup arc of cal_data[0] for a rising input, 5 ps later in every entry
text = open(liberty_in).read()
pin = text.find('pin("cal_data[0]")')
end = text.find("pin(", pin + 1)
setup = text.find("timing_type : setup_rising;", pin, end)
table = text.find("rise_constraint(", setup, end)
values = re.compile(r"values\((.*?)\);", re.S).search(text, table, end)
if min(pin, setup, table) < 0 or values is None:
    sys.exit("edit_views: no setup arc of cal_data[0] in " + liberty_in)
later = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 5.0:g}", values.group(1))
open(liberty_out, "w").write(text[:values.start(1)] + later + text[values.end(1):])
print("liberty: setup_rising rise_constraint of cal_data[0] 5 ps later")

# the pin of mu_valid one M4 track (0.048 um) higher
lines = open(lef_in).read().split("\n")
start = lines.index("  PIN mu_valid")
for number in range(start, len(lines)):
    if lines[number].strip().startswith("RECT"):
        x1, y1, x2, y2 = (float(value) for value in lines[number].split()[1:5])
        lines[number] = f"        RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
        break
else:
    sys.exit("edit_views: no shape of mu_valid in " + lef_in)
open(lef_out, "w").write("\n".join(lines))
print(f"lef: mu_valid from y {y1:g} to {y1 + 0.048:g}")
