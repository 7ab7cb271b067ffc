{
  "top": "mcast_top",
  "files": [
    "build/eco/src/rtl/mcast_pkg.sv",
    "build/eco/src/rtl/mcast_clock_gate.sv",
    "build/eco/src/rtl/mcast_sync2.sv",
    "build/eco/src/rtl/mcast_reset_sync.sv",
    "build/eco/src/rtl/mcast_value_ram.sv",
    "build/eco/src/rtl/mcast_bitmap_ram.sv",
    "build/eco/src/rtl/mcast_tile_input.sv",
    "build/eco/src/rtl/mcast_tile_fifo.sv",
    "build/eco/src/rtl/mcast_tile_aligner.sv",
    "build/eco/src/rtl/mcast_tile_link.sv",
    "build/eco/src/rtl/mcast_tile_port.sv",
    "build/eco/src/rtl/mcast_tile.sv",
    "build/eco/src/rtl/mcast_ingress.sv",
    "build/eco/src/rtl/mcast_packer.sv",
    "build/eco/src/rtl/mcast_set_ctrl.sv",
    "build/eco/src/rtl/mcast_sram_mux.sv",
    "build/eco/src/rtl/mcast_reader.sv",
    "build/eco/src/rtl/mcast_root.sv",
    "build/eco/src/rtl/mcast_tree_stage.sv",
    "build/eco/src/rtl/mcast_axi_regs.sv",
    "build/eco/src/rtl/mcast_tap.sv",
    "build/eco/src/rtl/mcast_test_ctrl.sv",
    "build/eco/src/rtl/mcast_bist.sv",
    "build/eco/src/rtl/mcast_test.sv",
    "build/eco/src/rtl/mcast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mcast_tb",
    "files": [
      "build/eco/src/tb/mcast_tb_pkg.sv",
      "build/eco/src/tb/mcast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slow",
      "+test=short",
      "+test=back_to_back",
      "+test=switch",
      "+test=latency",
      "+test=limits",
      "+test=reset",
      "+test=tap",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcast_ref.py",
  "macros": [
    {
      "name": "mcast_tile",
      "model": null
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/fakeram7_256x32.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcast_top/config.mk",
    "sdc": [
      "constraints/mcast_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
