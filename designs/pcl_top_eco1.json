{
  "top": "pcl_top",
  "files": [
    "build/pcl_top_eco1/src/rtl/pcl_sync.v",
    "build/pcl_top_eco1/src/rtl/pcl_sram_256x32.v",
    "build/pcl_top_eco1/src/rtl/pcl_sram_256x64.v",
    "build/pcl_top_eco1/src/rtl/pcl_sram_256x128.v",
    "build/pcl_top_eco1/src/rtl/pcl_secded_encode.v",
    "build/pcl_top_eco1/src/rtl/pcl_secded_decode.v",
    "build/pcl_top_eco1/src/rtl/pcl_trie_root.v",
    "build/pcl_top_eco1/src/rtl/pcl_trie_level.v",
    "build/pcl_top_eco1/src/rtl/pcl_result_stage.v",
    "build/pcl_top_eco1/src/rtl/pcl_ring_node.v",
    "build/pcl_top_eco1/src/rtl/pcl_write_scheduler.v",
    "build/pcl_top_eco1/src/rtl/pcl_field.v",
    "build/pcl_top_eco1/src/rtl/pcl_reset_control.v",
    "build/pcl_top_eco1/src/rtl/pcl_ring_stage.v",
    "build/pcl_top_eco1/src/rtl/pcl_tag_delay.v",
    "build/pcl_top_eco1/src/rtl/pcl_vector_and.v",
    "build/pcl_top_eco1/src/rtl/pcl_group_priority.v",
    "build/pcl_top_eco1/src/rtl/pcl_result_register.v",
    "build/pcl_top_eco1/src/rtl/pcl_parity_check.v",
    "build/pcl_top_eco1/src/rtl/pcl_top.v"
  ],
  "inc": [
    "build/pcl_top_eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcl_tb",
    "files": [
      "build/pcl_top_eco1/src/tb/pcl_tb.sv"
    ],
    "inc": [
      "build/pcl_top_eco1/src/rtl",
      "build/pcl_top_eco1/src/tb"
    ],
    "data": [
      "build/pcl_top_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload +seed=2",
      "+test=errors",
      "+test=writes",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=held_core_reset",
      "+test=both_resets",
      "+test=random_start +verilator+rand+reset+2",
      "+test=parity"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/pcl_top_eco1/src/model/pcl_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "pcl_field"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_top/setup.tcl",
    "sdc": [
      "build/pcl_top_eco1/src/constraints/pcl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
