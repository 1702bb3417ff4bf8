route-1: detailed route, fill and GDS of cts-1
==============================================

We routed the grt-1 database (``flow/drt.tcl`` of 4d925dc, 8 threads), filled it and wrote the final
database, DEF, netlist and GDS (``flow/final.tcl`` and the GDS rule of 0e142a5). Detailed routing
took 81 minutes and 19.8 GB at its peak. It came down to three markers at the fifth iteration and
kept them to the end of its 64 iterations:

::

   [INFO DRT-0199]   Number of violations = 14004.
   [INFO DRT-0199]   Number of violations = 1869.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 3.
   violation type: Rect Only
       srcs: net:core_clk
       bbox = (112.9440, 77.9040) - (112.9680, 77.9310) on Layer M5
   [INFO ANT-0002] Found 0 net violations.

Cause and fix
-------------

All three markers sit where the trunk drops to the root buffer of the clock gates' tree. The trunk's
rule doubled the width on every layer, and a 48 nm M5 stub under the via jogs, which the kit's
rectangle-only rule forbids on M5. e7dde9c keeps double width and spacing on M6 and M7, where
the trunk runs, and the default width below. This has not been routed yet.

The first timing report of the final stage showed -16.5 ps of hold at SS on ``scan_in`` into the
first flop of a chain. The stage had read the SDC before extraction, so ``at_mean_arrival`` pinned
the scan ports to a register that was near the mean only without wires. Read after the extracted
parasitics, the same paths hold:

.. list-table::
   :header-rows: 1

   * - F1, SS, extracted RC
     - SDC before extraction
     - SDC after extraction
   * - Setup WNS / TNS (ps)
     - -4.94 / -10.95
     - -4.94 / -10.95
   * - Hold WNS (ps)
     - -16.50
     - 0.32

0e142a5 reads the constraints after the parasitics in every back-end stage. Global route
repaired hold on the early reading too, so grt-1's 62 hold buffers may be off by the same shift.

Fill first stopped with ``DPL-0050 No fillers found for LVTN``, because only RVT fillers were listed.
With fillers of all three flavours it placed 276,080 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - F1, slow corner
     - grt-1, global route
     - route-1, extracted
   * - Insertion, latest sink (ps)
     - 292.0
     - 271.0
   * - Skew, every sink (ps)
     - 77.8
     - 72.4
   * - Skew, flops (ps)
     - 39.8
     - 30.5
   * - SRAM lead on the mean flop (ps)
     - 12.5 to 62.9
     - 11.7 to 59.6
   * - Setup WNS / TNS (ps)
     - -12.1 / -47.4
     - -4.9 / -11.0
   * - Hold WNS (ps)
     - 10.2, both corners
     - 0.3, slow only

F2 gives 270.6 ps of insertion and the same skew. The GDS holds 335,113 cell instances and 595,770
via instances in ``awg_top``, and the two SRAM cells are empty, as the kit ships no layout for them.

Not checked
-----------

- Sign-off has not been run on this layout, so DRC, LVS, IR drop and timing at the fast corner
  are unknown. The final stage times F1 at SS only.
- The three Rect Only markers remain in this database.
- ``flow/eco.tcl`` has not been run.
