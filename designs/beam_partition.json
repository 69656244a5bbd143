{
  "top": "beam_partition",
  "files": [
    "rtl/rossano_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/broadcast_receiver.sv",
    "rtl/cic_integrator.sv",
    "rtl/cic_comb.sv",
    "rtl/halfband_filter.sv",
    "rtl/pdm_decimator.sv",
    "rtl/sample_store.sv",
    "rtl/coefficient_table.sv",
    "rtl/direction_grid.sv",
    "rtl/lobe_delays.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/partial_output.sv",
    "rtl/pass_stations.sv",
    "rtl/beam_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "beam_partition_tb",
    "files": [
      "tb/beam_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=strobe_min",
      "+test=tables",
      "+test=reset_mid",
      "+test=pass",
      "+test=grid_half",
      "+test=overrun",
      "+test=full_scale"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/partition.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/beam_partition.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
