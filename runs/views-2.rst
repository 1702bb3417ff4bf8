views-2: hand-off views of the release build and their read-back
==================================================================

``make signoff`` in the release build (build-5, runs/release-1.0.rst) wrote the views from the
ECO's layout, sign-off's rebuilt check found the committed LEF and Liberty files equal to them
(4 of 4), and ``make views-check`` read them back. The views and the method are those of
runs/views-1.rst. All timing rests on the typical-only SRAM views, so every figure here is an
estimate.

::

   views-check: awg_top.lef is 192.132 x 128.790 um, the die 192.132 x 128.790 um
   views-check: awg_top.lef has 253 signal pins on their edges, VDD and VSS, and obstructions on M1 to M7
   views-check: awg_top_ss.lib in F1, 249 ports read back

Worst slack in ps by group of ports, through the model against the release build's sign-off run
(sign-off in brackets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, F1 at SS
     - Setup, F2 at SS
     - Hold, F1 at FF
     - Hold, F2 at FF
   * - converter inputs
     - 110.1 (106.4)
     - 150.2 (145.0)
     - 113.8 (94.7)
     - 114.3 (95.7)
   * - converter outputs
     - 50.6 (34.1)
     - 92.6 (77.2)
     - 10.0 (5.7)
     - 9.5 (4.2)
   * - stream inputs
     - 407.7 (372.0)
     - 407.7 (372.0)
     - 11.9 (4.3)
     - 11.9 (4.3)
   * - stream outputs
     - 700.0 (699.7)
     - 700.0 (699.7)
     - 140.2 (105.7)
     - 140.2 (105.7)
   * - AHB inputs
     - 1358.9 (1325.5)
     - 1358.9 (1325.5)
     - 28.8 (17.9)
     - 28.8 (17.9)
   * - AHB outputs
     - 1026.4 (1026.0)
     - 1026.4 (1026.0)
     - 92.9 (83.7)
     - 92.9 (83.7)
   * - scan_in
     - 164.5 (142.3)
     - 226.4 (202.6)
     - 28.6 (17.7)
     - 28.6 (17.7)
   * - resets (max delay)
     - 896.3 (764.9)
     - 896.3 (770.7)
     - no check
     - no check

The differences have the causes found in views-1. Outputs against s_clk and hclk agree within
0.5 ps at every corner. The converter outputs read 15 to 17 ps better at SS, because sign-off
counts the driving cell on clk_a into the launch and dac_clk is virtual. Inputs read 22 to 36 ps
better in setup at SS and 4 to 35 ps better in hold at FF, because a model carries no derate
and one delay an arc. The worst hold at the ports in sign-off is +4.2 ps (dac_data in F2 at FF)
and +4.3 ps (s_axis_tdata in F1 and F2 at FF), so the chip must time hold at the block's ports
flat, with the netlist and the SPEF, and not through the models.

Read-back on bad views and hand-off
-----------------------------------

``make views-faults`` then ran the read-back on a LEF and on an SS Liberty that each lack the pin
of ``dac_sync``, and both failed as they must::

   views-check: awg_top.lef has no pin dac_sync
   views-check: awg_top_ss.lib has no pin dac_sync
   views-faults: 2 of 2 bad views failed the read-back

``make handoff`` collected 13 files (391 MB) with their SHA-256 sums::

   handoff: 13 files in build/handoff, listed in MANIFEST

The folder holds the routed database, GDS, DEF, netlist, SPEF, the LEF, the Liberty models at SS,
TT and FF, and constraints/ with f1.sdc, f2.sdc, s.sdc and common.sdc. The views' checksums in
MANIFEST begin 1d5dcf72 (LEF), cd572205 (SS), b4eadfed (TT) and 33f52d1c (FF).

Not checked
-----------

- No chip-level session has read the hand-off folder. Flat timing of two copies at a top, which
  the port hold figures above call for, was not run here.
