add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M7 straps cross every tile and feed its M6 pins. They come in VDD and VSS pairs on a 5.376 um
# pitch, a 36th of the tile column pitch, so a pair straddles the middle of every tile, where the
# drop analysis draws a tile's current from its pins. M8 and M9 straps of each net repeat every
# 12.5 um, so a strap of each net lies under every bump of the 50 um array and no M8 run
# from an M9 crossing to an M7 strap is longer than 6.25 um. M8 may be at most 2 um wide.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.256 -pitch 5.376 -offset 3.344
add_pdn_stripe -grid cluster -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 4.8
add_pdn_stripe -grid cluster -layer M9 -width 4.0 -spacing 2.25 -pitch 12.5 -offset 3.8
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}

# the default vias between M6 and M7 and between M8 and M9 break the cut spacing of the rules
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tile pins on M6 meet the M7 straps that cross them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {topaz_tile} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
