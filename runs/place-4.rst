place-4: legal places from global placement on
==============================================

``make check-floorplan`` on the database that CI builds (global placement and stitched chains)
failed in place-3::

   check-floorplan: 214 cells inside the macro keep-outs, e.g. ['place8552', 'place8549', '_49418_']
   check-floorplan: FAIL

Cause and fix
-------------

The global placer stops at 10% overflow, so some cells still overlap the halos, where the rows are
cut. Detailed placement moved them out later, but the chains were stitched and CI's checks run
before that. ``flow/gpl.tcl`` now legalizes its result at once and connects the supplies of the
buffers that timing-driven placement adds. Stitching then orders the chains by legal places, and
detailed placement after repair only has to fit the new buffers.

.. image:: place-4.png

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - WNS at global placement (ps)
     - -137.7
     - -142.0
   * - WNS placed (ps)
     - -28.9
     - -10.7
   * - TNS placed (ps)
     - -103.3
     - -17.7
   * - Cells in keep-outs after global placement
     - 214
     - 0
   * - SLVT cells placed
     - 1,936
     - 1,772

The bank mux's first stage now meets by 11.1 ps. Only two endpoints fail::

   start_unit         end_unit       slack_ps  failing  worst_path
   port               u_core_cfg        -10.7        1  dac_sync -> u_core_cfg.dac_sync_q_reg/D
   g_lane[0].u_lane   u_equalizer        -6.9        1  g_lane[0].u_lane.sample[6]_reg/QN -> u_equalizer.saved_rows_e15[278]_reg/D

``dac_sync`` gains the whole insertion delay once the tree is built. The lane-to-equalizer path
is the next one to watch, and the lane select of the bank mux still has only 11 ps.

The same database in F2 and S, still with ideal clocks, reads +30.4 ps and +580.3 ps of setup
slack. The only hold misses at SS are the converter outputs (-47.9 ps on ``dac_data[27]`` in F2),
which must leave 200 ps after the clock pin and will, once the tree adds its insertion delay.

Checks
------

* ``make check-floorplan`` passes on the stitched database and on the placed one (starting
  utilization 54.6%, placed 56.2%, the same chain lengths as place-3).
* ``make early`` on the stitched database, as CI runs it, gives SIGNOFF PARTIAL with lock,
  placement, constrained, sdc and exceptions passed, in 3 min 2 s.

Power grid estimate
-------------------

OpenROAD's own drop analysis on the placed database, with the M7 supply pins as sources, 4 mW set
on each SRAM, an activity of 0.2 on every net and the clocks still ideal, read 53 mW in all::

   Net VDD   Worstcase IR drop: 4.42e-03 V   Percentage drop  : 0.70 %
   Net VSS   Worstcase IR drop: 7.47e-03 V   Percentage drop  : 1.19 %

The limit is 3% at SS. The clock tree's power is not in this figure, so it is an estimate, and
sign-off's drop check on the routed layout is the one that counts.

Run time
--------

Global placement with legalization took 8.6 minutes, and the run from global placement to the
picture 12.5 minutes. A trial with the timing-driven repairs kept virtual
(``-keep_resize_below_overflow 0``) took 15.5 minutes and ended at -326 ps, so the flow keeps
them. From a clean clone, ``make flow-gpl check-floorplan`` took 18 min 25 s on a machine that
other runs kept at a load of about 10, with synthesis 5.5 minutes, floorplan to power grid 2
minutes and global placement 9.8 minutes. Hold with a built tree, the FF corner and routing are
not judged at this stage.
