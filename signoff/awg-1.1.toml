include = "signoff/awg.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/9_eco.odb"
gds = "build/eco/9_eco.gds"

# FROZEN LAYOUT
# Release 1.1 starts from release 1.0's final layout, and only the changed
# registers' fan-in cones are new. The cells removed are the old cones' gates
# that drive nothing once the new cones feed the registers, named as in the
# patch's list (build/eco/8_patch_removed.txt). Fillers are not judged.
[frozen]
start = "build/eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_64398_", "_64397_", "_64401_", "_64400_", "_64403_", "_64402_", "_64399_", "_64405_",
  "_64404_", "_64408_", "_64407_", "_64410_", "_64409_", "_64413_", "_64412_", "_64406_",
  "_64416_", "_64415_", "_64411_", "_64419_", "_64418_", "_64414_", "_94761_", "_64383_",
  "_64382_", "_64381_", "_64385_", "_64384_", "_64387_", "_64386_", "_64380_", "_64379_",
  "_64378_", "_64390_", "_64389_", "_64396_", "_64395_", "_64394_", "_64393_", "_64392_",
  "_64388_", "_64421_", "_64420_", "_64417_", "_64377_", "_64376_", "_64375_", "_64373_",
  "_64372_", "_64371_", "_64374_", "_64345_", "_64344_", "_64350_", "_64349_", "_64343_",
  "_64352_", "_64351_", "_64348_", "_64354_", "_64353_", "_64342_", "_64357_", "_64356_",
  "_64359_", "_64358_", "_64362_", "_64361_", "_64355_", "_64365_", "_64364_", "_64360_",
  "_64368_", "_64367_", "_64363_", "_94218_", "_64330_", "_64329_", "_64328_", "_64332_",
  "_64331_", "_64336_", "_64327_", "_64333_", "_64339_", "_64335_", "_64334_", "_64341_",
  "_64340_", "_64338_", "_64326_", "_64370_", "_64369_", "_64366_", "_64325_", "_64324_",
  "_64323_", "_64322_", "_64319_", "_64318_", "_64321_", "_64320_"
]
reason = "the COUNTERS clear of release 1.1 replaces the next-state logic of u_core_cfg.underflow_count and u_core_cfg.framing_count, and the old logic's gates that drive nothing then are removed"

# ECO TARGETS
# The change may add, remove and reroute no more than the patch did when it
# was built, and resizes and moves nothing of the start layout.
[[goal]]
figure = "cells_added"
max = 123

[[goal]]
figure = "cells_removed"
max = 102

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 273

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
# make eco-views writes them from the ECO's layout before the sign-off run.
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco/views/*.lib"

# FAULTS
# The 1.1 bench reads the patched copy in build/eco/src, so each RTL fault is
# planted in the tree or in the change and make eco-source carries it there.
[[fault]]
name = "mux_no_interlock"
patch = "tests/faults/mux_no_interlock.patch"
build = "make eco-source"
command = "make eco-mux-bench"
says = "phase of"

[[fault]]
name = "lane_carry"
patch = "tests/faults/lane_carry.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
name = "clear_drops_event"
patch = "eco/faults/clear_drops_event.patch"
build = "make eco-source"
fails = "bench:run/test=counters"

[[fault]]
name = "refused_read_clears"
patch = "eco/faults/refused_read_clears.patch"
build = "make eco-source"
fails = "bench:run/test=counters"

[[fault]]
name = "clear_one_edge_early"
patch = "eco/faults/clear_one_edge_early.patch"
build = "make eco-source"
fails = "bench:run/test=counters"

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/break_scan_chain.py build/eco/9_eco.v link"
command = "make own-scan OWN_NETLIST=build/eco/9_eco.v"
says = "stops at net scan_link_cut"
needs = ["build/eco/9_eco.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan_chain.py build/eco/9_eco.v enable"
command = "make own-scan OWN_NETLIST=build/eco/9_eco.v"
says = "gave the pattern back wrongly"
needs = ["build/eco/9_eco.v"]
release = true
