{
  "top": "opu_cluster",
  "files": [
    "rtl/opu_cluster.sv",
    "rtl/opu_fabric_in.sv",
    "rtl/opu_fabric_slice.sv",
    "rtl/opu_fabric_out.sv",
    "rtl/opu_norm_unit.sv",
    "rtl/opu_fp32_sqrt.sv",
    "rtl/opu_fp32_div.sv",
    "rtl/opu_amax_history.sv",
    "rtl/opu_sram_64x256.sv",
    "rtl/opu_tap.sv",
    "rtl/opu_bist_ctrl.sv",
    "rtl/opu_sync.sv",
    "rtl/opu_sync_tck.sv",
    "rtl/opu_part.sv",
    "rtl/opu_part_ingress.sv",
    "rtl/opu_part_egress.sv",
    "rtl/opu_state_banks.sv",
    "rtl/opu_part_bist.sv",
    "rtl/opu_norm_lane.sv",
    "rtl/opu_update_lane.sv",
    "rtl/opu_fp32_add.sv",
    "rtl/opu_fp32_mul.sv",
    "rtl/opu_carry_save_multiplier.sv",
    "rtl/opu_prefix_adder.sv",
    "rtl/opu_increment.sv",
    "rtl/opu_bf16_round.sv",
    "rtl/opu_e4m3_encode.sv",
    "rtl/opu_e5m2_decode.sv",
    "rtl/opu_rsqrt.sv",
    "rtl/opu_rsqrt_table.sv",
    "rtl/opu_clock_gate.sv",
    "rtl/opu_lockup_latch.sv",
    "rtl/opu_sram_256x64.sv",
    "rtl/opu_sram_256x128.sv"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "model/opu.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opu_tb",
    "files": [
      "tb/opu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=backpressure +seed=11",
      "+test=gaps +seed=5",
      "+test=back_to_back",
      "+test=history",
      "+test=special_values",
      "+test=special_skip +seed=3",
      "+test=reset_core +seed=8",
      "+test=reset_tap +seed=21",
      "+test=memory_test"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "opu_part"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/opu_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_norm_to_clip_cycles",
    "claimed": null
  }
}
