{
  "top": "caelum_dcf",
  "files": [
    "rtl/dcf_sram_256x128.sv",
    "rtl/dcf_sram_256x64.sv",
    "rtl/dcf_clock_gate.sv",
    "rtl/dcf_sync.sv",
    "rtl/dcf_reset_sync.sv",
    "rtl/dcf_handshake_flop.sv",
    "rtl/dcf_through_bus.sv",
    "rtl/dcf_port_slice.sv",
    "rtl/dcf_cam_ingress.sv",
    "rtl/dcf_row_buffer.sv",
    "rtl/dcf_coord_gen.sv",
    "rtl/dcf_fetch_plan.sv",
    "rtl/dcf_segment_stage.sv",
    "rtl/dcf_window_rf.sv",
    "rtl/dcf_tap_addr.sv",
    "rtl/dcf_tap_interp.sv",
    "rtl/dcf_read_path.sv",
    "rtl/dcf_sweep_ctrl.sv",
    "rtl/dcf_cost_unit.sv",
    "rtl/dcf_cost_fifo.sv",
    "rtl/dcf_apb_regs.sv",
    "rtl/dcf_cdc.sv",
    "rtl/caelum_dcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "caelum_dcf_tb",
    "files": [
      "tb/caelum_dcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=short",
      "+test=workload +rows=6",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=pairing",
      "+test=errors",
      "+test=drift",
      "+test=clamp",
      "+test=tall",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": 140.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
