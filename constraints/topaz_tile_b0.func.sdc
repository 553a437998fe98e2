source constraints/topaz_tile.func.sdc

# revision B0: hold uncertainty 10 ps and data transition 100 ps, the rest as A0
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 100 [current_design]
