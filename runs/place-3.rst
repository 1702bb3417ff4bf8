place-3: placed design with the three-mode constraints
======================================================

This run takes the RTL of place-1 through detailed placement again after the constraints were
made readable by sign-off: the converter's 200 ps is now written into the port delays against the
pin, every case analysis has its reason, and the stream and AHB crossings are left out of scan
mode, where every tree carries scan_clk. Timing is F1 at SS with the SDC's derates and
uncertainty, ideal clocks, and scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - WNS (ps)
     - -137.7
     - -28.9
   * - TNS (ps)
     - -26,247
     - -103.3
   * - Placed cells
     - 54,815
     - 55,632
   * - Utilization
     -
     - 56.2%

Repair before legalization added 311 buffers for slew (``scan_en`` among them), swapped 1,984
cells to a faster flavour and left 1,936 SLVT cells, 3.5% of the cells. Legalization moved the
worst path from -11.4 ps (repair's own figure) to -28.9 ps.

Worst paths by unit
-------------------

From ``build/flow/place_units.txt``, the worst endpoint of each pair of units::

   start_unit         end_unit           slack_ps  failing  worst_path
   u_playback_mem     u_playback_mem        -28.9        3  u_playback_mem.g_channel[0].lane_select[0]_reg/QN -> u_playback_mem.channel_sample[0][8]_reg/D
   port               u_core_cfg            -10.7        1  dac_sync -> u_core_cfg.dac_sync_q_reg/D
   g_lane[0].u_lane   u_equalizer            -7.0        1  g_lane[0].u_lane.sample[6]_reg/QN -> u_equalizer.saved_rows_e15[278]_reg/D
   u_interp           u_interp               -2.9        4  u_interp.saved_rows_e4[153]_reg/QN -> u_interp.y[49]_reg/D
   u_core_cfg         u_equalizer            -2.8        9  u_core_cfg.u_select_sync.stage2_reg/QN -> u_equalizer.saved_rows_e15[14]_reg/D

* The bank mux's first stage is the one stage the RTL should change. One ``lane_select`` flop
  per channel drives the lane select of all 128 bits of its two macros: four buffer levels take
  250 ps before the mux itself starts. A copy of the select for each macro, or a one-hot lane
  select, removes most of that tree.
* ``dac_sync`` is short only with ideal clocks. Its input delay counts from the clock pin, so the
  capture flop gains its full insertion delay once the tree is built.
* Every other stage is within 7 ps of zero, well inside the -45 ps target.

Checks
------

``make check-floorplan`` passes on this database. The chains have 357 or 358 flops on the core
tree (12 chains), 353 on the stream tree (3) and 329 on the AHB tree (1), and the starting
utilization with scan flops is 54.6%. The check fails on a settings file that puts the test pins
on the north edge::

   check-floorplan: settings put the test pins on the north edge, the floorplan has them on the south edge
   check-floorplan: FAIL

``make early`` on the same database gives SIGNOFF PARTIAL with lock, placement, constrained,
sdc and exceptions passed, in 2 min 53 s. Sign-off's crossings and structure checks also pass on
it (``signoff run signoff/awg.toml --only crossings,structure -D stage=place``, 19 and 7 items),
once the [[crossing]] entries named the flops by instance and ``htrans[0]``, which the register
file never reads, was listed.

Run time and what is left out
-----------------------------

The machine was shared with other runs, so these are upper bounds: synthesis 5 min (4 min of it
in ABC), floorplan to power grid 2 min, global placement 9 to 10 min, stitching 0.5 min and
detailed placement with repair 9 min. ``make flow-gpl``, which CI runs, therefore takes 17 minutes
here, a little over the 15 minutes aimed at.

Not run at placement: hold (no tree yet), F2 and S timing (the flow times F1, sign-off times all
three), global routing and its overflow, and IR drop. The SRAM delays come from the
typical-only views with a 10% derate, so the figures of paths through a macro are estimates.
