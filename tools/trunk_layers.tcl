# the nets of the clock trunk rule keep to M6 and M7 in global and detailed routing;
# set_routing_layers -clock leaves them free, and a run of the line to column 0 on M4
# took the slew at clock_column0_1/A over the 80 ps clock limit
set trunk_layer_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_layer_nets [$net getName]
  }
}
if {[llength $trunk_layer_nets] == 0} {
  error "trunk layers: no net of the clock_trunk rule"
}
set_net_routing -layers M6-M7 [get_nets $trunk_layer_nets]
puts "trunk layers: [llength $trunk_layer_nets] nets held on M6-M7"
