{
  "top": "pme_cluster",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/pme_sram_256x128.sv",
    "rtl/pme_sram_128x64.sv",
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_sync_async.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_iso_and.sv",
    "rtl/lane_context.sv",
    "rtl/lane_issue.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_select.sv",
    "rtl/lane_report.sv",
    "rtl/lane_config.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_iso_clamp.sv",
    "rtl/pme_ingress.sv",
    "rtl/pme_flow_table.sv",
    "rtl/pme_group_table.sv",
    "rtl/pme_payload_buffer.sv",
    "rtl/pme_report_merge.sv",
    "rtl/pme_egress.sv",
    "rtl/pme_config.sv",
    "rtl/pme_power_seq.sv",
    "rtl/pme_version_bit.sv",
    "rtl/pme_tap.sv",
    "rtl/pme_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pme_cluster_tb",
    "files": ["tb/pme_record_check.sv", "tb/pme_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+case=workload",
      "+case=retry",
      "+case=align +then=inspect_order",
      "+case=config_peak",
      "+case=power",
      "+case=reset_core",
      "+case=reset_jtag",
      "+case=flows",
      "+case=collide",
      "+case=midtuple +then=inspect_unbind",
      "+case=large",
      "+case=iso_violation +then=reset_egress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": ["pme_lane", "fakeram_256x128", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/pme_cluster.sdc"]},
  "goal": {"figure": "bench_peak_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
