# the flow's barred cells, for a session whose own stage does not bar them before it sizes or buffers
set_dont_use $::env(DONT_USE_CELLS)
puts "legal cells: [llength [get_lib_cells -quiet $::env(DONT_USE_CELLS)]] library cells barred ($::env(DONT_USE_CELLS))"
