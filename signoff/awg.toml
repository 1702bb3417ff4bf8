include = "signoff/awg.limits.toml"
design = "design.json"

[vars]
stage = "6_final"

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
to = ["u_clock_mux.toggle_a", "u_clock_mux.toggle_b", "u_clock_mux.toggle_a_last", "u_clock_mux.toggle_b_last", "u_clock_mux.quiet_a_count", "u_clock_mux.quiet_b_count", "u_clock_mux.clk_a_stopped", "u_clock_mux.clk_b_stopped"]
reason = "init_n, both resets asserted, clears the stopped-clock detectors asynchronously; a release that lands one cycle late only delays a stopped flag by one cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "s_aresetn"]
modes = ["F1", "F2"]
reason = "each reset is released through an awg_reset_sync chain in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn", "s_aresetn"]
modes = ["S"]
reason = "test_mode holds every reset synchronizer released during scan shift"

# STATIC INPUTS
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "tied by the chip in each mode, 1 only in scan shift"

# STREAM FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_rx.write_gray", "u_stream_rx.write_binary", "u_stream_rx.read_gray", "u_stream_rx.read_binary"]
reason = "Gray pointers of the 16-word stream FIFO; synthesis merges each pointer's top Gray bit with the equal binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_stream_rx.fifo_data_q"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

# REGISTER FILE TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request"]
reason = "four-phase request of the core access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.select_b"]
to = ["u_core_cfg.u_select_sync.stage1"]
reason = "MODE.SELECT, a level that changes only while the core is idle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_op", "u_regs.core_index", "u_regs.core_write_data"]
reason = "operation, index and write data are held from before the request rises until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ftw_low", "u_regs.ftw_high", "u_regs.phase_low", "u_regs.phase_high", "u_regs.mod_reg", "u_regs.g_tap*.tap_value"]
reason = "staged settings are held while a request is up and captured by an apply only"

# CORE TO REGISTER FILE
[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.acknowledge"]
reason = "four-phase acknowledge of the core access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.run", "u_core_cfg.sync_apply", "u_core_cfg.idle", "u_core_cfg.apply_pending", "u_sequencer.playing", "u_sequencer.armed", "u_fill.half_ready"]
reason = "core status levels read back in STATUS and CTRL"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.response_ok", "u_core_cfg.response_data"]
reason = "the response is held by the core while its acknowledge is up"

# CLOCK MUX
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.clk_a_stopped", "u_clock_mux.clk_b_stopped", "u_clock_mux.enable_b"]
to = ["u_regs.u_clock_status_sync.stage1"]
reason = "stopped-clock flags and the active branch, read back in STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.toggle_a", "u_clock_mux.toggle_b"]
reason = "each clock's toggle, watched by the other clock's stopped-clock detector"

[[crossing]]
scheme = "other"
from = ["u_regs.select_b", "u_clock_mux.enable_a_stage1", "u_clock_mux.enable_a", "u_clock_mux.enable_b_stage1", "u_clock_mux.enable_b"]
to = ["u_clock_mux.enable_a_stage1", "u_clock_mux.enable_b_stage1"]
reason = "glitch-free switch: each falling-edge enable chain starts only once both stages of the other are low, shown by the clock mux bench"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.clk_a_stopped", "u_clock_mux.clk_b_stopped"]
to = ["u_clock_mux.enable_a_stage1", "u_clock_mux.enable_a", "u_clock_mux.enable_b_stage1", "u_clock_mux.enable_b"]
reason = "a stopped flag clears the enable chain of a clock that has no edges, so the chain cannot go metastable"
