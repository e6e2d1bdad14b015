{
  "top": "gaeta_ser",
  "files": [
    "rtl/ser_sync.sv",
    "rtl/ser_reset_sync.sv",
    "rtl/ser_clock_gate.sv",
    "rtl/ser_ram_256x64.sv",
    "rtl/ser_ram_64x28.sv",
    "rtl/ser_ingest.sv",
    "rtl/ser_desc_table.sv",
    "rtl/ser_lane.sv",
    "rtl/ser_level_track.sv",
    "rtl/ser_scope_stack.sv",
    "rtl/ser_recend_fifo.sv",
    "rtl/ser_packer.sv",
    "rtl/ser_ring.sv",
    "rtl/ser_prefix_slots.sv",
    "rtl/ser_splice.sv",
    "rtl/ser_egress.sv",
    "rtl/ser_ahb_regs.sv",
    "rtl/ser_ctrl_clk.sv",
    "rtl/gaeta_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gaeta_ser_tb",
    "files": ["tb/gaeta_ser_tb.sv"],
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
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gaeta_ser_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gaeta_ser_func.sdc"]},
  "goal": {"figure": "bench_out_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
