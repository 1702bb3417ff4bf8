release-1.0: build-5, the release build
=======================================

Release 1.0 is built from one clean checkout of 6dc6b17 with an empty build folder, placed where
sign-off's lock check finds the locked limits to compare. ``make eco THREADS=8`` ran from 12:28 to 14:44 (2 h 16 min, detailed route
75 min), with a CI run and later a cell-round experiment on copies sharing the machine. ``make
signoff THREADS=8`` then wrote the views, ran the sign-off command (24 min) and the project's own
checks, and read the views back, in 51 min. It ran the threshold-swap session of the ECO a second
time first, because that session copies the SPEF with its source's time stamp and make took it to
be older than its settings. The swap is deterministic and gave the same layout. The layout
picture (runs/build-5.png) is the same, byte for byte, as that of build-4, which was built from the
same scripts on another machine.

Sign-off::

   PASS  slack        63 of 63 items passed, 479 s
   PASS  electrical   19 of 19 items passed, 476 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed

The record check compared the build with runs/signoff.csv as committed at 6dc6b17, which holds
build-3's figures, and passed on all 20 figures. The lock check passed, and the rebuilt views were
equal to the committed ones (4 of 4).

The release run followed on the same layout, ``signoff run signoff/awg.toml -D stage=7_eco -j 8
--release`` with an output folder of its own, from 15:56 to 16:34 (38 min, beside the record run
and the cell-round experiment)::

   PASS  faults       4 of 4 items passed, 555 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels

At the release the faults check also plants the flop that never shifts (scan_enable_stuck), which
the scan shift simulation caught ("gave the pattern back wrongly"), beside the clock mux without
its interlock, the lane carry and the cut scan link. A run with ``--record`` (4 jobs, its own
output folder, 57 min beside the release run) also gave SIGNOFF PASS, with the record check left
out as the command does when it writes the file, and wrote this build's figures to
runs/signoff.csv. Against build-3's row, setup slack moved from +6.8 to +7.6 ps, hold slack from
+4.4 to +4.2 ps and power from 86.156 to 86.158 mW.

Release 1.0 is tagged ``v1.0``. The commits from 6dc6b17 to the tag change documents and records
only (README.md, doc/, runs/); no file that the build reads differs, except runs/signoff.csv,
which only the record check reads.

Figures
-------

All timing rests on the typical-only SRAM views, and power and IR drop on the SRAM power of the
limits, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - build-5
   * - Latency, SRAM read to converter port
     - at most 24 cycles, equal in F1 and F2
     - 18 in F1 and F2 (spread 0)
   * - Sustained rate
     - 4 samples a cycle
     - 4.0
   * - core_clk phases at a mux switch
     - at least 444 ps
     - 444.4 ps
   * - Mutants, control mutants, line and branch coverage
     - 85%, 70%, 90%
     - 29 of 30, 20 of 20, 98.9%, 98.5%
   * - Cells after synthesis
     - about 50,000
     - 52,189 (58,664 placed)
   * - Starting utilization, outline
     - 54%, 3:2
     - 54.29%, core ratio 1.5002, die 24,744.7 um2
   * - Setup F1 / F2 / S at SS
     - no negative slack
     - +7.6 / +132.1 / +578.2 ps
   * - Hold F1 / F2 at FF
     - no negative slack
     - +4.3 / +4.2 ps
   * - Hold S at SS / TT / FF
     - no negative slack
     - +16.5 / +11.2 / +9.2 ps
   * - Converter outputs, setup at SS / hold at FF
     - no negative slack
     - F1 +34.1 / +5.7 ps, F2 +77.2 / +4.2 ps
   * - core_clk insertion F1 / F2 at SS, skew
     - 350 ps, 80 ps
     - 266.0 / 264.0 ps, 46.6 ps
   * - Slew, capacitance
     - Liberty limits
     - 306.6 ps of 320, 17.1 fF of 23.0
   * - Router violations, DRC, LVS
     - none, clean
     - 0; DRC passes on the 52 of 260 windows drawn; LVS passes
   * - SLVT share
     - at most 28%
     - 7.11%
   * - IR drop at SS, VSS / VDD
     - at most 3%
     - 1.94% (12.2 mV) / 0.95%
   * - Power, workload in F1 at SS
     -
     - 86.2 mW (leakage 1.8 mW)

