set_units -time ps -capacitance fF

# SCAN CLOCK
# scan_clk passes the final gate of the clock mux and both bypasses, so it
# clocks every scan flop of the core, stream and AHB trees.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set core_clock scan_clk
set stream_clock scan_clk
set ahb_clock scan_clk
set stream_budget 0.5
set ahb_budget 0.5

# CORE CLOCKS
# Both still run the mux's own flops while the final gate passes scan_clk.
create_clock -name clk_a -period 888.889 [get_ports clk_a]
create_clock -name clk_b -period 1017.253 [get_ports clk_b]
set_clock_uncertainty -setup 26.667 [get_clocks clk_a]
set_clock_uncertainty -setup 30.518 [get_clocks clk_b]

set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_clk passes the final gate and both bypasses in scan mode.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts from its SI input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# CONVERTER PORT
set converter_timing [at_mean_arrival scan_clk]
set_input_delay {*}$converter_timing -max 2500 [get_ports dac_sync]
set_input_delay {*}$converter_timing -min 0 [get_ports dac_sync]
set_output_delay {*}$converter_timing -max 2500 [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$converter_timing -min 0 [get_ports {dac_data[*] dac_valid}]
