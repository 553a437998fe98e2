# STATUS bit 1 WAITING: the read data register's bit 1 takes enable AND units idle when STATUS is read.
# The registers have only QN, so a name ending in _n below carries the inverted signal.
set read_data [register {u_regs.cfg_rdata[1]}]
set old_data [[[$read_data findITerm D] getNet] getName]

set idle_registers [list [register u_regs.ctrl_enable] [register u_regs.stopped] [register u_regs.flush] \
  [register u_nbr.idle] [register u_seq.bundle_valid] [register {u_seq.stage_valid[0]}] \
  [register {u_seq.stage_valid[1]}] [register {u_seq.stage_valid[3]}] [register u_ser.tout_valid]]
set decode_registers [list [register u_regs.request] [register u_regs.request_write] [register {u_regs.request_addr[0]}] \
  [register {u_regs.request_addr[3]}]]

set final [nearest_group [centre $read_data]]
set idle [nearest_group [place_of {*}$idle_registers]]
set decode [nearest_group [place_of {*}$decode_registers]]
set idle_place [centre [inst_of ${idle}_tie0]]
set decode_place [centre [inst_of ${decode}_tie0]]

# enable and idle: ctrl_enable, not stopped, not flush, the controller idle, and nothing in the
# sequencer, serializer or elements
set idle_n [register_output u_nbr.idle]
set ctrl_enable_n [register_output u_regs.ctrl_enable]
lappend connections \
  ${idle}_nor0 A $idle_n \
  ${idle}_nor0 B [query stopped true $idle_place] \
  ${idle}_nor0 Y b1_idle_running \
  ${idle}_nor1 A [query flush true $idle_place] \
  ${idle}_nor1 B $ctrl_enable_n \
  ${idle}_nor1 Y b1_enabled \
  ${idle}_mux0 A1 b1_idle_running \
  ${idle}_mux0 A2 b1_enabled \
  ${idle}_mux0 Y b1_enabled_idle \
  ${idle}_nand0 A [register_output u_seq.bundle_valid] \
  ${idle}_nand0 B [register_output {u_seq.stage_valid[0]}] \
  ${idle}_nand0 Y b1_sequencer_busy_a \
  ${idle}_nand1 A [register_output {u_seq.stage_valid[1]}] \
  ${idle}_nand1 B [register_output {u_seq.stage_valid[3]}] \
  ${idle}_nand1 Y b1_sequencer_busy_b \
  ${idle}_ao0 A1 [register_output u_ser.tout_valid] \
  ${idle}_ao0 A2 [query sequencer_serializer_idle true $idle_place] \
  ${idle}_ao0 Y b1_serializer_idle \
  ${idle}_oa0 A1 [query element0_busy inverted $idle_place] \
  ${idle}_oa0 B [query element1_busy inverted $idle_place] \
  ${idle}_oa0 Y b1_elements_idle

# read of STATUS: a read request of a register word with index 1
lappend connections \
  ${decode}_nor0 A [query index_bit0_only inverted $decode_place] \
  ${decode}_nor0 B [query index_high_zero inverted $decode_place] \
  ${decode}_nor0 Y b1_index_status \
  ${decode}_nand0 A [query is_register true $decode_place] \
  ${decode}_nand0 B b1_index_status \
  ${decode}_nand0 Y b1_status_word_n \
  ${decode}_nor1 A [query request inverted $decode_place] \
  ${decode}_nor1 B [query request_write true $decode_place] \
  ${decode}_nor1 Y b1_read_request \
  ${decode}_inv0 A b1_status_word_n \
  ${decode}_inv0 Y b1_status_word \
  ${decode}_ao0 A1 b1_read_request \
  ${decode}_ao0 A2 b1_status_word \
  ${decode}_ao0 Y b1_read_status

# WAITING into bit 1 beside the register
lappend connections \
  ${final}_nor0 A b1_sequencer_busy_a \
  ${final}_nor0 B b1_sequencer_busy_b \
  ${final}_nor0 Y b1_sequencer_idle \
  ${final}_nand0 A b1_serializer_idle \
  ${final}_nand0 B b1_elements_idle \
  ${final}_nand0 Y b1_outputs_busy \
  ${final}_inv0 A b1_outputs_busy \
  ${final}_inv0 Y b1_outputs_idle \
  ${final}_oa0 A1 b1_enabled_idle \
  ${final}_oa0 B b1_sequencer_idle \
  ${final}_oa0 Y b1_waiting_part \
  ${final}_mux0 A1 b1_waiting_part \
  ${final}_mux0 A2 b1_read_status \
  ${final}_mux0 Y b1_read_waiting_part \
  ${final}_ao0 A1 b1_read_waiting_part \
  ${final}_ao0 A2 b1_outputs_idle \
  ${final}_ao0 B $old_data \
  ${final}_ao0 Y b1_read_data_1 \
  [$read_data getName] D b1_read_data_1
