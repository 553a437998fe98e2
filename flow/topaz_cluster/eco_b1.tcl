# IRQ_STATUS and IRQ_MASK bit 24 INPUT_SOF with the event register at the stream input.
# The registers have only QN, so a name ending in _n below carries the inverted signal.
set input_ready [register u_switch.u_input_slice.in_ready]
set irq_status_23 [register {u_status.irq_status[23]}]
set irq_mask_23 [register {u_status.irq_mask[23]}]
set irq_level [register u_status.irq_level]
set irq_read [register {u_status.irq_read[24]}]

set event [nearest_group [centre $input_ready]]
set status [nearest_group [centre $irq_status_23]]
set mask [nearest_group [centre $irq_mask_23]]
set event_place [centre [inst_of ${event}_tie0]]
set status_place [centre [inst_of ${status}_tie0]]
set mask_place [centre [inst_of ${mask}_tie0]]

# each new register on the clock leaf of the registers it sits beside, scanned through the group's
# mux and spliced into the chain of its nearest neighbour on that leaf
set event_leaf [leaf_of $input_ready]
set status_leaf [leaf_of $irq_status_23]
set mask_leaf [leaf_of $irq_mask_23]
set event_next [chain_link $event_leaf $event_place]
set status_next [chain_link $status_leaf $status_place]
set mask_next [chain_link $mask_leaf $mask_place]
lappend new_registers ${event}_dff0 input_sof ${status}_dff0 {u_status.irq_status[24]} ${mask}_dff0 {u_status.irq_mask[24]}
set scan_enable_event [query scan_enable true $event_place]
set scan_enable_status [query scan_enable true $status_place]
set reset_event [query clk_reset_n true $event_place]
set reset_status [query clk_reset_n true $status_place]
set reset_mask [query clk_reset_n true $mask_place]
set write_data_status [query write_data_24 true $status_place]
set write_data_mask [query write_data_24 true $mask_place]

# event: a transfer with TUSER at the input's handshake, cleared in reset
lappend connections \
  ${event}_nand0 A [query stream_valid true $event_place] \
  ${event}_nand0 B [query stream_start true $event_place] \
  ${event}_nand0 Y b1_start_offered_n \
  ${event}_nand1 A [query stream_ready true $event_place] \
  ${event}_nand1 B $reset_event \
  ${event}_nand1 Y b1_ready_running_n \
  ${event}_nor0 A b1_start_offered_n \
  ${event}_nor0 B b1_ready_running_n \
  ${event}_nor0 Y b1_input_start \
  ${event}_inv0 A $scan_enable_event \
  ${event}_inv0 Y b1_event_scan_en_n \
  ${event}_mux0 A1 $scan_enable_event \
  ${event}_mux0 A2 [[[$event_next findITerm SI] getNet] getName] \
  ${event}_mux0 B1 b1_event_scan_en_n \
  ${event}_mux0 B2 b1_input_start \
  ${event}_mux0 Y b1_event_d \
  ${event}_dff0 D b1_event_d \
  ${event}_dff0 CLK $event_leaf \
  ${event}_dff0 QN b1_event_n \
  [$event_next getName] SI b1_event_n

# IRQ_STATUS bit 24: set by the event, cleared by a write of 1 unless the event comes in the same
# cycle, and by reset
lappend connections \
  ${status}_ao0 A1 [query status_write true $status_place] \
  ${status}_ao0 A2 $write_data_status \
  ${status}_ao0 B b1_status_n \
  ${status}_ao0 Y b1_status_cleared_n \
  ${status}_nand0 A b1_event_n \
  ${status}_nand0 B b1_status_cleared_n \
  ${status}_nand0 Y b1_status_next \
  ${status}_nand1 A $reset_status \
  ${status}_nand1 B b1_status_next \
  ${status}_nand1 Y b1_status_d_n \
  ${status}_inv0 A b1_status_d_n \
  ${status}_inv0 Y b1_status_next_reset \
  ${status}_inv1 A $scan_enable_status \
  ${status}_inv1 Y b1_scan_en_n \
  ${status}_mux0 A1 $scan_enable_status \
  ${status}_mux0 A2 [[[$status_next findITerm SI] getNet] getName] \
  ${status}_mux0 B1 b1_scan_en_n \
  ${status}_mux0 B2 b1_status_next_reset \
  ${status}_mux0 Y b1_status_d \
  ${status}_dff0 D b1_status_d \
  ${status}_dff0 CLK $status_leaf \
  ${status}_dff0 QN b1_status_n \
  [$status_next getName] SI b1_status_n

