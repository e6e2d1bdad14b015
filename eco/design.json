{
  "top": "gaeta_ser",
  "files": [
    "build/eco/src/rtl/ser_sync.sv",
    "build/eco/src/rtl/ser_reset_sync.sv",
    "build/eco/src/rtl/ser_clock_gate.sv",
    "build/eco/src/rtl/ser_ram_256x64.sv",
    "build/eco/src/rtl/ser_ram_64x28.sv",
    "build/eco/src/rtl/ser_ingest.sv",
    "build/eco/src/rtl/ser_desc_table.sv",
    "build/eco/src/rtl/ser_lane.sv",
    "build/eco/src/rtl/ser_level_track.sv",
    "build/eco/src/rtl/ser_scope_stack.sv",
    "build/eco/src/rtl/ser_recend_fifo.sv",
    "build/eco/src/rtl/ser_packer.sv",
    "build/eco/src/rtl/ser_ring.sv",
    "build/eco/src/rtl/ser_prefix_slots.sv",
    "build/eco/src/rtl/ser_splice.sv",
    "build/eco/src/rtl/ser_egress.sv",
    "build/eco/src/rtl/ser_ahb_regs.sv",
    "build/eco/src/rtl/ser_ctrl_clk.sv",
    "build/eco/src/rtl/gaeta_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "gaeta_ser_tb",
    "files": [
      "build/eco/src/tb/gaeta_ser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=ahb",
      "+test=resets +verilator+rand+reset+2",
      "+test=directed",
      "+test=overrun"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/gaeta_ser_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gaeta_ser_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}