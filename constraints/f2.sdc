set_units -time ps -capacitance fF

# CORE CLOCKS
# core_clk is the mux output net and carries no clock of its own. clk_b
# reaches the core through the final gate, and clk_a only its own flops in
# the mux.
create_clock -name clk_a -period 888.889 [get_ports clk_a]
create_clock -name clk_b -period 1017.253 [get_ports clk_b]
set_clock_uncertainty -setup 26.667 [get_clocks clk_a]
set_clock_uncertainty -setup 30.518 [get_clocks clk_b]
set core_clock clk_b

# STREAM AND AHB CLOCKS
create_clock -name s_clk -period 2000 [get_ports s_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks s_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set stream_clock s_clk
set ahb_clock hclk
set stream_budget 0.45
set ahb_budget 0.5

# CONVERTER CLOCK
# The converter captures on its own clock, which reaches it 200 ps after the
# clock pins of the block. Port budgets are read against the pin as written,
# so that 200 ps is part of the port delays below and dac_clk has no latency.
create_clock -name dac_clk -period 1017.253
set_clock_uncertainty -setup 30.518 [get_clocks dac_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The test clock bypasses stay closed in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their D inputs in functional mode.
set_case_analysis 0 [get_ports scan_en]
# clk_a's branch of the final gate is stopped, so clk_b alone clocks the core.
set_case_analysis 0 [get_pins u_clock_mux.u_final_gate/A2]

source constraints/common.sdc

# CONVERTER PORT
# 65% of the period before the converter's clock edge, restated against the
# block's clock pin: inputs 0.65 T + 200 ps, outputs 0.65 T - 200 ps, and for
# hold the converter's own edge at 200 ps.
set_input_delay -clock dac_clk -max 861.214 [get_ports dac_sync]
set_input_delay -clock dac_clk -min 200 [get_ports dac_sync]
set_output_delay -clock dac_clk -max 461.214 [get_ports {dac_data[*] dac_valid}]
set_output_delay -clock dac_clk -min -200 [get_ports {dac_data[*] dac_valid}]
