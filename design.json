{
  "top": "minotaur_dg",
  "files": [
    "rtl/lib/mdg_clock_gate.sv",
    "rtl/lib/mdg_reset_sync.sv",
    "rtl/lib/mdg_sram_256x128.sv",
    "rtl/lib/mdg_sram_256x64.sv",
    "rtl/lib/mdg_sync.sv",
    "rtl/tile/mdg_tile_alu.sv",
    "rtl/tile/mdg_tile_background.sv",
    "rtl/tile/mdg_tile_group.sv",
    "rtl/tile/mdg_tile_pin.sv",
    "rtl/tile/mdg_tile_registers.sv",
    "rtl/tile/minotaur_tile.sv",
    "rtl/top/mdg_axi_slave.sv",
    "rtl/top/mdg_mbist.sv",
    "rtl/top/mdg_regfile.sv",
    "rtl/top/mdg_scrambler.sv",
    "rtl/top/mdg_spine.sv",
    "rtl/top/mdg_spine_branch.sv",
    "rtl/top/mdg_table_reader.sv",
    "rtl/top/mdg_tap.sv",
    "rtl/top/mdg_tile_gates.sv",
    "rtl/top/minotaur_dg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdg_tb",
    "files": [
      "tb/mdg_model.sv",
      "tb/mdg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_data",
      "+test=idle",
      "+test=two_tiles",
      "+test=random",
      "+test=isolated",
      "+test=tables",
      "+test=resets_core",
      "+test=resets_axi",
      "+test=bist",
      "+test=bist_stuck +stuck_sram=u_map1,u_optable +stuck_row=5 +stuck_bit=9 +stuck_value=1",
      "+test=tile_disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mdg_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "minotaur_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/minotaur_dg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_data_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "JTAG Interface: Board Testing, Programming and Debugging"
    ]
  }
}
