{
  "top": "loughor_svd",
  "files": [
    "rtl/svd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/loughor_svd.sv",
    "rtl/part_array.sv",
    "rtl/part_bank.sv",
    "rtl/part_booth.sv",
    "rtl/part_ctrl.sv",
    "rtl/part_eval.sv",
    "rtl/part_mul.sv",
    "rtl/part_rotate.sv",
    "rtl/part_scale.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/svd_angle.sv",
    "rtl/svd_angle_adder.sv",
    "rtl/svd_angle_cordic.sv",
    "rtl/svd_angle_scale.sv",
    "rtl/svd_angle_sigma.sv",
    "rtl/svd_angle_steps.sv",
    "rtl/svd_angle_store.sv",
    "rtl/svd_chain.sv",
    "rtl/svd_chain_port.sv",
    "rtl/svd_load.sv",
    "rtl/svd_normtab.sv",
    "rtl/svd_out.sv",
    "rtl/svd_partition.sv",
    "rtl/svd_pending.sv",
    "rtl/svd_recip.sv",
    "rtl/svd_reduce.sv",
    "rtl/svd_regs.sv",
    "rtl/svd_sched.sv",
    "rtl/svd_sched_pair.sv",
    "rtl/svd_sched_turn.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loughor_svd_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_apb.sv",
      "tb/bench_est.sv",
      "tb/bench_wm.sv",
      "tb/bench_chain.sv",
      "tb/loughor_svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload +case=single_sustained",
      "+test=chain +position=1 +case=chain4 +turns=12",
      "+test=chain +position=2 +chip=1 +case=chain4 +turns=12",
      "+test=chain +position=3 +case=full_scale",
      "+test=apb_reset +position=3 +case=chain3 +turns=14",
      "+test=core_reset +position=2 +chip=2 +case=full_scale +rtt=1500",
      "+test=restart +position=1 +case=full_scale +rtt=600",
      "+test=single +case=rank_deficient,sweep_limit,zero +stall=30 +seed=3",
      "+test=single +case=single_random,swap_no_rotation +matrices=1 +stall=50 +seed=7",
      "+test=registers +case=zero",
      "+test=agreement +position=1,2,3,0 +case=chain4,chain4,chain4,single_random +rtt=3500 +stall=0 +turns=6 +matrices=3",
      "+test=late_start +position=1 +case=chain2 +rtt=3500 +stall=0 +lead=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svd_model.py",
  "macros": [
    "svd_partition",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/loughor_svd/config.mk",
    "sdc": [
      "flow/loughor_svd/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Parallel Architecture for Singular Value Decomposition of Large Matrices, Section II"
    ]
  }
}
