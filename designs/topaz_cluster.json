{
  "top": "topaz_cluster",
  "files": [
    "rtl/topaz_pkg.sv",
    "rtl/topaz_clock_gate.sv",
    "rtl/topaz_sram_line.sv",
    "rtl/topaz_sram_prog.sv",
    "rtl/topaz_sram_scratch.sv",
    "rtl/topaz_nbr_input.sv",
    "rtl/topaz_nbr_lines.sv",
    "rtl/topaz_nbr_window.sv",
    "rtl/topaz_nbr.sv",
    "rtl/topaz_pe_alu.sv",
    "rtl/topaz_pe_decode.sv",
    "rtl/topaz_pe_load.sv",
    "rtl/topaz_pe_lsu.sv",
    "rtl/topaz_pe_mul.sv",
    "rtl/topaz_pe_regfile.sv",
    "rtl/topaz_pe.sv",
    "rtl/topaz_seq.sv",
    "rtl/topaz_ser.sv",
    "rtl/topaz_tile_regs.sv",
    "rtl/topaz_tile.sv",
    "rtl/topaz_sync2.sv",
    "rtl/topaz_reset_sync.sv",
    "rtl/topaz_slice.sv",
    "rtl/topaz_switch.sv",
    "rtl/topaz_ahb_slave.sv",
    "rtl/topaz_cross_hclk.sv",
    "rtl/topaz_cross_clk.sv",
    "rtl/topaz_loader.sv",
    "rtl/topaz_status.sv",
    "rtl/topaz_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topaz_cluster_tb",
    "files": [
      "tb/topaz_bench_pkg.sv",
      "tb/topaz_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kernels",
      "+test=errors",
      "+test=malformed",
      "+test=switch",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stop",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=ahb",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/topaz_model.py",
  "macros": [
    "topaz_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/topaz_cluster/config.mk",
    "sdc": [
      "constraints/topaz_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msample_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
