views-1: hand-off views of build-2 and their read-back
======================================================

We wrote the hand-off views from build-2's routed layout (the ECO's database, DEF, netlist,
SPEF and GDS of 2cd91cd), copied into a build folder of their own, with
``make views THREADS=2`` at 1a1349c. ``make views-check`` then read them back and set the port
slacks beside build-2's sign-off run, and ``make views-faults`` ran the read-back on two damaged
views. The LEF and the three Liberty files from this run are the ones committed under views/.
All timing rests on the typical-only SRAM views, so every figure here is an estimate.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - awg_top.lef
     - 192.132 x 128.790 um, the die of the DEF. 253 signal pins at their edges (M4 on the east
       and west, M5 on the north and south), VDD and VSS on the 19 M7 straps each, and
       obstructions over the whole outline on M1 to M7
   * - awg_top_ss.lib, awg_top_tt.lib, awg_top_ff.lib
     - one session a corner, with F1's constraints and both branches of the clock mux's final
       gate free, so every core port has arcs against clk_a and against clk_b (88 each), besides
       141 against s_clk and 140 against hclk. No arc is against scan_clk
   * - awg_top.spef
     - the flow's extraction with the kit's one set of rules, which serves every corner

The models are written without a driving cell on the clock ports. We first tried
``set_drive 0`` on them after reading the SDC. The SS model came out byte for byte equal to
one written with the driving cell, because the timer keeps the cell. The view session now
gives the driving cell of common.sdc to data inputs only while it reads the SDC, which took
13 to 15 ps out of each arc (dac_data[27] against clk_a at 1.44 fF went from 440.7 to
425.7 ps).

Two properties of ``write_timing_model`` showed up in the read-back:

* It adds each output's load through the output driver's table to the arrival that it finds,
  so a load left on the port counts twice. With the SDC's 20 fF on the converter outputs,
  dac_data[27] read 474 ps against clk_a at 20 fF, where flat timing in the same session
  gives 442.9 ps. The view session now sets the outputs' load to zero before writing.
* It leaves set_timing_derate out. The model's hrdata[0] fall arc at zero load is 928.8 ps,
  and the flat path in the same session is 975.6 ps, which is 929.1 ps without the 1.05
  derate. The chip's SDC derates the delay arcs again, but not the setup and hold arcs of the
  inputs.

Read-back against sign-off
--------------------------

The read-back times each Liberty as the one cell of a generated top netlist with the block's
ports, in sta, and reads constraints/f1.sdc or f2.sdc as written. Inner cells and pins match
nothing there, and a command left with an empty list is dropped. A budget against a clock with
a source port gets the arrival of the register that the block's own timing counts it from,
taken from the same session as the model (late for -max, early for -min, as the timer does in
the block). At SS these registers are clocked 179.3 to 208.2 ps (hclk), 102.4 to 124.1 ps
(s_clk) and 201.5 to 235.8 ps (clk_a) after the pin. Paths between the mode's stopped core
clock and the running clocks are cut.

Worst slack in ps by group of ports, through the model against build-2's sign-off run
(sign-off in brackets, from its sta.tsv):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, F1 at SS
     - Setup, F2 at SS
     - Hold, F1 at FF
     - Hold, F2 at FF
   * - dac_sync
     - 111.2 (107.4)
     - 151.4 (146.2)
     - 113.5 (94.3)
     - 114.0 (95.2)
   * - dac_data, dac_valid
     - 42.4 (25.9)
     - 84.3 (68.7)
     - 12.6 (9.0)
     - 12.1 (7.6)
   * - stream inputs
     - 421.3 (386.9)
     - 421.3 (386.9)
     - 16.4 (9.0)
     - 16.4 (9.0)
   * - s_axis_tready
     - 693.3 (693.0)
     - 693.3 (693.0)
     - 142.5 (111.0)
     - 142.5 (111.0)
   * - AHB inputs
     - 1407.4 (1376.2)
     - 1407.4 (1376.2)
     - 19.4 (9.3)
     - 19.4 (9.3)
   * - AHB outputs
     - 1089.3 (1088.9)
     - 1089.3 (1088.9)
     - 90.9 (81.9)
     - 90.9 (81.9)
   * - scan_in
     - 159.5 (137.2)
     - 219.8 (197.0)
     - 18.8 (8.5)
     - 18.8 (8.5)
   * - resets (max delay)
     - 878.9 (749.5)
     - 878.9 (753.9)
     - no check
     - no check

Every figure through the model is equal or larger, for these causes:

* Outputs against s_clk and hclk agree within 0.4 ps at every corner, which shows that the
  restated budgets are right.
* The converter outputs read 16.5 ps better at SS (10.9 at TT, 8.1 at FF). Sign-off counts the
  BUFx4 that common.sdc puts on clk_a into the launch, and dac_clk is virtual, so nothing
  cancels it. Without that cell, dac_data[27] has 41.6 ps in flat timing and 42.4 ps through
  the model.
* Inputs read 22 to 34 ps better in setup at SS (16 to 25 at TT, 12 to 20 at FF), because their
  setup arcs carry no derate of the block's own data and clock paths. dac_sync shows 3.8 ps,
  which is that effect less the clock port's BUFx4.
* Hold reads 4 to 73 ps better (stream output at SS), since each arc has a single delay, the
  late one. At a single port the gap can be far larger: hrdata[0] has 636.7 ps of hold
  through the model and 238.5 ps in sign-off, whose shortest path is another register's.
* The resets read 125 to 153 ps better. Sign-off bounds them with
  ``set_max_delay -ignore_clock_latency``, while a model's recovery arc already subtracts the
  clock's inner latency.

The models are therefore fit for the chip's setup on the block's outputs, and within about
35 ps for its inputs at SS. Hold at the block's ports and the reset bounds must be timed flat,
from the netlist and SPEF, at chip level.

The LEF read-back linked the abstract into the same top netlist and found a pin for each of
the 253 port bits, each at one edge in the layer of its side.

Checks on bad views
-------------------

``make views-faults`` deletes the pin of dac_sync once from a copy of the LEF and once from a
copy of the SS Liberty. The read-back failed on both::

   views-check: awg_top.lef has no pin dac_sync
   views-check: awg_top_ss.lib has no pin dac_sync
   views-faults: 2 of 2 bad views failed the read-back

Not checked
-----------

* No chip-level floorplan or route has used the LEF, and two copies have not been timed
  together.
* S has no model. The DEF, GDS, netlist and SPEF are copies of build-2's and were not read back.
* sta.tsv holds each endpoint's worst path only, so an input port whose path is not the worst
  at its endpoint has no sign-off figure (haddr[0], for one). The groups above still have one.
* ``make signoff`` builds the views after the sign-off run, so a comparison of committed and
  built views inside that run would find the views of the run before.
