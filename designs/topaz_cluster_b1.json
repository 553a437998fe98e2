{
  "top": "topaz_cluster",
  "files": [
    "build/eco-b1/src/rtl/topaz_pkg.sv",
    "build/eco-b1/src/rtl/topaz_clock_gate.sv",
    "build/eco-b1/src/rtl/topaz_sram_line.sv",
    "build/eco-b1/src/rtl/topaz_sram_prog.sv",
    "build/eco-b1/src/rtl/topaz_sram_scratch.sv",
    "build/eco-b1/src/rtl/topaz_nbr_input.sv",
    "build/eco-b1/src/rtl/topaz_nbr_lines.sv",
    "build/eco-b1/src/rtl/topaz_nbr_window.sv",
    "build/eco-b1/src/rtl/topaz_nbr.sv",
    "build/eco-b1/src/rtl/topaz_pe_alu.sv",
    "build/eco-b1/src/rtl/topaz_pe_decode.sv",
    "build/eco-b1/src/rtl/topaz_pe_load.sv",
    "build/eco-b1/src/rtl/topaz_pe_lsu.sv",
    "build/eco-b1/src/rtl/topaz_pe_mul.sv",
    "build/eco-b1/src/rtl/topaz_pe_regfile.sv",
    "build/eco-b1/src/rtl/topaz_pe.sv",
    "build/eco-b1/src/rtl/topaz_seq.sv",
    "build/eco-b1/src/rtl/topaz_ser.sv",
    "build/eco-b1/src/rtl/topaz_tile_regs.sv",
    "build/eco-b1/src/rtl/topaz_tile.sv",
    "build/eco-b1/src/rtl/topaz_sync2.sv",
    "build/eco-b1/src/rtl/topaz_reset_sync.sv",
    "build/eco-b1/src/rtl/topaz_slice.sv",
    "build/eco-b1/src/rtl/topaz_switch.sv",
    "build/eco-b1/src/rtl/topaz_ahb_slave.sv",
    "build/eco-b1/src/rtl/topaz_cross_hclk.sv",
    "build/eco-b1/src/rtl/topaz_cross_clk.sv",
    "build/eco-b1/src/rtl/topaz_loader.sv",
    "build/eco-b1/src/rtl/topaz_status.sv",
    "build/eco-b1/src/rtl/topaz_cluster.sv"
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
      "build/eco-b1/src/tb/topaz_bench_pkg.sv",
      "build/eco-b1/src/tb/topaz_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco-b1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kernels",
      "+test=errors",
      "+test=malformed",
      "+test=switch",
      "+test=backpressure +seed=1 +seeds=2",
      "+test=stop",
      "+test=resets",
      "+test=ahb",
      "+test=streams",
      "+test=waiting",
      "+test=input_sof"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco-b1/src/model/topaz_model.py",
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
      "constraints/topaz_cluster_b0.func.sdc"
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
