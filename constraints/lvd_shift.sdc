# scan shift mode, both clocks from the tester at 40 ns
set ::clk_period 40.0
set ::ring_clk_period 40.0

# resets come straight from the pins while shifting
set_case_analysis 1 [get_ports scan_mode]
# every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