Worst paths
-----------

The worst path of each mode in setup and hold at SS and FF, from sign-off's reports (setup.rpt
and hold.rpt of each mode and corner)::

   F1 SS setup: slack +7.6 ps  g_lane[0].u_lane.sample[8]_reg -> u_equalizer.saved_rows_e15[270]_reg  [clk_a]
   F1 SS hold: slack +30.9 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   F1 FF setup: slack +130.7 ps  dac_sync -> u_core_cfg.dac_sync_q_reg  [clk_a]
   F1 FF hold: slack +4.3 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   F2 SS setup: slack +77.2 ps  dac_valid_reg -> dac_valid  [dac_clk]
   F2 SS hold: slack +30.9 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   F2 FF setup: slack +170.3 ps  dac_sync -> u_core_cfg.dac_sync_q_reg  [clk_b]
   F2 FF hold: slack +4.2 ps  dac_data[55]_reg -> dac_data[55]  [dac_clk]
   S SS setup: slack +578.2 ps  u_clock_mux.quiet_b_count[0]_reg -> u_clock_mux.clk_b_stopped_reg  [clk_a]
   S SS hold: slack +16.5 ps  scan_in[15] -> u_regs.core_write_data[19]_reg  [scan_clk]
   S FF setup: slack +728.3 ps  u_clock_mux.quiet_b_count[0]_reg -> u_clock_mux.clk_b_stopped_reg  [clk_a]
   S FF hold: slack +9.2 ps  scan_in[15] -> u_regs.core_write_data[19]_reg  [scan_clk]

F2's worst internal setup path is the F1 one at +132.1 ps. The F1 setup path runs from a lane's
output sample through a buffer tree (fanout 54 and 51) into the equalizer's sum, and its launch
clock arrives 40.8 ps after its capture clock (leaf clusters 121 and 105 of the tree)::

   0.2487 ^ g_lane[0].u_lane.sample[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.3990 v place10982/Y (BUFx10_ASAP7_75t_L)         fanout 54
   0.5256 v place10981/Y (BUFx6f_ASAP7_75t_SL)        fanout 51
   1.0593 ^ u_equalizer.saved_rows_e15[270]_reg/D (SDFHx1_ASAP7_75t_L)
   1.0968 ^ u_equalizer.saved_rows_e15[270]_reg/CLK, capture
   -0.0267 clock uncertainty, +0.0231 clock reconvergence pessimism, -0.0263 setup
   0.0076 slack (MET)

Hand-off
--------

``make views-faults`` and ``make handoff`` ran on the same layout afterwards (runs/views-2.rst).
The hand-off folder holds 13 files with their SHA-256 sums.

Open at the release
-------------------

- The ECO's cell round does not route clean yet (runs/eco-1.rst to eco-4.rst), so it is off by
  default and the ECO swaps thresholds only. No target depends on it.
- Hold at FF is +4.2 ps at the converter outputs and +4.3 ps at the stream inputs. The Liberty
  models read these ports 5 to 8 ps better than sign-off, so the chip must time them flat.
- The mutant survivor in lane 2's parabola (rtl/awg_carry_save.sv, line 58) changes no sample
  over all 65,536 phases. The command did not prove it equivalent, and it stays listed.
- The RTL check rests on 20,000 random cycles for 3 of 18,914 compare points
  (u_interp.saved_rows_e4 bits 134, 242 and 350).
- DRC ran on 52 of the die's 260 windows, as the command draws them.
- The hand-off constraints of every mode call ``at_mean_arrival`` from the sign-off command's
  SDC helpers for their port budgets (common.sdc and s.sdc, doc/integration.rst), so a chip
  session that reads them needs that file.
