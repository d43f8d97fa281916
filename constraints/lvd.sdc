# clocks
# a mode file read ahead of this one may set the periods (shift runs both at 40 ns)
if {![info exists ::clk_period]} { set ::clk_period 8.695 }
if {![info exists ::ring_clk_period]} { set ::ring_clk_period 50.0 }

create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name ring_clk -period $::ring_clk_period [get_ports ring_clk]

# 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $::clk_period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $::ring_clk_period) / 1000.0}] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# symbol input
set_input_delay {*}$core_edge -max 3.1 [get_ports {sym_valid sym_first sym_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {sym_valid sym_first sym_data[*]}]
set_output_delay {*}$core_edge -max 3.1 [get_ports sym_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports sym_ready]

# stream output
set_input_delay {*}$core_edge -max 4.4 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 4.4 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# register ring
set_input_delay {*}$ring_edge -max 22.0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_edge -max 22.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# scan, chains 0 to 3 on clk and chain 4 on ring_clk, a fifth of the period at the pins
set_input_delay {*}$core_edge -max [expr {0.2 * $::clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_edge -max [expr {0.2 * $::clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_edge -max [expr {0.2 * $::ring_clk_period}] [get_ports scan_in[4]]
set_input_delay {*}$ring_edge -min 0.0 [get_ports scan_in[4]]
set_output_delay {*}$ring_edge -max [expr {0.2 * $::ring_clk_period}] [get_ports scan_out[4]]
set_output_delay {*}$ring_edge -min 0.0 [get_ports scan_out[4]]

# test controls, timed from clk; their paths into ring_clk registers fall under the crossing bound below
set_input_delay {*}$core_edge -max [expr {0.2 * $::clk_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_mode}]

# asynchronous resets
# rst_n and ring_rst_n only assert asynchronously and are released through a synchronizer,
# so they get a bound of one core period instead of a clocked budget
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizer's first stage absorbs the release, so no hold relation to a clock edge exists
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# toggles, held configuration and snapshot data and the reset synchronizers cross here,
# each within one core period so that the held data settles before its toggle is seen
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the receiving synchronizer or qualified register takes the data at least one edge later, so hold is not a constraint
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# same bound from the ring to the core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the core side samples the ring's held data only after a synchronized toggle, so hold is not a constraint
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
