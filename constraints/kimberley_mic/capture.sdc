# Scan capture: the project's own flat timing reads this mode; the sign-off command's modes are
# function, BIST and shift. test_mode is 1 as in shift and scan_en is 0, so that the capture cycle
# (the functional logic into D, with the test controls of shift) is timed at the tester's 250 MHz.
# The switch of scan_en between shift and capture is measured on its own by the flat timing run.

# clocks
# both clocks run at 250 MHz in capture as in shift
create_clock -name core_clk -period 4000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# clock crossings
# the two clocks are unrelated and every crossing goes through a synchronizer or a held
# handshake word, so each path is bounded to one functional core period of logic and wire instead
set_max_delay -ignore_clock_latency 693 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 693 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold between unrelated clocks has no edge to hold against
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# reset pins
# both resets are asserted asynchronously and reach only their synchronizers and the
# test bypass, so the wire from each pin is bounded to one functional core period
set_max_delay -ignore_clock_latency 693 -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous pin has no edge to hold against
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# test_mode is 1 as in shift: the resets follow their pins, and the clock gates of the top and the
# sectors stay open; those of the extrapolation partition follow scan_en and their own enables
set_case_analysis 1 [get_ports test_mode]
# the capture cycle
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# calorimeter, south edge
set_input_delay {*}$core -max 380 [get_ports cal_*]
set_input_delay {*}$core -min 0 [get_ports cal_*]

# muons and results, west edge
set_input_delay {*}$core -max 280 [get_ports mu_*]
set_input_delay {*}$core -min 0 [get_ports mu_*]
set_output_delay {*}$core -max 300 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# register ring, north edge
set_input_delay {*}$ring -max 1800 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains, north edge
# the top's own chains come first, then those of u_extrap and of each sector in the package's
# order, and the ring_clk flops fill the lowest-numbered chains of every level
set ring_chains {0 23 24 31 69 107 145}
set ring_scan_in {}
set ring_scan_out {}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$ring -max 1800 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 1800 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out
set_input_delay {*}$core -max 1800 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1800 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

