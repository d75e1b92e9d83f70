# flat timing (ps)
set limit(setup_slack) 0.0
set limit(hold_slack) 0.0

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
