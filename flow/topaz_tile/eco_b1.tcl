# STATUS bit 1 WAITING: the read data register's bit 1 takes enable AND units idle when STATUS is read.
# The registers have only QN, so a name ending in _n below carries the inverted signal.
set read_data [register {u_regs.cfg_rdata[1]}]
set old_data [[[$read_data findITerm D] getNet] getName]

# The units-idle term has one net, from an AND4x1, so the enable terms take the group nearest that driver
# and send WAITING to the group nearest the read data register, which takes the final gate. The decode
# takes the group nearest the driver of its register-word term, which has one net only. Each other term
# comes from the net of its function that the new branch loads least for its driver (query_driven). The
# request flag has one true net, an INVx2 of 14 pins that a further branch takes over 100 ps, and four
# complement nets, so the read request is the NOR of the complement and the write flag.
set final [nearest_group [centre $read_data]]
set running [nearest_group [centre [driver_of [dict get [lindex [dict get $queries units_idle true] 0] net]]]]
set decode [nearest_group [centre [driver_of [dict get [lindex [dict get $queries is_register true] 0] net]]]]
set running_place [centre [inst_of ${running}_tie0]]
set decode_place [centre [inst_of ${decode}_tie0]]

# enable, neither stopped nor flushing, and every unit idle, buffered for the way to the read data register
lappend connections \
  ${running}_ao0 A1 [query_driven ctrl_enable true $running_place] \
  ${running}_ao0 A2 [query_driven units_idle true $running_place] \
  ${running}_ao0 Y b1_enabled_idle \
  ${running}_oa0 A1 [query_driven not_stopping true $running_place] \
  ${running}_oa0 B b1_enabled_idle \
  ${running}_oa0 Y b1_waiting \
  ${running}_buf0 A b1_waiting \
  ${running}_buf0 Y b1_waiting_far

# a read request of the register word with index 1: NAND of the register word and bits 3:2 zero, then
# NOR with the complement of "bit 0 alone of bits 1:0"
lappend connections \
  ${decode}_nand0 A [query_driven is_register true $decode_place] \
  ${decode}_nand0 B [query_driven index_high_zero true $decode_place] \
  ${decode}_nand0 Y b1_register_low_n \
  ${decode}_nor0 A b1_register_low_n \
  ${decode}_nor0 B [query_driven index_bit0_only inverted $decode_place] \
  ${decode}_nor0 Y b1_status_word \
  ${decode}_nor1 A [query_driven request inverted $decode_place] \
  ${decode}_nor1 B [query_driven request_write true $decode_place] \
  ${decode}_nor1 Y b1_read_request \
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
