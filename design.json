{
  "top": "tbm",
  "files": [
    "rtl/tbm_pkg.sv",
    "rtl/tbm_sync.sv",
    "rtl/tbm_reset_sync.sv",
    "rtl/tbm_clock_gate.sv",
    "rtl/tbm_pool_sram.sv",
    "rtl/tbm_staging_sram.sv",
    "rtl/tbm_page_table.sv",
    "rtl/tbm_port.sv",
    "rtl/tbm_arbiter.sv",
    "rtl/tbm_bank.sv",
    "rtl/tbm_allocator.sv",
    "rtl/tbm_engine_pages.sv",
    "rtl/tbm_engine_mover.sv",
    "rtl/tbm_axi_write.sv",
    "rtl/tbm_axi_read.sv",
    "rtl/tbm_engine.sv",
    "rtl/tbm_status.sv",
    "rtl/tbm_ring.sv",
    "rtl/tbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tbm_tb",
    "files": [
      "tb/tbm_model.sv",
      "tb/tbm_axi_slave.sv",
      "tb/tbm_axi_checker.sv",
      "tb/tbm_ring_master.sv",
      "tb/tbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=evict_hold",
      "+test=engine_wait",
      "+test=pass_end",
      "+test=fault_storm",
      "+test=descriptors",
      "+test=return_order",
      "+test=axi_errors +then=stray_beats",
      "+test=reset_main",
      "+test=reset_ring +then=ring_reset_load",
      "+test=ring +then=limit_lowered"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tbm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_accesses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 1149.1-2013, clause 9, capture-update data-register cell"
    ]
  }
}
