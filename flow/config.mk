# SYNTHESIS
export EQ_TAPS ?= 3
export LOGIC_VT ?= L R
export FLOP_VT ?= R
export SYNTH_PERIOD_PS ?= 888.889
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*
export ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script

# FLOORPLAN
# Outline fixed from the first synthesis with scan flops, at 54% utilization and 3:2
export CORE_WIDTH ?= 189.972
export CORE_HEIGHT ?= 126.63
export CORE_MARGIN ?= 1.08
export UTILIZATION_PCT ?= 54

# MACROS
export MACRO_CHANNEL ?= 10
export MACRO_HALO_X ?= 5
export MACRO_HALO_Y ?= 2
export TAP_DISTANCE ?= 25
export ROW_MIN_WIDTH ?= 14

# PINS
export PIN_SIDES ?= clock:north ahb:north stream:west converter:east test:south
export PIN_LAYER_HORIZONTAL ?= M4
export PIN_LAYER_VERTICAL ?= M5

# POWER GRID
export GRID_M5_PITCH ?= 5.4
export GRID_M6_PITCH ?= 5.4
export GRID_M7_PITCH ?= 10.8
export GRID_M7_WIDTH ?= 0.544

# GLOBAL PLACEMENT
export PLACE_DENSITY ?= 0.62
export SIGNAL_TOP_LAYER ?= M7

# SCAN
export SCAN_CHAINS ?= core:12 stream:3 ahb:1

# DETAILED PLACEMENT
export REPAIR_TIMING ?= 1
