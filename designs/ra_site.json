{
  "top": "ra_site",
  "files": [
    "rtl/ra_clock_gate.sv",
    "rtl/ra_skid_buffer.sv",
    "rtl/ra_sram_2p512x16.sv",
    "rtl/ra_sram_2p512x32.sv",
    "rtl/ra_sram_1p512x32.sv",
    "rtl/ra_bist_collar.sv",
    "rtl/ra_rec_in.sv",
    "rtl/ra_must_repair.sv",
    "rtl/ra_line_count.sv",
    "rtl/ra_level_map.sv",
    "rtl/ra_fail_list.sv",
    "rtl/ra_alloc.sv",
    "rtl/ra_signature.sv",
    "rtl/ra_site.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "inishmore_ra_tb",
    "files": [
      "rtl/ra_reset_sync.sv",
      "rtl/ra_ingress.sv",
      "rtl/ra_elastic.sv",
      "rtl/ra_mbist.sv",
      "rtl/ra_result.sv",
      "rtl/inishmore_ra.sv",
      "tb/ra_checker_pkg.sv",
      "tb/inishmore_ra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_site0",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=errors",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=bist",
      "+test=bist_fault +fault_site=2 +fault_memory=level_col +fault_addr=77 +fault_bit=5 +fault_value=1",
      "+test=bist_fault +fault_site=1 +fault_memory=fail_list +fault_addr=300 +fault_bit=17 +fault_value=0",
      "+test=bist_fault +fault_site=3 +fault_memory=count_row +fault_addr=0 +fault_bit=0 +fault_value=1",
      "+test=bist_fault +fault_site=0 +fault_memory=count_col +fault_addr=511 +fault_bit=15 +fault_value=0",
      "+test=bist_fault +fault_site=1 +fault_memory=level_row +fault_port=B +fault_bit=31 +fault_value=1",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ra_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config/ra_site.mk",
    "sdc": [
      "constraints/ra_site.func.sdc"
    ]
  },
  "goal": {
    "figure": "alloc_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
