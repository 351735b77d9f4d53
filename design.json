{
  "top": "pcl_top",
  "files": [
    "rtl/pcl_sync.v",
    "rtl/pcl_sram_256x32.v",
    "rtl/pcl_sram_256x64.v",
    "rtl/pcl_sram_256x128.v",
    "rtl/pcl_secded_encode.v",
    "rtl/pcl_secded_decode.v",
    "rtl/pcl_trie_root.v",
    "rtl/pcl_trie_level.v",
    "rtl/pcl_result_stage.v",
    "rtl/pcl_ring_node.v",
    "rtl/pcl_write_scheduler.v",
    "rtl/pcl_field.v",
    "rtl/pcl_reset_control.v",
    "rtl/pcl_ring_stage.v",
    "rtl/pcl_tag_delay.v",
    "rtl/pcl_vector_and.v",
    "rtl/pcl_group_priority.v",
    "rtl/pcl_result_register.v",
    "rtl/pcl_top.v"
  ],
  "inc": [
    "rtl"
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
      "tb/pcl_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=random_start +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pcl_model.py",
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
      "constraints/pcl_top.sdc"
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
