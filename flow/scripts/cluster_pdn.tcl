add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M7 straps cross every tile and feed its M6 pins, and M8 and M9 straps on a 25 um
# pitch put a strap of each net under every bump of the 50 um array
define_pdn_grid -name cluster -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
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
