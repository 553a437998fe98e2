# IRQ_STATUS and IRQ_MASK bit 24 INPUT_SOF with the event register at the stream input.
# The registers have only QN, so a name ending in _n below carries the inverted signal.
set input_ready [register u_switch.u_input_slice.in_ready]
set irq_status_23 [register {u_status.irq_status[23]}]
set irq_mask_23 [register {u_status.irq_mask[23]}]
set irq_level [register u_status.irq_level]
set irq_read [register {u_status.irq_read[24]}]

# the status and mask bits beside the interrupt registers, and the event register on the input
# slice's leaf in one of the two groups nearest to it and the status bit, the one with a register
# of a chain nearer to it
set status [nearest_group [centre $irq_status_23]]
set mask [nearest_group [centre $irq_mask_23]]
set event_anchor [place_of $input_ready [inst_of ${status}_tie0]]
set event {}
set event_splice 1e12
foreach entry [lrange [free_groups $event_anchor] 0 1] {
  set group [lindex $entry 0]
  set length [distance [centre [nearest_register [centre [inst_of ${group}_dff0]] clknet_leaf_*_clock_registers*]] \
    [centre [inst_of ${group}_dff0]]]
  if {$length < $event_splice} {
    set event $group
    set event_splice $length
  }
}
take_group $event $event_anchor
set event_place [centre [inst_of ${event}_dff0]]
set status_place [centre [inst_of ${status}_dff0]]
set mask_place [centre [inst_of ${mask}_dff0]]
lappend new_registers ${event}_dff0 input_sof ${status}_dff0 {u_status.irq_status[24]} ${mask}_dff0 {u_status.irq_mask[24]}

# each new register scanned through its group's mux in front of the nearest register of the clk
# leaves, the event on the input slice's leaf and the others on the clk leaf nearest to them
set event_leaf [leaf_of $input_ready]
set status_leaf [leaf_of [nearest_register $status_place clknet_leaf_*_clock_registers*]]
set mask_leaf [leaf_of [nearest_register $mask_place clknet_leaf_*_clock_registers*]]
set event_next [chain_link [leaf_of [nearest_register $event_place clknet_leaf_*_clock_registers*]] $event_place]
set status_next [chain_link $status_leaf $status_place]
set mask_next [chain_link $mask_leaf $mask_place]
set scan_enable_event [query scan_enable true $event_place]
set scan_enable_status [query scan_enable true $status_place]

# event: a transfer with TUSER at the input's handshake, cleared in reset, buffered for the way
# to the status bit and the next register of its chain
lappend connections \
  ${event}_nand0 A [query stream_valid true $event_place] \
  ${event}_nand0 B [query stream_start true $event_place] \
  ${event}_nand0 Y b1_start_offered_n \
  ${event}_nand1 A [query stream_ready true $event_place] \
  ${event}_nand1 B [query clk_reset_n true $event_place] \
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
  ${event}_buf0 A b1_event_n \
  ${event}_buf0 Y b1_event_n_far \
  [$event_next getName] SI b1_event_n_far

# IRQ_STATUS bit 24: set by the event, cleared by a write of 1 unless the event comes in the same
# cycle, and by reset. The decoded write is taken from its strong inverted copy
set reset_status [query clk_reset_n true $status_place]
lappend connections \
  ${status}_inv0 A [query status_write inverted $status_place] \
  ${status}_inv0 Y b1_status_write \
  ${status}_ao0 A1 b1_status_write \
  ${status}_ao0 A2 [query write_data_24 true $status_place] \
  ${status}_ao0 B b1_status_n \
  ${status}_ao0 Y b1_status_cleared_n \
  ${status}_nand0 A b1_event_n_far \
  ${status}_nand0 B b1_status_cleared_n \
  ${status}_nand0 Y b1_status_next \
  ${status}_oa0 A1 b1_status_next \
  ${status}_oa0 B $reset_status \
  ${status}_oa0 Y b1_status_next_reset \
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

# IRQ_MASK bit 24: loaded by a write of IRQ_MASK, cleared by reset. The decoded write has a weak
# driver, so it loads one pin and is inverted in the group
# the reset copy beside the mask registers, since the one nearest the group also serves the status bit
set reset_mask [query clk_reset_n true [centre $irq_mask_23]]
lappend connections \
  ${mask}_inv0 A [query mask_write inverted $mask_place] \
  ${mask}_inv0 Y b1_mask_write \
  ${mask}_nor0 A b1_mask_write \
  ${mask}_nor0 B b1_mask_n \
  ${mask}_nor0 Y b1_mask_kept \
  ${mask}_ao0 A1 b1_mask_write \
  ${mask}_ao0 A2 [query write_data_24 true $mask_place] \
  ${mask}_ao0 B b1_mask_kept \
  ${mask}_ao0 Y b1_mask_next \
  ${mask}_oa0 A1 b1_mask_next \
  ${mask}_oa0 B $reset_mask \
  ${mask}_oa0 Y b1_mask_next_reset \
  ${mask}_mux0 A1 $scan_enable_status \
  ${mask}_mux0 A2 [[[$mask_next findITerm SI] getNet] getName] \
  ${mask}_mux0 B1 b1_scan_en_n \
  ${mask}_mux0 B2 b1_mask_next_reset \
  ${mask}_mux0 Y b1_mask_d \
  ${mask}_dff0 D b1_mask_d \
  ${mask}_dff0 CLK $mask_leaf \
  ${mask}_dff0 QN b1_mask_n \
  [$mask_next getName] SI b1_mask_n

# the mask bit's own output is a DFFHQNx1, so its way to the status group's read term goes through the
# mask group's XOR2 as a buffer, with its other input on the group's tie net
lappend connections \
  ${mask}_xor0 A b1_mask_n \
  ${mask}_xor0 Y b1_mask_n_far

# the interrupt level takes bit 24 into its OR, with the old D inverted in the group, and is
# buffered for the way back to the register
set level_data [[[$irq_level findITerm D] getNet] getName]
lappend connections \
  ${mask}_nor1 A b1_status_n \
  ${mask}_nor1 B b1_mask_n \
  ${mask}_nor1 Y b1_enabled_event \
  ${mask}_nand0 A b1_enabled_event \
  ${mask}_nand0 B $reset_mask \
  ${mask}_nand0 Y b1_level_event_n \
  ${mask}_inv1 A $level_data \
  ${mask}_inv1 Y b1_level_old_n \
  ${mask}_nand1 A b1_level_old_n \
  ${mask}_nand1 B b1_level_event_n \
  ${mask}_nand1 Y b1_level_next \
  ${mask}_buf0 A b1_level_next \
  ${mask}_buf0 Y b1_level_d \
  [$irq_level getName] D b1_level_d

# bit 24 of the read register, which loaded 0, now loads IRQ_MASK or IRQ_STATUS bit 24 as address
# bit 0 selects, in every cycle. The two terms never meet, so their OR is an XOR
lappend connections \
  ${status}_nor0 A [query read_mask true $status_place] \
  ${status}_nor0 B b1_status_n \
  ${status}_nor0 Y b1_read_status_bit \
  ${status}_nor1 A [query read_mask inverted $status_place] \
  ${status}_nor1 B b1_mask_n_far \
  ${status}_nor1 Y b1_read_mask_bit \
  ${status}_xor0 A b1_read_status_bit \
  ${status}_xor0 B b1_read_mask_bit \
  ${status}_xor0 Y b1_read_next \
  ${status}_buf0 A b1_read_next \
  ${status}_buf0 Y b1_read_d \
  [$irq_read getName] D b1_read_d
