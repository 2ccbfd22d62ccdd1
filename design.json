{
  "top": "penola_dsc",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x64.v",
    "rtl/sram_256x32.v",
    "rtl/frame_timer.v",
    "rtl/sample_packer.v",
    "rtl/delay_model.v",
    "rtl/delay_buffer.v",
    "rtl/frame_scheduler.v",
    "rtl/frame_reader.v",
    "rtl/delay_path.v",
    "rtl/slope_queue.v",
    "rtl/phase_slope.v",
    "rtl/sine_table.v",
    "rtl/rotator.v",
    "rtl/lane_registers.v",
    "rtl/penola_lane.v",
    "rtl/apb_slave.v",
    "rtl/register_bridge.v",
    "rtl/spectrum_transport.v",
    "rtl/penola_dsc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "penola_dsc_tb",
    "files": [
      "tb/penola_dsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unaligned_step",
      "+test=one_lane_step",
      "+test=table_access",
      "+test=presetn_transfer",
      "+test=deferral",
      "+test=rst_mid_traffic",
      "+test=resets_together",
      "+test=saturation",
      "+test=late_epoch",
      "+test=registers",
      "+test=long_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/penola_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/penola_dsc/setup.tcl",
    "sdc": [
      "constraints/penola_dsc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
