rtl/topaz_pkg.sv
rtl/topaz_sram_line.sv
rtl/topaz_clock_gate.sv
rtl/topaz_nbr_input.sv
rtl/topaz_nbr_lines.sv
rtl/topaz_nbr_window.sv
rtl/topaz_nbr.sv
tests/unit/topaz_nbr_tb.sv
