{
  "top": "bayamo_rs",
  "files": [
    "rtl/bayamo_pkg.sv",
    "rtl/bayamo_rs.sv",
    "rtl/cdc_fifo_ctrl.sv",
    "rtl/cdc_fifo_flops.sv",
    "rtl/cdc_fifo_macro.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clu_bridge.sv",
    "rtl/cmd_table.sv",
    "rtl/data_path.sv",
    "rtl/eco_and2.sv",
    "rtl/eco_or2.sv",
    "rtl/eco_tie_low.sv",
    "rtl/egress_queue.sv",
    "rtl/fifo_ram_32x46.sv",
    "rtl/fifo_ram_64x64.sv",
    "rtl/home_residue.sv",
    "rtl/home_tracker.sv",
    "rtl/local_req_table.sv",
    "rtl/predictor.sv",
    "rtl/record_table.sv",
    "rtl/req_pipeline.sv",
    "rtl/reset_sync.sv",
    "rtl/resp_path.sv",
    "rtl/response_arbiter.sv",
    "rtl/ring_egress.sv",
    "rtl/ring_ingress.sv",
    "rtl/ring_input_buffer.sv",
    "rtl/skid_buffer.sv",
    "rtl/snoop_tags.sv",
    "rtl/stop_control.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_ram.sv",
    "rtl/tag_update_queue.sv",
    "rtl/tracker_entry.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ring_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clu_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "ring_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "clu_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_bayamo_rs",
    "files": [
      "tb/bayamo_tb_pkg.sv",
      "tb/ring_state_pkg.sv",
      "tb/ring_env.sv",
      "tb/cluster_model.sv",
      "tb/cfg_driver.sv",
      "tb/tb_bayamo_rs.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=interleave +clu_ns=1.6",
      "+test=writeback",
      "+test=backpressure",
      "+test=saturate",
      "+test=lookup",
      "+test=home",
      "+test=cluster_reset +clu_ns=1.3",
      "+test=orphan",
      "+test=ring_reset",
      "+test=config +clu_ns=0.7",
      "+test=random +seed=7 +clu_ns=1.2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_req_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
