{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_ecc_pkg.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_64x256.sv",
    "rtl/mre_sram_64x28.sv",
    "rtl/mre_sram_256x128.sv",
    "rtl/mre_ingress.sv",
    "rtl/mre_group_table.sv",
    "rtl/mre_cell_store.sv",
    "rtl/mre_hol.sv",
    "rtl/mre_egress.sv",
    "rtl/mre_slice.sv",
    "rtl/mre_reset.sv",
    "rtl/mre_unicast.sv",
    "rtl/mre_arbiter.sv",
    "rtl/mre_crossbar.sv",
    "rtl/mre_csr_apb.sv",
    "rtl/mre_csr_core.sv",
    "rtl/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=backtoback,dropmid",
      "+test=headwait,resetaccess",
      "+test=unicast,dropunicast",
      "+test=twoingress +ram_flip=u_payload0,u_payload1,u_check@24",
      "+test=table,dropregs",
      "+test=errors",
      "+test=emptygroup,dropall",
      "+test=storefull,dropstall",
      "+test=corereset,resetcredit",
      "+test=apbreset,clockstop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x128",
    "mre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_top/config.mk",
    "sdc": [
      "constraints/mre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scheduling Multicast Traffic in Internally Buffered Crossbar Switches (Mhamdi and Hamdi), section III.C"
    ]
  }
}
