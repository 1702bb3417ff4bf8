cts-1: one core_clk tree through the mux, then global route
==========================================================

We built the clock trees on a copy of the place-3 database (-28.9 ps at placement) and took it
through global route. Both stages ran at 8 threads with slow and fast views loaded, on the scripts
of b596ddb with the two changes of 4d925dc that matter here: the tree is legalized before any
arrival is read, and the SRAM lead is aimed at 35 ps with 50 ps at most. The re-read of the flop
mean at each SRAM level, also in 4d925dc, came after this run.

The tree as built:

- clk_a and clk_b run straight into ``u_clock_mux/u_final_gate``, which stays fixed under the pins.
- A BUFx24 (SLVT) beside the mux drives ``core_clk``, the trunk, on M6 and M7 at double width and
  spacing to the two root buffers near the die centre.
- The tree builder grows the register tree and the clock gates' tree from those roots, with
  SLVT buffers only.
- Each SRAM clock pin has its own BUFx8 beside it, hung on the tree level that brings it ahead of
  the mean flop.

Figures come from ``make clock-report CLOCK_DB=...``, which reads late arrivals at each corner with
the SDC's derates.

Cause and fix
-------------

The first trees, built on a scratch placement of an earlier netlist, missed the insertion limit
by over 100 ps. Three things in the tree builder caused it:

- It treats the mux inputs as sinks and put two BUFx24 ahead of each, 49 ps before the mux.
- It moved the mux gate itself to the centre of its sinks, about 45 um from the clock pins.
- The AO222x2 then drove the whole trunk, with 108 ps of slew at the root buffer.

The stage now fixes the mux cells before the tree is built, removes the buffers between the pins
and the mux, and puts a root-sized trunk driver beside the mux. On that scratch placement:

.. list-table::
   :header-rows: 1

   * - SS, placement estimate
     - Pin to mux output (ps)
     - Insertion (ps)
     - Skew, flops (ps)
   * - Stock tree
     - 127.3
     - 462.2
     - 123.4
   * - Mux fixed, pre-mux buffers removed, trunk driver
     - 46.0
     - 276.6
     - 40.7

Hanging the SRAM pins straight on nearby tree nets put them up to 135 ps late, because the nets
near the macro corners are leaf nets and the 25 fF pins sat at the end of up to 90 um of wire. A buffer
of their own, moved up the tree level by level, gave leads of 27 to 54 ps there.

Results on place-3
------------------

::

   [INFO RSZ-0094] Found 286 endpoints with setup violations.
          0* | ... |  -91.761 |    -5672.0 |    -2881.7 |    286 | dac_valid
   [INFO RSZ-0046] Found 541 endpoints with hold violations.
           0 | ... | -44.559 | -1974.201 | g_lane[2].u_lane.phase_e9[9]_reg/SI
   [INFO RSZ-0032] Inserted 666 hold buffers.

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              492175        180982           36.77%             0 /  0 /  0
   M3              643432        201748           31.35%             0 /  0 /  0
   Total          2975620        493543           16.59%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - F1, slow corner
     - After the tree
     - After global route
   * - Parasitics
     - placement
     - global route
   * - Pin to mux output (ps)
     - 47.2
     - 48.6
   * - Mux output to trunk end (ps)
     - 37.5
     - 35.6
   * - Trunk end to sinks (ps)
     - 143.5 to 215.9
     - 130.0 to 207.8
   * - Insertion, latest sink (ps)
     - 300.6
     - 292.0
   * - Skew, every sink (ps)
     - 72.4
     - 77.8
   * - Skew, flops (ps)
     - 51.8
     - 39.8
   * - SRAM lead on the mean flop (ps)
     - 4.4 to 49.7
     - 12.5 to 62.9
   * - Setup WNS / TNS (ps)
     - -0.8 / -2.4
     - -12.1 / -47.4
   * - Hold WNS, both corners (ps)
     - 9.8
     - 10.2
   * - Hold buffers
     - 666
     - 62 more

F2 differs only before the mux: insertion 289.0 ps and the same skew after global route.

Of the 666 hold buffers, 327 drive scan inputs, 11 drive flop data pins and the rest drive gates
and input buffers. The kit's SI hold check holds in every mode, so F1 repair also covers shift.
None drives an SRAM input, which is what the early SRAM clocks are for. The worst setup path after global route is inside ``u_interp`` (``saved_rows_e4`` to
``y``), 12.1 ps short. Global route found no overflow, but its default fifty rounds of rip-up took
22 of the stage's 42 minutes. A separate route with ten rounds also ended without overflow in
3 minutes, so the stage now uses ten.

Open points
-----------

- Skew over every sink is 77.8 ps against the limit of 80, and one SRAM is 62.9 ps ahead against
  the 50 ps aimed at. The flop mean rose 16 ps after the SRAM levels were chosen, because the
  buffers' long wires load the upper tree. A second tree on the same placement (cts-2, at 4d925dc,
  which reads the mean again at each level) still left the SRAMs 13.5 to 57.7 ps ahead and the
  skew at 85.4 ps after repair, since one tree level is worth about 33 ps. 68fb279 aims at 25 ps
  with 40 ps at most, and has not been run yet.
- The tree builder's dummy loads were LVT and RVT inverters on clock nets. 68fb279 swaps them to
  SLVT.
- The tree runs 8 ps over the 200 ps that the plan gives it, and pin, mux and trunk take 36 ps
  less than their 120 ps. Insertion stays 58 ps inside the 350 ps limit.
- Setup is 12.1 ps short after global route, and hold in S is not timed by the flow.
- Detailed routing, fill, GDS and sign-off have not been run on this database.
