# STATUS bit 1 WAITING: the read data register's bit 1 takes enable AND units idle when STATUS is read.
# The registers have only QN, so a name ending in _n below carries the inverted signal.
set read_data [register {u_regs.cfg_rdata[1]}]
set old_data [[[$read_data findITerm D] getNet] getName]

# The enable terms come from single inverters beside the read data register, so the group nearest
# that register takes both them and the final gate. The decode takes the group nearest the driver of
# its register-word term, which has one net only.
set final [nearest_group [centre $read_data]]
set running $final
set decode [nearest_group [centre [driver_of [dict get [lindex [dict get $queries is_register true] 0] net]]]]
set running_place [centre [inst_of ${running}_tie0]]
set decode_place [centre [inst_of ${decode}_tie0]]

# enable and every unit idle, buffered for the way to the read data register
lappend connections \
  ${running}_nor0 A [query stopped true $running_place] \
  ${running}_nor0 B [query flush true $running_place] \
  ${running}_nor0 Y b1_not_stopping \
  ${running}_ao0 A1 [query ctrl_enable true $running_place] \
  ${running}_ao0 A2 [query units_idle true $running_place] \
  ${running}_ao0 Y b1_enabled_idle \
  ${running}_oa0 A1 b1_not_stopping \
  ${running}_oa0 B b1_enabled_idle \
  ${running}_oa0 Y b1_waiting \
  ${running}_buf0 A b1_waiting \
  ${running}_buf0 Y b1_waiting_far

# a read request of the register word with index 1
lappend connections \
  ${decode}_nor0 A [query index_bit0_only inverted $decode_place] \
  ${decode}_nor0 B [query index_high_zero inverted $decode_place] \
  ${decode}_nor0 Y b1_index_status \
  ${decode}_nand0 A [query is_register true $decode_place] \
  ${decode}_nand0 B b1_index_status \
  ${decode}_nand0 Y b1_status_word_n \
  ${decode}_inv0 A b1_status_word_n \
  ${decode}_inv0 Y b1_status_word \
  ${decode}_oa0 A1 [query request true $decode_place] \
  ${decode}_oa0 B [query request_write inverted $decode_place] \
  ${decode}_oa0 Y b1_read_request \
  ${decode}_ao0 A1 b1_read_request \
  ${decode}_ao0 A2 b1_status_word \
  ${decode}_ao0 Y b1_read_status \
  ${decode}_buf0 A b1_read_status \
  ${decode}_buf0 Y b1_read_status_far

# WAITING into bit 1 beside the register, by the group's AO22 with the old data on both B inputs,
# since the group's AO21 serves the enable terms
lappend connections \
  ${final}_mux0 A1 b1_waiting_far \
  ${final}_mux0 A2 b1_read_status_far \
  ${final}_mux0 B1 $old_data \
  ${final}_mux0 B2 $old_data \
  ${final}_mux0 Y b1_read_data_1 \
  [$read_data getName] D b1_read_data_1