# IRQ_MASK bit 24: loaded by a write of IRQ_MASK, cleared by reset. mask_write_n | wdata and
# mask_write | mask hold the mux with its consensus term
set mask_write_n [query mask_write inverted $mask_place]
lappend connections \
  ${mask}_nand0 A $mask_write_n \
  ${mask}_nand0 B b1_mask_n \
  ${mask}_nand0 Y b1_mask_kept \
  ${mask}_oa0 A1 $mask_write_n \
  ${mask}_oa0 A2 $write_data_mask \
  ${mask}_oa0 B b1_mask_kept \
  ${mask}_oa0 Y b1_mask_next \
  ${mask}_nand1 A $reset_mask \
  ${mask}_nand1 B b1_mask_next \
  ${mask}_nand1 Y b1_mask_d_n \
  ${mask}_inv0 A b1_mask_d_n \
  ${mask}_inv0 Y b1_mask_next_reset \
  ${mask}_mux0 A1 $scan_enable_status \
  ${mask}_mux0 A2 [[[$mask_next findITerm SI] getNet] getName] \
  ${mask}_mux0 B1 b1_scan_en_n \
  ${mask}_mux0 B2 b1_mask_next_reset \
  ${mask}_mux0 Y b1_mask_d \
  ${mask}_dff0 D b1_mask_d \
  ${mask}_dff0 CLK $mask_leaf \
  ${mask}_dff0 QN b1_mask_n \
  [$mask_next getName] SI b1_mask_n

# the interrupt level takes bit 24 into its OR
set level_data [[[$irq_level findITerm D] getNet] getName]
lappend connections \
  ${mask}_nor0 A b1_status_n \
  ${mask}_nor0 B b1_mask_n \
  ${mask}_nor0 Y b1_enabled_event \
  ${mask}_ao0 A1 b1_enabled_event \
  ${mask}_ao0 A2 $reset_mask \
  ${mask}_ao0 B $level_data \
  ${mask}_ao0 Y b1_level_d \
  [$irq_level getName] D b1_level_d

# bit 24 of the read register, which held 0: on an access it loads IRQ_MASK or IRQ_STATUS bit 24
# as address bit 0 selects, and holds otherwise. With q its value, D = q ^ (access & (q ^ selected))
set read_n [register_output {u_status.irq_read[24]}]
lappend connections \
  ${status}_nor0 A [query read_mask true $status_place] \
  ${status}_nor0 B b1_status_n \
  ${status}_nor0 Y b1_read_status_bit \
  ${status}_nor1 A [query read_mask inverted $status_place] \
  ${status}_nor1 B b1_mask_n \
  ${status}_nor1 Y b1_read_mask_bit \
  ${mask}_nor1 A b1_read_status_bit \
  ${mask}_nor1 B b1_read_mask_bit \
  ${mask}_nor1 Y b1_selected_n \
  ${status}_xor0 A b1_selected_n \
  ${status}_xor0 B $read_n \
  ${status}_xor0 Y b1_read_change \
  ${status}_oa0 A1 [query status_access true $status_place] \
  ${status}_oa0 B b1_read_change \
  ${status}_oa0 Y b1_read_load \
  ${mask}_inv1 A $read_n \
  ${mask}_inv1 Y b1_read_q \
  ${mask}_xor0 A b1_read_q \
  ${mask}_xor0 B b1_read_load \
  ${mask}_xor0 Y b1_read_d \
  [$irq_read getName] D b1_read_d
