{
  "top": "wpq",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ck_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ck_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ck_shift",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpq_tb",
    "files": [
      "build/bench/tb/*.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_switch+soft_flush_update",
      "+test=latency+drain_stream+drain_stream_stall+drain_stream_fold+drain_backstep+drain_interleave+drain_free_head+drain_burst_start+drain_backstep_late+drain_interleave_late+drain_rewrite+drain_rewrite_bursts+drain_rewrite_victims+drain_rewrite_rows",
      "+test=flush_fast+soft_flush_fast",
      "+test=flush_slow+soft_flush_slow",
      "+test=merge",
      "+test=sets",
      "+test=random +seed=6",
      "+test=reset_core+soft_flush_reset+pf_done_stopped_apb+reset_full_rows",
      "+test=reset_apb+soft_flush_apb_reset+pf_done_apb_reset",
      "+test=apb+control",
      "+test=power_fail+soft_flush_reads+soft_flush_pin"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/wpq_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wpq_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SPARC processor evolution article, sections 9.2 and 12.2.3",
      "OpenSPARC T1 overview"
    ]
  }
}
