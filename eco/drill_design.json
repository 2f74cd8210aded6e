{
  "top": "wseg",
  "files": [
    "build/spares/drill/src/rtl/wseg_pkg.sv",
    "build/spares/drill/src/rtl/wseg.sv",
    "build/spares/drill/src/rtl/wseg_arbiter.sv",
    "build/spares/drill/src/rtl/wseg_clock_gate.sv",
    "build/spares/drill/src/rtl/wseg_cpl.sv",
    "build/spares/drill/src/rtl/wseg_dispatch.sv",
    "build/spares/drill/src/rtl/wseg_intake.sv",
    "build/spares/drill/src/rtl/wseg_lane.sv",
    "build/spares/drill/src/rtl/wseg_ring.sv",
    "build/spares/drill/src/rtl/wseg_rrq.sv",
    "build/spares/drill/src/rtl/wseg_sgl_store.sv",
    "build/spares/drill/src/rtl/wseg_sram_256x128.sv",
    "build/spares/drill/src/rtl/wseg_sram_256x64.sv",
    "build/spares/drill/src/rtl/wseg_sram_64x256.sv",
    "build/spares/drill/src/rtl/wseg_sync.sv",
    "build/spares/drill/src/rtl/wseg_wqe_store.sv",
    "build/spares/drill/src/rtl/wseg_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wseg_tb",
    "files": [
      "build/spares/drill/src/tb/wseg_tb_pkg.sv",
      "build/spares/drill/src/tb/wseg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_sge",
      "+test=context",
      "+test=long_message",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=case +case=tests/cases/shared.case"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wseg_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/wseg_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "clash-prelude 0.10.5 changes: readNew, the read-after-write adapter of a read-before-write block RAM"
    ]
  }
}
