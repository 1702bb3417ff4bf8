# CLOCK TREE
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 24
export CTS_CLUSTER_DIAMETER ?= 30
export CTS_WIRE_LAYER ?= M5
# The router keeps this range for clock nets that drive buffers only: the
# trunk and the upper levels of each tree. Leaf nets take the signal layers.
export CLOCK_LAYERS ?= M6-M7
# SRAM clock pins are hung on the tree about this far ahead of the mean flop
# clock, and never further than the most.
export SRAM_CLOCK_LEAD_PS ?= 25
export SRAM_CLOCK_LEAD_MAX_PS ?= 40
export SRAM_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_SL

# TIMING REPAIR
# Flops on paths with less setup slack than this after the tree become LVT.
export LVT_FLOP_SLACK_PS ?= 30
# Hold is repaired with a margin for the gap between estimated and
# extracted wires.
export SETUP_MARGIN_PS ?= 0
export HOLD_MARGIN_PS ?= 10
# Scan mode is repaired for hold with a wider margin, because build-1 missed
# its hold by up to 4 ps after routing at 10 ps, and its setup has 5 ns.
export TEST_HOLD_MARGIN_PS ?= 20

# GLOBAL ROUTE
# scan_out port drivers near the slew limit are sized up to this cell.
export MAX_SLEW_PS ?= 320
export PORT_SLEW_MARGIN_PCT ?= 10
export PORT_DRIVER ?= BUFx6f_ASAP7_75t_R
# Ten rounds of rip-up cleared the overflow as well as the default fifty, in
# a seventh of the time.
export ROUTING_ADJUSTMENT ?= 0.25
export GRT_CONGESTION_ITERATIONS ?= 10

# DETAILED ROUTE
export ROUTE_ITERATIONS ?= 64

# FILL
# The filler placer matches each gap's implant, so every flavour is listed.
export FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO
# Cells are only swapped for another flavour of the same footprint, with a
# margin for the gap between the flow's extraction and sign-off's.
export ECO_MOVES ?= vt_swap
export ECO_SETUP_MARGIN_PS ?= 5
# A round before the swaps resizes and can add cells. It always sizes up
# the drivers of nets with a pin within ECO_SLEW_MARGIN_PCT of MAX_SLEW_PS
# at SS. It repairs setup in F1 and hold in each mode listed, and gives a
# delay cell to each hold endpoint that the repair leaves. No mode is
# listed, because the adding round has not been shown to route clean on
# this block (runs/eco-2.rst, runs/eco-4.rst). ECO_CELL_MODES="F1 F2 S"
# runs it. With nothing changed, the round copies the final layout through.
export ECO_SLEW_MARGIN_PCT ?= 5
export ECO_CELL_MODES ?=
export ECO_HOLD_MARGIN_PS ?= 5
export ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_R
# Each try of its detailed route is bounded, and the nets that a try leaves
# with violations lose their wires for the next.
export ECO_ROUTE_ITERATIONS ?= 10
export ECO_ROUTE_TRIES ?= 3
