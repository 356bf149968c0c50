{
  "top": "topo_tile",
  "files": [
    "rtl/topo_pkg.sv",
    "rtl/topo_clock_gate.sv",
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
    "rtl/topo_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "topo_tile_tb",
    "files": [
      "tb/topo_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_workload_events.hex",
      "tests/cases/tile_workload_ring.hex",
      "tests/cases/tile_random1_events.hex",
      "tests/cases/tile_random1_ring.hex",
      "tests/cases/tile_random2_events.hex",
      "tests/cases/tile_random2_ring.hex",
      "tests/cases/tile_table_events.hex",
      "tests/cases/tile_table_ring.hex",
      "tests/cases/tile_exact_events.hex",
      "tests/cases/tile_exact_ring.hex",
      "tests/cases/tile_r1_events.hex",
      "tests/cases/tile_r1_ring.hex",
      "tests/cases/tile_r2_events.hex",
      "tests/cases/tile_r2_ring.hex",
      "tests/cases/tile_resets_events.hex",
      "tests/cases/tile_resets_ring.hex",
      "tests/cases/tile_ring_events.hex",
      "tests/cases/tile_ring_ring.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random1",
      "+test=random2",
      "+test=table",
      "+test=exact",
      "+test=r1",
      "+test=r2",
      "+test=resets",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/topo_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/topo_tile/config.mk",
    "sdc": [
      "constraints/topo_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
