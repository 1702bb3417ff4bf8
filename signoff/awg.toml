include = "signoff/awg.limits.toml"
design = "design.json"

[vars]
stage = "7_eco"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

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
to = ["u_clock_mux.toggle_a_reg", "u_clock_mux.toggle_b_reg", "u_clock_mux.toggle_a_last_reg", "u_clock_mux.toggle_b_last_reg", "u_clock_mux.quiet_a_count[*]_reg", "u_clock_mux.quiet_b_count[*]_reg", "u_clock_mux.clk_a_stopped_reg", "u_clock_mux.clk_b_stopped_reg", "u_clock_mux.enable_a_stage1_reg", "u_clock_mux.enable_b_stage1_reg", "u_clock_mux.init_age[*]_reg"]
reason = "init_n, both resets asserted, clears the stopped-clock detectors asynchronously, holds each enable chain's request low and starts the init's count of clk_a edges; a release or start one cycle late only delays a stopped flag, a request or the init's clear of the clk_b chain by that cycle, and the mux bench asserts init in each mode"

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

[[crossing]]
scheme = "other"
from = ["u_clock_mux.init_age[7]_reg"]
to = ["u_clock_mux.enable_b_stage1_reg", "u_clock_mux.enable_b_reg"]
reason = "the init clears the clk_b chain at its eighth clk_a edge; the init holds request_b low, so a running clk_b has emptied the chain by then and the clear acts only on a clock without edges, as the clock mux bench checks with clk_b running and stopped"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# HAND-OFF VIEWS
# make views writes them from the signed-off layout before the sign-off run.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# FAULTS
[[fault]]
name = "mux_no_interlock"
patch = "tests/faults/mux_no_interlock.patch"
command = "make mux-bench"
says = "phase of"

[[fault]]
name = "lane_carry"
patch = "tests/faults/lane_carry.patch"
fails = "bench"

[[fault]]
name = "clear_drops_event"
patch = "tests/faults/clear_drops_event.patch"
fails = "bench:run/test=counters"

[[fault]]
name = "refused_read_clears"
patch = "tests/faults/refused_read_clears.patch"
fails = "bench:run/test=counters"

[[fault]]
name = "clear_one_edge_early"
patch = "tests/faults/clear_one_edge_early.patch"
fails = "bench:run/test=counters"

[[fault]]
name = "dac_data_no_reset"
patch = "tests/faults/dac_data_no_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "stream_reset_at_once"
patch = "tests/faults/stream_reset_at_once.patch"
command = "make split-bench"
says = "FAIL s_aresetn_block"

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/break_scan_chain.py build/flow/7_eco.v link"
command = "make own-scan"
says = "stops at net scan_link_cut"
needs = ["build/flow/7_eco.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan_chain.py build/flow/7_eco.v enable"
command = "make own-scan"
says = "gave the pattern back wrongly"
needs = ["build/flow/7_eco.v"]
release = true
