{
  "top": "bbmux_chip",
  "files": [
    "rtl/bbmux_clock_gate.sv",
    "rtl/bbmux_clock_mux.sv",
    "rtl/bbmux_sync.sv",
    "rtl/bbmux_reset_sync.sv",
    "rtl/bbmux_scan_out.sv",
    "rtl/bbmux_test_mux.sv",
    "rtl/bbmux_sram_sp.sv",
    "rtl/bbmux_sram_tp.sv",
    "rtl/bbmux_clk_rst.sv",
    "rtl/bbmux_in_port.sv",
    "rtl/bbmux_in_fifo.sv",
    "rtl/bbmux_adapter.sv",
    "rtl/bbmux_buffer.sv",
    "rtl/bbmux_meta.sv",
    "rtl/bbmux_model.sv",
    "rtl/bbmux_lane.sv",
    "rtl/bbmux_sched.sv",
    "rtl/bbmux_framer.sv",
    "rtl/bbmux_out_port.sv",
    "rtl/bbmux_spi.sv",
    "rtl/bbmux_regs.sv",
    "rtl/bbmux_bist.sv",
    "rtl/bbmux_core.sv",
    "rtl/bbmux_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bbmux_tb",
    "files": [
      "model/bbmux_ref_pkg.sv",
      "tb/bbmux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=spi",
      "+test=resets",
      "+test=sched",
      "+test=sched_turn",
      "+test=overflow",
      "+test=input_errors",
      "+test=iscr_wrap",
      "+test=keys",
      "+test=fifo_full",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bbmux_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/bbmux_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_interval_cycles",
    "claimed": 3637
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 307-1",
      "ETSI EN 302 307-2"
    ]
  }
}
