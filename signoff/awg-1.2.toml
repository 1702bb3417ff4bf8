include = "signoff/awg.limits.toml"
design = "build/trunk/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/trunk/11_trunk.odb"
gds = "build/trunk/11_trunk.gds"

# FROZEN LAYOUT
# Release 1.2 changes metal only. Its start is release 1.1's final layout, and
# every cell, pin and wire of it stays, except the wiring of the core_clk trunk.
[frozen]
start = "build/trunk/start.odb"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
except = ["core_clk"]
reason = "core_clk's wiring is the change: the trunk is routed again under a rule whose widths the technology's width table holds"

# ECO TARGETS
# No cell is added, removed, resized or moved, and only the trunk is rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "F1"
sdc = ["constraints/f1.sdc"]

[[mode]]
name = "F2"
sdc = ["constraints/f2.sdc"]

[[mode]]
name = "S"
sdc = ["constraints/s.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the functional flops for scan flops and stitches the 16 chains after placement"

# RESETS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
to = ["u_clock_mux.toggle_a_reg", "u_clock_mux.toggle_b_reg", "u_clock_mux.toggle_a_last_reg", "u_clock_mux.toggle_b_last_reg", "u_clock_mux.quiet_a_count[*]_reg", "u_clock_mux.quiet_b_count[*]_reg", "u_clock_mux.clk_a_stopped_reg", "u_clock_mux.clk_b_stopped_reg", "u_clock_mux.enable_a_stage1_reg", "u_clock_mux.enable_b_stage1_reg"]
reason = "init_n, both resets asserted, clears the stopped-clock detectors asynchronously and holds each enable chain's request low; a release one cycle late only delays a stopped flag or a request by that cycle, and the mux bench asserts init in each mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "s_aresetn"]
modes = ["F1", "F2"]
reason = "each reset is released through an awg_reset_sync chain in every domain that it clears"

# STREAM FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_rx.write_gray[*]_reg", "u_stream_rx.read_gray[*]_reg"]
reason = "Gray pointers of the 16-word stream FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_stream_rx.fifo_data_q[*][*]_reg"]
reason = "FIFO words and their tlast bit are read only after the synchronized write pointer has passed them"

# REGISTER FILE TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request_reg"]
reason = "four-phase request of the core access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.select_b_reg"]
to = ["u_core_cfg.u_select_sync.stage1_reg"]
reason = "MODE.SELECT, a level that changes only while the core is idle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_op[*]_reg", "u_regs.core_index[*]_reg", "u_regs.core_write_data[*]_reg"]
reason = "operation, index and write data are held from before the request rises until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ftw_low[*]_reg", "u_regs.ftw_high[*]_reg", "u_regs.phase_low[*]_reg", "u_regs.phase_high[*]_reg", "u_regs.mod_reg[*]_reg", "staged_pm_reg", "staged_dither_reg", "u_regs.g_tap[*].tap_value[*]_reg"]
reason = "staged settings are held while a request is up and captured by an apply only; synthesis names two MOD bits after the top-level nets they drive"

# CORE TO REGISTER FILE
[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.acknowledge_reg"]
reason = "four-phase acknowledge of the core access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.run_reg", "u_core_cfg.sync_apply_reg", "u_core_cfg.idle_reg", "u_core_cfg.apply_pending_reg", "u_sequencer.playing_reg", "u_sequencer.armed_reg", "u_fill.half_ready[*]_reg"]
to = ["u_regs.u_core_status_sync.stage1[*]_reg"]
reason = "core status levels read back in STATUS and CTRL"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.response_ok_reg", "u_core_cfg.response_data[*]_reg"]
reason = "the response is held by the core while its acknowledge is up, and read once the synchronized acknowledge arrives"

# CLOCK MUX
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.clk_a_stopped_reg", "u_clock_mux.clk_b_stopped_reg", "u_clock_mux.enable_b_reg"]
to = ["u_regs.u_clock_status_sync.stage1[*]_reg"]
reason = "stopped-clock flags and the active branch, read back in STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.toggle_a_reg", "u_clock_mux.toggle_b_reg"]
reason = "each clock's toggle, watched by the other clock's stopped-clock detector"

[[crossing]]
scheme = "other"
from = ["u_regs.select_b_reg", "u_clock_mux.enable_a_stage1_reg", "u_clock_mux.enable_a_reg", "u_clock_mux.enable_b_stage1_reg", "u_clock_mux.enable_b_reg"]
to = ["u_clock_mux.enable_a_stage1_reg", "u_clock_mux.enable_b_stage1_reg"]
reason = "in the glitch-free switch each falling-edge enable chain starts only once both stages of the other are low, as the clock mux bench shows over 1,000 switches each way"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.clk_a_stopped_reg", "u_clock_mux.clk_b_stopped_reg"]
to = ["u_clock_mux.enable_a_stage1_reg", "u_clock_mux.enable_a_reg", "u_clock_mux.enable_b_stage1_reg", "u_clock_mux.enable_b_reg"]
reason = "a stopped flag clears the enable chain of a clock that has no edges, so the chain cannot go metastable"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# HAND-OFF VIEWS
# make trunk-views writes them from the 1.2 layout before the sign-off run.
[[rebuilt]]
committed = "views/1.2/*.lef"
built = "build/trunk/views/*.lef"

[[rebuilt]]
committed = "views/1.2/*.lib"
built = "build/trunk/views/*.lib"

# FAULTS
# The 1.1 bench reads the patched copy in build/eco/src, so each RTL fault is
# planted in the tree or in the change and make trunk-source carries it there.
[[fault]]
name = "mux_no_interlock"
patch = "tests/faults/mux_no_interlock.patch"
build = "make trunk-source"
command = "make trunk-mux-bench"
says = "phase of"

[[fault]]
name = "lane_carry"
patch = "tests/faults/lane_carry.patch"
build = "make trunk-source"
fails = "bench"

[[fault]]
name = "clear_drops_event"
patch = "eco/faults/clear_drops_event.patch"
build = "make trunk-source"
fails = "bench:run/test=counters"

[[fault]]
name = "refused_read_clears"
patch = "eco/faults/refused_read_clears.patch"
build = "make trunk-source"
fails = "bench:run/test=counters"

[[fault]]
name = "clear_one_edge_early"
patch = "eco/faults/clear_one_edge_early.patch"
build = "make trunk-source"
fails = "bench:run/test=counters"

[[fault]]
name = "trunk_double_width"
build = "cp build/eco/9_eco.def build/trunk/11_trunk.def"
command = "make trunk-widths"
says = "wire widths: FAIL"
needs = ["build/trunk/11_trunk.def", "build/eco/9_eco.def"]

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/break_scan_chain.py build/trunk/11_trunk.v link"
command = "make own-scan OWN_NETLIST=build/trunk/11_trunk.v"
says = "stops at net scan_link_cut"
needs = ["build/trunk/11_trunk.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan_chain.py build/trunk/11_trunk.v enable"
command = "make own-scan OWN_NETLIST=build/trunk/11_trunk.v"
says = "gave the pattern back wrongly"
needs = ["build/trunk/11_trunk.v"]
release = true
