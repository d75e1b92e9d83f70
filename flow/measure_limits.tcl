# flat timing (ps)
set limit(setup_slack) 0.0
set limit(hold_slack) 0.0
# A change of scan_en comes within the scan ports' budget of 1.8 ns after the start of a 4 ns tester
# cycle that has no clock pulse: it may take up to 6.2 ns to settle before the next pulse at the
# block's pins (ps). The pulse before that cycle lies over 4 ns before the change, so hold is not at risk.
set limit(scan_en_lead) 6200.0

# core_clk tree from the block pin, flat (ps)
set limit(insertion) 640.0
set limit(skew) 120.0
set limit(port_offset) 30.0
# SRAM clock pins lead the mean of the flops that drive their inputs by this much at SS
set limit(sram_lead_min) 30.0
set limit(sram_lead_max) 40.0

# cells and floorplan
set limit(slvt_share) 0.25
set limit(utilization_plan) 0.63
set limit(utilization_max) 0.76
set limit(channel_max) 12.0
