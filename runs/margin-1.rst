margin-1: where F1 setup was lost, and LVT flops
================================================

build-2 met F1 setup at SS by +3.0 ps, and only after the ECO swapped one cell. Its flow had read
-30.2 ps at placement, -14.8 ps at global route and -15.7 ps on the final layout. We read the worst
paths at each stage of build-1, build-2 and build-3 to find where the margin went.

Placement: one scan link, not the register keep
-----------------------------------------------

build-1's and build-2's placement figure of -30.2 ps came from a single endpoint, a scan link
timed in F1 (the SI check of a scan flop is not conditioned on SE, and sign-off times it too).
build-1's place_paths.txt::

   Startpoint: u_accum.coarse_shift_e6[1]_reg (rising edge-triggered flip-flop clocked by clk_a)
   Endpoint: u_accum.ftw_multiple_e6[0][2]_reg (rising edge-triggered flip-flop clocked by clk_a)
     94.52   94.52 v u_accum.coarse_shift_e6[1]_reg/QN (SDFHx1_ASAP7_75t_R)
     27.86  122.38 v rebuffer11425/Y (BUFx2_ASAP7_75t_SL)
     ...      (36 more rebuffer cells, about 21 ps each)
     16.50  867.83 v rebuffer11389/Y (BUFx3_ASAP7_75t_SL)
      0.09  867.91 v u_accum.ftw_multiple_e6[0][2]_reg/SI (SDFHx1_ASAP7_75t_R)

The placement stage's timing repair had isolated the scan link from a critical functional load of
the same flop with a buffer, and then buffered the new net again, 38 times. The next endpoint was
``dac_sync`` at -10.3 ps, which only gains the clock tree's insertion later. After the tree the
link was no longer among the worst paths (build-1's tree stage read -5.2 ps, on the accumulator's
loop). Keeping every register apart in synthesis did not cause the
loss: build-3 keeps them apart too, and its placement reads -9.4 ps with no such chain (worst the
coefficient-set select, below).

Clock tree and global route: skew inside one unit and RVT flops
---------------------------------------------------------------

After the tree, build-2's worst paths were the accumulator's loop, the lanes' parabola stage and
the interpolator's sums. Its global-route report::

   start_unit        end_unit          slack_ps  failing  worst_path
   u_accum           u_accum              -14.8        7  u_accum.loop_phase[0]_reg/QN -> u_accum.loop_phase[44]_reg/D
   g_lane[0].u_lane  g_lane[0].u_lane     -10.9        7  g_lane[0].u_lane.parabola_e12[11]_reg/QN -> g_lane[0].u_lane.magnitude_e13[2]_reg/D
   u_interp          u_interp              -8.1        3  u_interp.saved_rows_e4[354]_reg/QN -> u_interp.y[16]_reg/D

In the loop path the launch flop's clock arrived at 276.8 ps and the capture flop's at 223.2 ps
(from two leaf buffers under different branches of the core tree), so 53.6 ps of skew worked
against setup, of which clock reconvergence pessimism returned 20.2 ps. The RVT SDFHx1 took 90.6 ps
from clock to QN into its load and needed 35.4 ps of setup. The loop's 48 flops span more than one
leaf cluster, so some launch and capture pairs always straddle two branches. The plan's stage
budget allows 55 ps of skew with RVT flops and 96 ps with LVT flops (plan, Stage budget), so these
stages are the ones that the plan gives LVT flops.

Fix
---

``flow/cts.tcl`` now swaps every scan flop that launches or captures a path with less than 30 ps
of setup slack, read in F1 at SS once the tree is built, for its LVT twin (``LVT_FLOP_SLACK_PS``).
From the kit's Liberty at SS into 8 fF the LVT SDFHx1 is 15.9 ps faster from clock to output
(45.9 against 61.8 ps) and needs 10.2 ps less setup (32.5 against 42.7 ps). At FF it is 4.8 ps
faster, which the hold repair that follows pays for. In build-3 the rule took 777 of 5,701 scan
flops (132 in the interpolator's sums, 77 in the lanes' parabola stage, 56 ``dac_data`` flops and
``dac_valid``, 21 of the loop's 48 and the rest on the other stages named above).

The converter outputs are among them, as the plan asks. In build-2 their RVT flops met F1 output
setup at SS by +25.9 ps and hold at FF by +9.0 ps with 267.8 ps of insertion. Their slack after the
tree was under the threshold, so the rule made them LVT as well.

.. list-table::
   :header-rows: 1

   * - F1 setup at SS, flow's own report (ps)
     - build-2 (2cd91cd)
     - build-3 (a5d42b5)
   * - placement, ideal clocks
     - -30.2
     - -9.4
   * - after the tree and its repair
     - -5.2 (build-1)
     - +0.8
   * - worst accumulator path after the tree
     - -5.2
     - +16.4
   * - global route
     - -14.8 (TNS -93.8)
     - -4.0 (TNS -4.2)
   * - failing endpoints at global route
     - 31
     - 2
   * - final layout, flow's extracted report
     - -15.7
     - +2.6
   * - after the threshold-swap ECO, flow's report
     - +3.0
     - +6.8
   * - sign-off, setup F1 / F2 at SS
     - +3.0 / +68.7
     - +6.8 / +131.3
   * - sign-off, converter output setup F1 at SS
     - +25.9
     - +33.1
   * - sign-off, converter output hold at FF, F1 / F2
     - +9.0 / +7.6
     - +5.9 / +4.4

The LVT converter flops gave the port 7.2 ps more setup in F1 and took 3.1 ps of its hold at FF,
which is within the 4.8 ps that the kit's tables predict.

What is left
------------

At global route build-3's worst path is the interpolator's sum (``u_interp.saved_rows_e4[252]`` to
``u_interp.y[29]``, -4.0 ps): about 750 ps of logic with LVT flops at both ends, and 51.6 ps of
skew between two leaves of the core tree against it (24.6 ps back from pessimism). The placement's
worst path in build-3 is the coefficient-set select (``u_core_cfg.u_select_sync.stage2`` into 650
bits of the equalizer's coefficient mux, -9.4 ps), which the tree stage mends (+13.7 ps after it).
The remaining cause is skew between leaf clusters inside one unit. A tree that keeps each stage's
flops under one branch, or useful skew applied after the tree, would take it out. Neither is
built.
