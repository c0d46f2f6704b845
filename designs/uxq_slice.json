{
  "top": "uxq_slice",
  "files": [
    "rtl/uxq_pkg.sv",
    "rtl/uxq_clock_gate.sv",
    "rtl/uxq_sram_256x64.sv",
    "rtl/uxq_compare.sv",
    "rtl/uxq_age_matrix.sv",
    "rtl/uxq_row_select.sv",
    "rtl/uxq_running.sv",
    "rtl/uxq_slice_port.sv",
    "rtl/uxq_slice_scan.sv",
    "rtl/uxq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uxq_tb",
    "files": [
      "rtl/uxq_sync.sv",
      "rtl/uxq_reset_sync.sv",
      "rtl/uxq_sram_2048x39.sv",
      "rtl/uxq_intake.sv",
      "rtl/uxq_pass.sv",
      "rtl/uxq_select.sv",
      "rtl/uxq_commit.sv",
      "rtl/uxq_desc_store.sv",
      "rtl/uxq_result.sv",
      "rtl/uxq_apb.sv",
      "rtl/uxq_cdc.sv",
      "rtl/uxq.sv",
      "tb/uxq_reference.sv",
      "tb/uxq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
      "+test=models +seed=13",
      "+test=lap +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/uxq_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uxq_slice/config.mk",
    "sdc": [
      "constraints/uxq_slice/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "The Sector Logic demonstrator of the Level-1 Muon Barrel Trigger of the ATLAS Experiment, section D"
    ]
  }
}
