{
  "top": "topo_top",
  "files": [
    "rtl/topo_pkg.sv",
    "rtl/topo_clock_gate.sv",
    "rtl/topo_sync.sv",
    "rtl/topo_reset_sync.sv",
    "rtl/topo_cosh_rom.sv",
    "rtl/topo_cos_rom.sv",
    "rtl/topo_ring_node.sv",
    "rtl/topo_tile_event_buffer.sv",
    "rtl/topo_tile_pair_engine.sv",
    "rtl/topo_tile_overlap.sv",
    "rtl/topo_tile_matrix.sv",
    "rtl/topo_tile_sum_engine.sv",
    "rtl/topo_tile_compare.sv",
    "rtl/topo_tile_result.sv",
    "rtl/topo_tile.sv",
    "rtl/topo_ring_master_registers.sv",
    "rtl/topo_ring_master.sv",
    "rtl/topo_top_reset.sv",
    "rtl/topo_top_input.sv",
    "rtl/topo_top_apply.sv",
    "rtl/topo_top_broadcast.sv",
    "rtl/topo_top_result.sv",
    "rtl/topo_top_counters.sv",
    "rtl/topo_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topo_top_tb",
    "files": [
      "tb/topo_top_scoreboard.sv",
      "tb/topo_top_host.sv",
      "tb/topo_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_workload_plan.hex",
      "tests/cases/top_workload_events.hex",
      "tests/cases/top_workload_expect.hex",
      "tests/cases/top_workload_config.hex",
      "tests/cases/top_events_plan.hex",
      "tests/cases/top_events_events.hex",
      "tests/cases/top_events_expect.hex",
      "tests/cases/top_events_config.hex",
      "tests/cases/top_commit_plan.hex",
      "tests/cases/top_commit_events.hex",
      "tests/cases/top_commit_expect.hex",
      "tests/cases/top_commit_config.hex",
      "tests/cases/top_reset_plan.hex",
      "tests/cases/top_reset_events.hex",
      "tests/cases/top_reset_expect.hex",
      "tests/cases/top_reset_config.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=events",
      "+test=commit",
      "+test=resets",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=snapshot_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/topo_model.py",
  "macros": [
    {
      "name": "topo_tile",
      "model": "rtl/topo_tile.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/topo_top/config.mk",
    "sdc": [
      "constraints/topo_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
