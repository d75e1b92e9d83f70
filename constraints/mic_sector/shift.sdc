# clocks
# both clocks run at 250 MHz while the chains shift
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

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macro has a typical view only, so its arcs carry a further 10%
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x128]

# test controls
# shift selects the scan inputs of every flop and lets test_mode drive the resets
set_case_analysis 1 [get_ports test_mode]
# the chains shift for the whole mode
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 30 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# strapped sector number
# The top ties sector_id to the sector's place and the pins never switch, which an assertion in the
# RTL checks. They are bounded like an asynchronous input, and have no edge to hold against.
set_max_delay -ignore_clock_latency 400 -from [get_ports sector_id*]
set_false_path -hold -from [get_ports sector_id*]

# resets from the top's distribution flops
# ring_rst also reaches the core side's synchronizer, so it keeps the short budget of a
# neighbouring flop rather than the ring's, which the crossing bound could not meet
set_input_delay {*}$core -max 280 [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]
set_input_delay {*}$ring -max 280 [get_ports ring_rst]
set_input_delay {*}$ring -min 0 [get_ports ring_rst]

# stream and lane bus in, results out
set core_inputs [get_ports -filter "direction == input" {frame str_* lane_*}]
set_input_delay {*}$core -max 280 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {res_* test_bist_busy}]
set_output_delay {*}$core -max 280 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring
set_input_delay {*}$ring -max 1800 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains
# the ring_clk flops fill the lowest-numbered chains (one chain here) and the core_clk flops the rest
set ring_scan_in {}
set ring_scan_out {}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain < 1} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$ring -max 2000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 2000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
