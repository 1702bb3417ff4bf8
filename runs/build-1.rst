build-1: the first build from a clean checkout to GDS
=====================================================

``make signoff THREADS=8`` ran in a fresh clone with an empty build folder and HOME unset. It was
started at f59d631 and stopped and started again four times, each time after a commit that
changed only the ECO stage, the sign-off target or the sign-off configuration. Make does not
rebuild a stage for those files, so every stage up to the final layout comes from the first
start. A clean checkout of the last commit (4a986fa) rebuilds the same stages and the ECO from
the same inputs. Synthesis to the final layout took 1 hour 51 minutes, of which detailed routing
took 60 minutes.

Timing below is F1 at SS from the flow's own reports, on the stage's parasitics (placement
estimate, global route, extraction), and rests on the typical-only SRAM views, so it is an
estimate. Hold is at the fast corner where two corners were loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - synthesis
     -
     -
     -
     - 52,460 instances, 12,543 um2
   * - floorplan
     -
     -
     -
     - 5,702 flops to scan, 54.4% with scan flops, core 189.97 x 126.63 um
   * - placement
     - -30.2
     - -43.3
     -
     - 16 chains of 328 to 360 flops
   * - clock tree, F1 repair
     - -5.2
     - -6.6
     - +9.8
     - 319 setup and 417 hold endpoints repaired, 495 hold buffers
   * - clock tree, S hold repair
     -
     -
     - +10.0 in S
     - 12 endpoints, 36 buffers, worst -44.0 ps before
   * - global route
     - -14.5
     - -96.4
     - +10.1
     - 0 overflow; worst paths in the accumulator loop and the parabola of lane 0
   * - detailed route
     -
     -
     -
     - 13,734, 1,640, 1,022, 37 and 0 violations after the five passes; 287,391 um of wire
   * - final (SS only)
     - -23.2
     - -45.9
     - +17.0 at SS
     - fill, GDS
   * - ECO
     - +4.4
     - 0
     - +3.2
     - 3 cells swapped to a faster flavour, none moved or added

The first ECO of this build swapped the same three cells, but the global router's callback
destroyed the wires of the eight nets on them, and sign-off's routing, lvs and parasitics checks
found the eight nets open. The stage now detaches every wire for the swaps and attaches it again,
and stops if any net is left without its wire (runs/eco-1.rst).

The clock tree of the ECO's layout, from ``make clock-report CLOCK_DB=build/flow/7_eco.odb``
with the extracted parasitics (estimates, since the SRAM clock pins have typical views only)::

   late arrival, ps                               slow       fast
   pin to mux input                               10.5        4.9
   pin to mux output                              44.1       24.7
   mux output to trunk end                        34.6       23.1
   trunk end to latest sink                      190.3      128.0
   insertion, latest sink                        269.1      175.8
   skew, every sink                               56.5       42.9
   SRAM lead on mean flop, least                  10.7        4.9
   SRAM lead on mean flop, most                   39.8       29.4

That is F1 (clk_a). F2 (clk_b) gives 267.2 ps of insertion and the same 56.5 ps of skew. The
insertion is within the 350 ps limit and the skew within 80 ps.

Against earlier runs, placement is 20 ps worse than place-4 (-30.2 against -10.7 ps), and the
final layout before the ECO 18 ps worse than final-1 (-23.2 against -4.9 ps). Synthesis now keeps
every register of the RTL, including the per-channel copies of the lane select, and the worst
placed path was a scan input (u_accum.coarse_shift_e6[1] to u_accum.ftw_multiple_e6[0][2]/SI);
we have not traced the loss further.

The flow's own stops were each shown once on a planted fault, on copies of build-1's floorplan,
power grid and stitched databases (``make flow-faults``, at 4a986fa with the target and fault
scripts of the commit that adds them)::

   [ERROR MPL-0041] Couldn't place u_playback_mem.g_bank\[1\].u_sram.u_ram. Found overlap with other macros: ...
   Error: open_supply.tcl, 12 1 supply pins are not connected
   Error: bad_constraint.tcl, 10 reading build/flowfaults/bad_constraint.sdc: Error: bad_constraint.sdc, 2 constraint matches nothing: get_ports no_such_port
   Error: unconstrained_endpoint.tcl, 13 check_setup is not clean
   flow-faults: 4 of 4 faults stopped the flow

The illegal macro place (channels of -10 um) is stopped by ``place_macro`` itself, ahead of the
stage's own overlap check.
