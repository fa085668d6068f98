{
  "top": "douse_tile",
  "files": [
    "rtl/douse_pkg.sv",
    "rtl/addr_gen.sv",
    "rtl/atomic_unit.sv",
    "rtl/axi_regs.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/core_regs.sv",
    "rtl/desc_sched.sv",
    "rtl/dispatch.sv",
    "rtl/douse_tile.sv",
    "rtl/edge_xbar.sv",
    "rtl/isect_lane.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/mbist.sv",
    "rtl/noc_egress.sv",
    "rtl/noc_ingress.sv",
    "rtl/pending_table.sv",
    "rtl/reset_sync.sv",
    "rtl/rmw_pipe.sv",
    "rtl/sram_edge.sv",
    "rtl/sram_vertex.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "douse_tb",
    "files": [
      "tb/link_neighbor.sv",
      "tb/douse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=one_lane",
      "+test=idle",
      "+test=throughput",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=link",
      "+test=hazards",
      "+test=arrival",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/douse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "intersect_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}