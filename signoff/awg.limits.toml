kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "M7"                    # signal routing on M1 to M7

[power]
corner = "SS"                       # the targets hold at SS, so the drop is judged at 0.63 V
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 4.0 }

# CLOCKS
# Setup uncertainty 3% of each period, hold uncertainty 8 ps. The core registers are clocked by clk_a in F1
# and clk_b in F2 through the glitch-free mux. dac_clk is the converter's capture clock.
[[timing.clock]]
name = ["clk_a"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["clk_b"]
period_ns = 1.017253
uncertainty_ns = [0.008, 0.030518]

[[timing.clock]]
name = ["dac_clk"]
modes = ["F1"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]
optional = true

[[timing.clock]]
name = ["dac_clk"]
modes = ["F2"]
period_ns = 1.017253
uncertainty_ns = [0.008, 0.030518]
optional = true

[[timing.clock]]
name = ["s_clk"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["hclk"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# PORTS
# Converter port: 65% of the core period, counted from the converter's capture clock, which arrives
# 200 ps after the block's clock pins. Restated against the clock pin: inputs 0.65 T + 0.2, outputs
# 0.65 T - 0.2, and for hold the converter clock's own edge (0.2 in, -0.2 out).
[[timing.port]]
name = ["dac_*"]
modes = ["F1"]
input_ns = [0.2, 0.777778]
output_ns = [-0.2, 0.377778]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["dac_*"]
modes = ["F2"]
input_ns = [0.2, 0.861214]
output_ns = [-0.2, 0.461214]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# AXI4-Stream: 45% of the s_clk period
[[timing.port]]
name = ["s_axis_*"]
modes = ["F1", "F2"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite: 50% of the hclk period
[[timing.port]]
name = ["h*"]
modes = ["F1", "F2"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift, and any port not named above: 50% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
# Sustained output rate, from the testbench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Latency from a sample's SRAM read to the converter port, in core cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 24.0

# The same latency in F1 and F2
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

# Outline declared at RTL freeze: 3:2, 54% starting utilization,
# die 192.132 x 128.790 um
[[goal]]
figure = "die_area_um2"
max = 24745.0
