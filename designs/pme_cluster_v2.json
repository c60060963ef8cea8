{
  "top": "pme_cluster",
  "files": [
    "build/pme_cluster_v2/src/rtl/pme_pkg.sv",
    "build/pme_cluster_v2/src/rtl/pme_sram_256x128.sv",
    "build/pme_cluster_v2/src/rtl/pme_sram_128x64.sv",
    "build/pme_cluster_v2/src/rtl/pme_sram_256x64.sv",
    "build/pme_cluster_v2/src/rtl/pme_clock_gate.sv",
    "build/pme_cluster_v2/src/rtl/pme_sync.sv",
    "build/pme_cluster_v2/src/rtl/pme_sync_async.sv",
    "build/pme_cluster_v2/src/rtl/pme_reset_sync.sv",
    "build/pme_cluster_v2/src/rtl/pme_iso_and.sv",
    "build/pme_cluster_v2/src/rtl/lane_context.sv",
    "build/pme_cluster_v2/src/rtl/lane_issue.sv",
    "build/pme_cluster_v2/src/rtl/lane_bank.sv",
    "build/pme_cluster_v2/src/rtl/lane_select.sv",
    "build/pme_cluster_v2/src/rtl/lane_report.sv",
    "build/pme_cluster_v2/src/rtl/lane_config.sv",
    "build/pme_cluster_v2/src/rtl/pme_lane.sv",
    "build/pme_cluster_v2/src/rtl/pme_iso_clamp.sv",
    "build/pme_cluster_v2/src/rtl/pme_ingress.sv",
    "build/pme_cluster_v2/src/rtl/pme_flow_table.sv",
    "build/pme_cluster_v2/src/rtl/pme_group_table.sv",
    "build/pme_cluster_v2/src/rtl/pme_payload_buffer.sv",
    "build/pme_cluster_v2/src/rtl/pme_report_merge.sv",
    "build/pme_cluster_v2/src/rtl/pme_egress.sv",
    "build/pme_cluster_v2/src/rtl/pme_config.sv",
    "build/pme_cluster_v2/src/rtl/pme_power_seq.sv",
    "build/pme_cluster_v2/src/rtl/pme_version_bit.sv",
    "build/pme_cluster_v2/src/rtl/pme_tap.sv",
    "build/pme_cluster_v2/src/rtl/pme_cluster.sv"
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
    "files": ["build/pme_cluster_v2/src/tb/pme_record_check.sv", "build/pme_cluster_v2/src/tb/pme_cluster_tb.sv"],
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
      "+case=collide +egress_held",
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
