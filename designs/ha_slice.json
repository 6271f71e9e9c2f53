{
  "top": "ha_slice",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_allocator.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_data_buf.sv",
    "rtl/ha_entry_engine.sv",
    "rtl/ha_fifo.sv",
    "rtl/ha_payload.sv",
    "rtl/ha_rf_128x64.sv",
    "rtl/ha_rf_64x64.sv",
    "rtl/ha_rr_arbiter.sv",
    "rtl/ha_rsp_sched.sv",
    "rtl/ha_slice.sv",
    "rtl/ha_slice_cfg.sv",
    "rtl/ha_slice_in.sv",
    "rtl/ha_tracker.sv",
    "rtl/ha_tx_pool.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "djembe_ha_tb",
    "files": [
      "rtl/djembe_ha.sv",
      "rtl/ha_apb_regs.sv",
      "rtl/ha_port.sv",
      "rtl/ha_reset_sync.sv",
      "rtl/ha_rx_queue.sv",
      "rtl/ha_slice_credits.sv",
      "rtl/ha_sync.sv",
      "rtl/ha_tx_merge.sv",
      "rtl/ha_xbar_in.sv",
      "rtl/ha_xbar_out.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ha_tb_pkg.sv",
      "tb/djembe_ha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=allocation",
      "+test=snoops",
      "+test=io",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=link",
      "+test=random +seed=1",
      "+test=model_cases",
      "+test=capacity"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/ha_slice/config.mk",
    "sdc": [
      "constraints/ha_slice.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/slice.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
