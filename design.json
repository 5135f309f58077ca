{
  "top": "btag",
  "files": [
    "rtl/btag_sync.sv",
    "rtl/btag_reset_sync.sv",
    "rtl/btag_clock_gate.sv",
    "rtl/btag_sram_512x32.sv",
    "rtl/btag_sram_256x32.sv",
    "rtl/btag_hit_in.sv",
    "rtl/btag_calib.sv",
    "rtl/btag_order_queue.sv",
    "rtl/btag_order_pair.sv",
    "rtl/btag_order_node.sv",
    "rtl/btag_order.sv",
    "rtl/btag_cluster.sv",
    "rtl/btag_cand_buf.sv",
    "rtl/btag_trk_in.sv",
    "rtl/btag_trk_buf.sv",
    "rtl/btag_match.sv",
    "rtl/btag_ahb.sv",
    "rtl/btag_regs.sv",
    "rtl/btag_status.sv",
    "rtl/btag.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "fab_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "btag_tb",
    "files": ["tb/btag_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/workload",
      "+test=random +case=tests/cases/random1 +next=tests/cases/random2",
      "+test=random +case=tests/cases/split +next=tests/cases/judge",
      "+test=random +case=tests/cases/order +next=tests/cases/out_of_step",
      "+test=random +case=tests/cases/burst +next=tests/cases/full_rate",
      "+test=random +case=tests/cases/gaps +next=tests/cases/review",
      "+test=tables",
      "+test=log",
      "+test=resets",
      "+test=contract",
      "+test=late",
      "+test=sustained +case=tests/cases/dense +kaons=tests/cases/kaons"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btag_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/btag_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Design and verification of an FPGA-based bit error rate tester"]}
}
