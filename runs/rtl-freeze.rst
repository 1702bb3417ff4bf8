RTL freeze
==========

We froze the RTL as it stands in rtl/ since e0729e1, the last commit that changed it. From here on
a change to rtl/ needs a reason from a report, a review or a failing test, named in its commit and
in a run record. The testbench, coverage (90% of lines and branches) and mutants run in CI on
every landing.

Changes that the runs called for
--------------------------------

None of the runs since the trial netlist asked for an RTL change:

- place-4 left -10.7 ps of setup at SS in F1, and the routed copy of place-3 (final-1) -4.9 ps on
  five endpoints from lane 1 into the equalizer. Both are within what cell sizing and the ECO
  stage repair, and no stage has more logic than the plan's 600 ps.
- The bank mux's lane select (one flop a channel driving 128 bits) had 11 ps to spare at place-3.
  A copy per SRAM would add margin, but no later run put it among the failing paths, so it was
  not made.
- The own four-state reset check failed on the stitched netlist because five chains end on flops
  without reset. That is fixed in the stitch (each scan_out is gated by scan_en), not in the RTL.
- LVT flops on the longest stages and at the converter outputs are a mapping choice of the flow,
  and are not needed while every flop is RVT and the stages meet.

Die area
--------

The outline is fixed from the first synthesis with scan flops (floorplan stage log)::

   floorplan: 52309 instances, 5676 flops to scan, cells 7102.3 um2, macros 5969.0 um2
   floorplan: core 189.97 x 126.63 um, utilization with scan 54.3% (target 54%)
   floorplan: the target and 3:2 give 190.55 x 127.03 um

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - cells with every functional flop counted as its scan flop
     - 7,102.3 um2
   * - nine SRAMs (8 x 16.72 x 42.00 um, 1 x 8.36 x 42.00 um)
     - 5,969.0 um2
   * - core area at 54%: (7,102.3 + 5,969.0) / 0.54
     - 24,206 um2
   * - 3:2 outline: width sqrt(1.5 x 24,206), height width / 1.5
     - 190.55 x 127.03 um
   * - rounded down to whole rows (469 x 0.27 um) and sites (3,518 x 0.054 um)
     - 189.972 x 126.630 um, 24,056 um2, 54.3%
   * - die, with a 1.08 um margin on each side
     - 192.132 x 128.790 um, 24,745 um2

The core is the 3:2 rectangle (ratio 1.5002). The die's ratio is 1.4918 because the margin is the
same on all four sides.
