{
  "top": "kimberley_mic",
  "files": [
    "rtl/mic_pkg.sv",
    "rtl/mic_sync.sv",
    "rtl/mic_reset_sync.sv",
    "rtl/mic_clock_gate.sv",
    "rtl/mic_sram.sv",
    "rtl/mic_bist_ctrl.sv",
    "rtl/mic_ring_node.sv",
    "rtl/mic_cfg_link.sv",
    "rtl/mic_sector_schedule.sv",
    "rtl/mic_sector_bank.sv",
    "rtl/mic_sector_cells.sv",
    "rtl/mic_sector_layer.sv",
    "rtl/mic_sector_lanes.sv",
    "rtl/mic_sector_result.sv",
    "rtl/mic_sector_config.sv",
    "rtl/mic_sector.sv",
    "rtl/mic_extrap_regs.sv",
    "rtl/mic_extrap_table.sv",
    "rtl/mic_extrap_window.sv",
    "rtl/mic_extrap_overlap.sv",
    "rtl/mic_extrap_assign.sv",
    "rtl/mic_extrap.sv",
    "rtl/mic_top_reset.sv",
    "rtl/mic_top_frame.sv",
    "rtl/mic_top_stream.sv",
    "rtl/mic_top_edge_link.sv",
    "rtl/mic_top_muon.sv",
    "rtl/mic_top_lane_bus.sv",
    "rtl/mic_top_result_bus.sv",
    "rtl/mic_top_merge.sv",
    "rtl/mic_top_bist_watch.sv",
    "rtl/mic_top_registers.sv",
    "rtl/kimberley_mic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.693,
      "target_ns": 0.693
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kimberley_mic_tb",
    "files": [
      "model/mic_model.sv",
      "tb/kimberley_mic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=lanes",
      "+test=edges",
      "+test=markers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=traffic_writes",
      "+test=no_data",
      "+test=table_reset",
      "+test=bist_starts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mic_model.sv",
  "macros": [
    "fakeram_256x128",
    "mic_sector",
    "mic_extrap"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kimberley_mic.tcl",
    "sdc": [
      "constraints/kimberley_mic/func.sdc",
      "constraints/kimberley_mic/bist.sdc",
      "constraints/kimberley_mic/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
