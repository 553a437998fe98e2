rtl/topaz_pkg.sv
rtl/topaz_clock_gate.sv
rtl/topaz_sram_scratch.sv
rtl/topaz_pe_decode.sv
rtl/topaz_pe_regfile.sv
rtl/topaz_pe_alu.sv
rtl/topaz_pe_mul.sv
rtl/topaz_pe_lsu.sv
rtl/topaz_pe_load.sv
rtl/topaz_pe.sv
tests/unit/topaz_pe_tb.sv
