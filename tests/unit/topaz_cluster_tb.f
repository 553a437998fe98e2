rtl/topaz_pkg.sv
rtl/topaz_clock_gate.sv
rtl/topaz_sync2.sv
rtl/topaz_sram_line.sv
rtl/topaz_sram_prog.sv
rtl/topaz_sram_scratch.sv
rtl/topaz_pe_decode.sv
rtl/topaz_pe_alu.sv
rtl/topaz_pe_mul.sv
rtl/topaz_pe_regfile.sv
rtl/topaz_pe_lsu.sv
rtl/topaz_pe_load.sv
rtl/topaz_pe.sv
rtl/topaz_tile_regs.sv
rtl/topaz_seq.sv
rtl/topaz_ser.sv
rtl/topaz_nbr_input.sv
rtl/topaz_nbr_lines.sv
rtl/topaz_nbr_window.sv
rtl/topaz_nbr.sv
rtl/topaz_tile.sv
rtl/topaz_reset_sync.sv
rtl/topaz_slice.sv
rtl/topaz_switch.sv
rtl/topaz_ahb_slave.sv
rtl/topaz_cross_hclk.sv
rtl/topaz_cross_clk.sv
rtl/topaz_loader.sv
rtl/topaz_status.sv
rtl/topaz_cluster.sv
tests/unit/topaz_cluster_tb.sv
