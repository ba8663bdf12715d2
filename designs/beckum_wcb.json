{
  "top": "beckum_wcb",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_sram_256x128.sv",
    "rtl/wcb_sram_256x32.sv",
    "rtl/wcb_dir_ram_32x46.sv",
    "rtl/wcb_ecc_encode.sv",
    "rtl/wcb_ecc_decode.sv",
    "rtl/wcb_slot_row.sv",
    "rtl/wcb_directory.sv",
    "rtl/wcb_slot_allocator.sv",
    "rtl/wcb_page_assembler.sv",
    "rtl/wcb_partition.sv",
    "rtl/wcb_page_fold.sv",
    "rtl/wcb_spine_stage.sv",
    "rtl/wcb_egress_mux.sv",
    "rtl/wcb_config_regs.sv",
    "rtl/wcb_ingress_router.sv",
    "rtl/wcb_drain_arbiter.sv",
    "rtl/beckum_wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/spec.rst",
  "model": "tb/wcb_ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "wcb_tb",
    "files": [
      "tb/wcb_ref_model.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=overwrite",
      "+test=displacement",
      "+test=flush",
      "+test=ecc",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "wcb_partition"
  ],
  "flow": {
    "config": "flow/beckum_wcb/setup.tcl",
    "sdc": [
      "constraints/beckum_wcb.sdc"
    ]
  }
}
