{
  "top": "mcast_top",
  "files": [
    "rtl/mcast_pkg.sv",
    "rtl/mcast_clock_gate.sv",
    "rtl/mcast_sync2.sv",
    "rtl/mcast_reset_sync.sv",
    "rtl/mcast_value_ram.sv",
    "rtl/mcast_bitmap_ram.sv",
    "rtl/mcast_tile_input.sv",
    "rtl/mcast_tile_fifo.sv",
    "rtl/mcast_tile_aligner.sv",
    "rtl/mcast_tile_link.sv",
    "rtl/mcast_tile_port.sv",
    "rtl/mcast_tile.sv",
    "rtl/mcast_ingress.sv",
    "rtl/mcast_packer.sv",
    "rtl/mcast_set_ctrl.sv",
    "rtl/mcast_sram_mux.sv",
    "rtl/mcast_reader.sv",
    "rtl/mcast_root.sv",
    "rtl/mcast_tree_stage.sv",
    "rtl/mcast_axi_regs.sv",
    "rtl/mcast_tap.sv",
    "rtl/mcast_test_ctrl.sv",
    "rtl/mcast_bist.sv",
    "rtl/mcast_test.sv",
    "rtl/mcast_top.sv"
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
      "tb/mcast_tb_pkg.sv",
      "tb/mcast_tb.sv"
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
