{
  "top": "rossano_bf",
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
    "rtl/beam_partition.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/bus_station.sv",
    "rtl/register_port.sv",
    "rtl/steering_control.sv",
    "rtl/combiner.sv",
    "rtl/srp_accumulator.sv",
    "rtl/nlms_datapath.sv",
    "rtl/sidelobe_canceller.sv",
    "rtl/lobe_output.sv",
    "rtl/rossano_bf.sv"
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
    "top": "rossano_bf_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/register_driver.sv",
      "tb/lobe_checker.sv",
      "tb/rossano_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=strobe_min",
      "+test=strobe_below",
      "+test=reset_mid +strobe_after_reset",
      "+test=backpressure",
      "+test=resteer",
      "+test=cancel",
      "+test=srp",
      "+test=tables +first_reset=4 +verilator+rand+reset+2",
      "+test=rounding",
      "+test=reset_mid +test_mode",
      "+test=reset_stop +test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "beam_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rossano_bf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
