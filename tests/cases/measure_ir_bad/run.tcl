# The case loop runs each script in the layout tool, so this one hands the case to the Python script.
set case $::env(MEASURE_IR_CASE)
set arguments [list --top $case/ir --limit 3.0 --partition mic_sector=$case/mic_sector.json \
  --partition mic_extrap=$case/mic_extrap.json --instance u_sector0=mic_sector --instance u_sector1=mic_sector \
  --instance u_sector2=mic_sector --instance u_sector3=mic_sector --instance u_extrap=mic_extrap]
set pipe [open |[list python3 flow/ir_sum.py {*}$arguments 2>@1]]
puts -nonewline [read $pipe]
exit [catch {close $pipe}]
