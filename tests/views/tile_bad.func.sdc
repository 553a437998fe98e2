source constraints/topaz_tile.func.sdc

set_false_path -hold -from [get_ports rst_n]

# a bound that the next line replaces
set_max_delay 500 -from [get_ports rst_n]
# the bound that stays
set_max_delay 600 -from [get_ports rst_n]

# the timer ignores ideal networks
set_ideal_network [get_ports scan_en]
