create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk hclk}]
set_max_transition -clock_path 80 [get_clocks {clk hclk}]

# scan shift is on in this mode, so every flip-flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# stream input and output
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay {*}$core -max 550 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-Lite and interrupt
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$bus -max 1200 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1100 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan, with the hclk registers on chains 30 and 31
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 550 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$bus -max 1200 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$bus -max 1100 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[30] scan_out[31]}]

# rst_n and hresetn are asynchronous and each enters only its reset synchronizer, so the pins get a bound
# of one clk period in place of a timed input delay, and no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk are asynchronous. Every path between them ends at a synchronizer or at data that a
# synchronized handshake holds still, so it is bounded to one clk period and has no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
