#!/bin/sh
set -eu

level=$1
netlist=$2
stages=$3
work=$4
blackboxes=$5
removed_ports=$6
threads=$7
shift 7

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib* $lib_dir/fakeram_256x128.lib)

for input in "$netlist" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "equiv: $input is missing" >&2
        exit 5
    fi
done

# the checker refuses links and inputs beside its job, so it runs in the real folder with the inputs below it
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# reference from the rtl, with the ports that the netlist drives otherwise left out
lib_words=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
box_words=$(for box in $blackboxes; do printf ' --blackbox %s' "$box"; done)
port_words=$(for port in $removed_ports; do printf ' --remove-port %s' "$port"; done)
gatesyn ref --top "$level" $lib_words $box_words $port_words --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/findings.txt" "$@"

# the same ports become plain wires of the netlist, as once stitched they carry the chains
python3 - "$netlist" "$work/in/net.v" "$level" $removed_ports <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
removed = sys.argv[4:]
text = open(source).read()
header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("equiv: no module " + top + " in " + source)
ports = [port for port in re.split(r"\s*,\s*", header.group(1).strip()) if port not in removed]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
for port in removed:
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit("equiv: no " + port + " output in " + source)
open(target, "w").write(text)
EOF
cp -r "$stages" "$work/in/stages"

# any x the rtl writes, or leaves undriven, is a don't-care of the reference
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: $threads
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# only exit 0 is a proof, and result.txt says how the check ended in plain words
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", ""))' report.json 2>/dev/null || true)
case "$status:$verdict" in
    0:EQUIVALENT) result="equivalent" ;;
    1:NOT-EQUIVALENT) result="not equivalent" ;;
    2:*) result="no answer" ;;
    *) result="failed to run (exit $status, verdict '$verdict')" ;;
esac
echo "$level: $result in $seconds s, $(grep -o 'Verdict: .*' equiv.log | tail -n 1)" | tee result.txt
if [ "$result" = "equivalent" ]; then
    exit 0
fi
if [ "$status" -eq 0 ]; then
    status=5
fi
exit "$status"
