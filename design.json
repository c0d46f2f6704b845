{
  "top": "uxq",
  "files": [
    "rtl/uxq_pkg.sv",
    "rtl/uxq_clock_gate.sv",
    "rtl/uxq_sram_256x64.sv",
    "rtl/uxq_sync.sv",
    "rtl/uxq_reset_sync.sv",
    "rtl/uxq_sram_2048x39.sv",
    "rtl/uxq_compare.sv",
    "rtl/uxq_age_matrix.sv",
    "rtl/uxq_row_select.sv",
    "rtl/uxq_running.sv",
    "rtl/uxq_slice_port.sv",
    "rtl/uxq_slice_scan.sv",
    "rtl/uxq_slice.sv",
    "rtl/uxq_intake.sv",
    "rtl/uxq_pass.sv",
    "rtl/uxq_select.sv",
    "rtl/uxq_commit.sv",
    "rtl/uxq_desc_store.sv",
    "rtl/uxq_result.sv",
    "rtl/uxq_apb.sv",
    "rtl/uxq_cdc.sv",
    "rtl/uxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uxq_tb",
    "files": [
      "tb/uxq_reference.sv",
      "tb/uxq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shared +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4 +verilator+rand+reset+2",
      "+test=review +seed=5",
      "+test=full +seed=6",
      "+test=reset +seed=8 +verilator+rand+reset+2",
      "+test=registers +seed=10",
      "+test=rows +seed=11",
      "+test=commit +seed=12",
      "+test=models +seed=13",
      "+test=timing +seed=14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/uxq_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "uxq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uxq/config.mk",
    "sdc": [
      "constraints/uxq/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_receive_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Sector Logic demonstrator of the Level-1 Muon Barrel Trigger of the ATLAS Experiment, section D"
    ]
  }
}
