{
  "top": "uplink_decoder",
  "files": [
    "rtl/uld_pkg.sv",
    "rtl/uld_tmr_reg.sv",
    "rtl/uld_gated_tmr_reg.sv",
    "rtl/uld_clock_gate.sv",
    "rtl/uld_sync.sv",
    "rtl/uld_reset_sync.sv",
    "rtl/uld_sram.sv",
    "rtl/uld_lane_rx.sv",
    "rtl/uld_tag_store.sv",
    "rtl/uld_frame_buffer.sv",
    "rtl/uld_rmw.sv",
    "rtl/uld_scrubber.sv",
    "rtl/uld_lane_buffer.sv",
    "rtl/uld_locator.sv",
    "rtl/uld_chien.sv",
    "rtl/uld_corrector.sv",
    "rtl/uld_bch_decoder.sv",
    "rtl/uld_readout.sv",
    "rtl/uld_ahb_slave.sv",
    "rtl/uld_regs.sv",
    "rtl/uld_reset_gen.sv",
    "rtl/uld_control.sv",
    "rtl/uplink_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uplink_decoder_tb",
    "files": [
      "tb/uld_model_pkg.sv",
      "tb/uplink_decoder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=lock",
      "+test=stalls",
      "+test=registers +hclk_ns=25.2",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=lanes",
      "+test=inject_reset",
      "+test=inject_sram",
      "+test=corrections"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/uld_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}