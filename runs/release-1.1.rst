release-1.1: COUNTERS clear on read, a functional ECO on release 1.0's layout
==============================================================================

Release 1.1 changes one behaviour: the core access that serves a COUNTERS read clears both
counts at the edge that returns them, and an event of that cycle is the first count of the next
read (doc/interface.rst, COUNTERS). The change was made as a late change to a released block.
The 1.0 RTL and scripts are unchanged, and the change is a patch in eco/ and a set of scripted
stages on 1.0's routed database (``make eco-layout``), signed off with its own configuration,
signoff/awg-1.1.toml.

Two builds are recorded here:

- build-6, the build that the committed 1.1 views and runs/signoff.csv come from. Its ECO stages
  ran in a copy of the tree with the ECO scripts of 6c286e1, on the copies of build-5's final
  layout, and ``signoff run signoff/awg-1.1.toml --record -j 12`` judged it. The copy was not
  beside the locked limits, so the lock check had nothing to compare there.
- build-7, one ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean checkout. Its 1.0 stages
  were built by the same checkout at 1e5ca2b (v1.0) in 2 h 54 min with other runs sharing the
  machine, and the checkout was then moved to 6c286e1, which changes no input of a 1.0 stage.
  Its results are in the section Clean build below.

Function
--------

The change is in eco/counters-clear.patch: the counters of awg_core_cfg in the RTL, the model,
the case generator and its cases, and one new testbench run, counters, which holds every case of
the change:

- 48 reads while both counters run (one underflow every 16 core cycles from a replayed half, and
  one framing error a cycle from one-word blocks with s_clk at 2 GHz) add up to every event, 150
  underflows and 2,401 framing errors, so no event of a read's own cycle is lost;
- the last read returns non-zero counts and a read straight after it returns 0;
- 65,635 framing errors read 0xFFFF, and 5 more after that read read 5;
- a read during core reset answers ERROR, and the counts after it are read intact;
- a read refused while a timed-out TABLE write is outstanding leaves the counts;
- a timed-out read that completes late clears the counts and sets LATE_DONE;
- a read whose request is up at hresetn completes inside the reset with LATE_DONE and CORE_BUSY
  clear, and the first read after hresetn returns 0 although 3 framing errors had occurred.

The counters run fails on 1.0's netlist (its reads add up to 3,561 underflows against 150), and
the 1.0 runs segments, stream_reset and dead_clock, which read COUNTERS twice, now expect the
counts since the last read. Bench times, seed 1, summed over the twelve runs:

.. list-table::
   :header-rows: 1

   * - Design
     - Twelve runs
     - counters
   * - 1.1 RTL (sign-off's bench check)
     - 5.4 s
     - 1.75 s
   * - Patched RTL's netlist (sign-off's gatesim binary)
     - 34.2 s
     - 12.3 s
   * - 1.1 final netlist (sign-off's gatesim binary)
     - 103.7 s
     - 38.9 s

The netlist times were taken while build-7 loaded the machine. The 40 s that the bench must keep
to is the RTL's. Sign-off's mutant check at its default draw caught 29 of 30 and 20 of 20 control
mutants on the 1.1 sources. Draws with seeds 1 to 5 put one mutant in the changed lines (seed 5,
a bit of the clear value stuck at 1), which the segments run caught. Seed 4 caught 25 of 30, below
the bar, with all five survivors in 1.0 code that the 1.0 bench leaves at the same draw.

Start point
-----------

``make eco-start-check`` holds the ECO's copies of 7_eco to the 1.0 hand-off MANIFEST
(eco/release-1.0.MANIFEST, written by ``make handoff`` in build-5). On build-7's rebuilt 1.0
layout::

   eco-start-check: start.odb is the release's awg_top.odb
   eco-start-check: start.gds differs from the release's awg_top.gds in its record dates only

The database is the released one byte for byte (SHA-256 c8459dbf...). The GDS differs in 1,146
bytes, all in the modification and access dates of its library and structure records, which
KLayout sets to the time of writing. scripts/gds_body_hash.py hashes a GDS with those dates
zeroed, and the rebuilt GDS gives the released GDS's value (6442aebc..., in
eco/release-1.0.gds-body.sha256). The check fails on a GDS with one byte changed outside the
dates and on a GDS cut short.

The copies are renewed only where 7_eco differs by content. In build-7, ``make signoff`` ran 1.0's
threshold-swap session again first, as in build-5, because flow/eco.tcl copies the SPEF with its
source's time stamp. That session rewrites 7_eco with the same content, and the ECO does not
restart. eco.tcl is a 1.0 script and stays as it is; the ECO's own swap stage (eco/swap.tcl)
gives its copy the current time.

Patch
-----

The patched RTL synthesizes to 52,746 cells without the SRAMs (1.0: 52,189). Only the fan-in
cones of the 32 changed registers (``u_core_cfg.underflow_count`` and
``u_core_cfg.framing_count``) are copied into the layout (eco/patch.py)::

   patch: 32 changed registers
   patch: 94 of 123 new cells sent to the sites of swept cells
   patch: 123 cells added, 195 removed (102 dead gates, 93 fillers under new cells), 169 nets changed, 123 of them new, 102 nets gone
   patch: new cells moved 1.05 um at most from their first place, 0.13 um on average
   patch: F1 at SS, estimated parasitics, D pins of the changed registers: worst setup slack 247.5 ps, worst hold slack 109.6 ps, 0 below 0 ps in hold

Every other cell was locked while the new ones were legalized. The fillers that no new cell
covers went back under their own names, places and source type.

Route
-----

The ECO's route (eco/route.tcl) first settled the router's known problem (runs/router-1.rst).
The 165 markers that a router pass reports on the unchanged 1.0 layout are the clock tree's own
rule, which doubles the spacing of 70 root nets, applied to the paths that the route stage had
tapered to the default rule at their pins. No LEF or kit rule is broken there. The route sets
those rules aside, routes the changed nets, and puts back the rules and the rule nets' original
wires (the router writes every net back, and without them those nets came back with every path
tapered)::

   eco_route: 169 nets to route, 169 from build/eco/8_patch_nets.txt and 0 unlisted without wires
   eco_route: rules of 70 untouched nets set aside for the route
   eco_route: router violations by pass: 145 14 4 1 1 0, 0 left, 27 min
   eco_route: 170 nets rerouted, 169 of them listed (169 to route, 0 of those with the same wires)
   eco_route: 1 untouched nets rerouted by the router: _02227_
   eco_route: wires of 70 rule nets put back as read

The route ends at 0 router violations. Its counts by pass were the same at four threads and at
eight. ``_02227_`` is a signal net that the first pass had shorted next to the new cells.

The control pass of runs/eco-4.rst (one router pass, every net regular, the tree's rules kept)
gives:

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree rules
     - Markers after one pass
   * - 1.0 (build-5's 6_final, runs/eco-4.rst)
     - kept
     - 165
   * - 1.0 (build-5's 7_eco, runs/router-1.rst)
     - set aside
     - 0
   * - 1.1 (build-6's 9_eco)
     - kept
     - 170

On the 1.1 layout (62 min at four threads), every one of the 170 names a net with a tree rule.
165 are the 1.0 kind (M2 116, M1 49, rails and tapered root paths). The other 5 are new wires
of the patch on M3 to M5 (``eco_net_72``, ``eco_net_86``, ``eco_net_57``, ``_02017_`` and
``test_mode``) beside the root nets of the command, response and mux clocks. The route held them
to the LEF's spacing, which sign-off's routing check also holds, and not to the tree rule's
doubled spacing.

Repair, fill and swaps
----------------------

The D pins of the changed registers were timed on the extracted route in F1, F2 and S at SS and
FF. They kept their margins, so no cell was added and the route was copied through::

   repair: F1, 32 D pins of the changed registers, SS and FF, extracted: worst setup slack 223.7 ps, worst hold slack 45.4 ps
   repair: F2, ...: worst setup slack 348.2 ps, worst hold slack 45.4 ps
   repair: S, ...: worst setup slack 4211.4 ps, worst hold slack 45.4 ps

The fill stage added 30 fillers and kept the other 272,826. The swap round may swap only new cells
and start cells on failing setup paths through them, and swapped none.

Sign-off of build-6
-------------------

::

   PASS  equiv        6 of 6 items passed, 296 s
   PASS  frozen       7 of 7 items passed, 475 s
           note: placement: frozen.except allows 102 changes
   PASS  slack        63 of 63 items passed, 556 s
   PASS  rtl          7 of 7 items passed, 1261 s
           note: not a full proof: 3 of 18914 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  faults       6 of 6 items passed, 235 s
   SIGNOFF PASS awg-1.1: 30 passed; not applicable: lock, antenna, levels, record

equiv and rtl compare the layout with the patched RTL and its netlist, and bench, gatesim,
coverage and mutants run the 1.1 bench (twelve runs) on the patched copy. The faults check caught
the three faults of the change (a clear that drops the event of its own cycle, a refused read that
clears, and a clear one edge early) and the two RTL faults of 1.0 carried into the patched copy,
with the scan fault on the 1.1 netlist. runs/signoff.csv holds this run's figures for awg-1.1.

Frozen figures, which signoff/awg-1.1.toml also holds as the ECO's targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 123
   * - Cells removed
     - 102 (the swept gates, listed under ``except``; fillers are not judged)
   * - Cells resized
     - 0
   * - Cells moved
     - 0
   * - Nets rerouted
     - 273 of 59,296 (0.46%)

Ports, pins, pin order, outline, clock tree and placement are unchanged. The 273 rerouted nets
take in the route's 170 and the nets that went with the 102 swept gates; the last one was not
identified.

The own checks (``make own-checks`` with the ECO's folders and the patched RTL) passed 8 of 8 on
build-6's layout: all 16 chains shift (longest 360 flops), no control output is unknown after
reset on the patched RTL or the 1.1 netlist, SLVT 7.11%, core_clk insertion delay 267.2 ps in F1
and 265.2 ps in F2 at SS (1.0: 266.0 and 264.0) with 46.6 ps of skew over every sink, outline
ratio 1.5002, and the clock mux bench's shortest phase 444.4 ps.

Before and after
----------------

Sign-off figures of build-5 (1.0) and build-6 (1.1). Timing and power rest on the typical-only
SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup at SS, F1 / F2 / S
     - +7.6 / +77.2 / +578.2 ps
     - +7.6 / +76.0 / +578.2 ps
   * - Setup at FF, F1 / F2 / S
     - +130.7 / +170.3 / +728.3 ps
     - +131.2 / +170.7 / +728.3 ps
   * - Hold at FF, F1 / F2 / S
     - +4.3 / +4.2 / +9.2 ps
     - +3.8 / +3.8 / +8.7 ps
   * - Hold at SS, F1 / F2 / S
     - +30.9 / +30.9 / +16.5 ps
     - +30.1 / +30.1 / +14.4 ps
   * - core_clk latency, skew (sign-off)
     - 335.4 ps, 168.3 ps
     - 335.4 ps, 169.0 ps
   * - Placed cells, utilization
     - 58,664, 57.57%
     - 58,685, 57.57%
   * - Wire length
     - 286,600 um
     - 287,503 um
   * - Power at SS, leakage
     - 86.16 mW, 1.81 mW
     - 86.16 mW, 1.81 mW
   * - IR drop, VSS
     - 1.94% (12.2 mV)
     - 1.94% (12.2 mV)
   * - Mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 98.9%, 98.5%
     - 98.9%, 98.5%

The worst path of each mode at SS and FF (setup.rpt and hold.rpt of each mode and corner)::

   F1 SS setup: slack +7.6 ps  g_lane[0].u_lane.sample[8]_reg -> u_equalizer.saved_rows_e15[270]_reg  [clk_a]
   F1 SS hold: slack +30.1 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   F1 FF setup: slack +131.2 ps  dac_sync -> u_core_cfg.dac_sync_q_reg  [clk_a]
   F1 FF hold: slack +3.8 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   F2 SS setup: slack +76.0 ps  dac_valid_reg -> dac_valid  [dac_clk]
   F2 SS hold: slack +30.1 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   F2 FF setup: slack +170.7 ps  dac_sync -> u_core_cfg.dac_sync_q_reg  [clk_b]
   F2 FF hold: slack +3.8 ps  s_axis_tdata[19] -> u_stream_rx.fifo_data_q[10][19]_reg  [s_clk]
   S SS setup: slack +578.2 ps  u_clock_mux.quiet_b_count[0]_reg -> u_clock_mux.clk_b_stopped_reg  [clk_a]
   S SS hold: slack +14.4 ps  scan_in[15] -> u_regs.core_write_data[19]_reg  [scan_clk]
   S FF setup: slack +728.3 ps  u_clock_mux.quiet_b_count[0]_reg -> u_clock_mux.clk_b_stopped_reg  [clk_a]
   S FF hold: slack +8.7 ps  scan_in[15] -> u_regs.core_write_data[19]_reg  [scan_clk]

The changed unit's paths keep 223.7 ps of setup and 45.4 ps of hold (the repair stage's figures
above, with the ECO's own extraction).

Every mode and corner passes, but the ECO gave margin away at the ports. Hold at FF fell by
0.4 to 0.5 ps, hold in S at SS by 2.1 ps, and F2's converter output setup by 1.2 ps. The paths
are those of 1.0, far from the patch, and each is timed against a register's clock pin chosen
by its tree's mean arrival. We traced part of it. The route leaves the wires of every net outside
the patch as they were (the DEF of all but 48 old nets is unchanged, and the rule nets' wires are
put back word for word), yet an extraction of the routed database gives another capacitance for
2,400 nets, 1,505 of them by more than 0.1%, among them the s_clk root
(``clknet_0_s_clk_root``, 5.993 to 5.975 fF, which delays the capture clock of the stream inputs
by 0.5 ps). An extraction of the patched database before the route changes 224 of them, not the
s_clk root among them, and one of the 1.0 layout with its fillers taken out and put back changes
none. What the router leaves in the database that extraction reads is not known.

Clean build
-----------

build-7's ``make signoff`` started at 00:22. It ran 1.0's threshold-swap session again (the known
rerun, same layout), then 1.0's sign-off beside the ECO's stages::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed
   eco-start-check: start.odb is the release's awg_top.odb
   eco-start-check: start.gds differs from the release's awg_top.gds in its record dates only
   eco_route: router violations by pass: 145 14 4 1 1 0, 0 left, 28 min

The lock check compared the locked limits there, and the record check passed against build-5's
figures. The ECO's stages gave build-6's layout again: 9_eco.odb and 9_eco.def have the same
SHA-256 (4dde4667... and 085a2aff...), the GDS the same body hash, and the SPEF differs in its
``*DATE`` line only. The 1.1 views were the committed ones, and the 1.1 sign-off gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  frozen       7 of 7 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 288 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS awg-1.1: 32 passed; not applicable: antenna, levels

The goals include the ECO's own targets (cells added, removed, resized and moved, nets rerouted),
and the record check held the figures to build-6's rows in runs/signoff.csv. The own checks then
passed 8 of 8 on the 1.1 layout and the 1.1 views read back in F1 and F2 at SS, TT and FF. The
whole ``make signoff`` took 90 min and exited 0::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed
   SIGNOFF PASS awg-1.1: 32 passed; not applicable: antenna, levels
   own-checks: 8 passed, 0 failed

Release run
-----------

``signoff run signoff/awg-1.1.toml --release -j 6`` on build-7's layout, beside the locked limits,
ran beside the end of build-7 and took 39 min::

   PASS  faults       7 of 7 items passed, 462 s
   SIGNOFF PASS awg-1.1: 32 passed; not applicable: antenna, levels

The faults check planted the release-only fault too (a scan flop whose enable is stuck), and the
own scan shift on the 1.1 netlist caught it.

Hand-off
--------

``make handoff-check VIEWS=build/eco/views VIEW_STAGE=build/eco/9_eco`` on build-6's layout wrote
the SDC of each mode and corner with its reference pins and timed every port with it and with the
source constraints: 9 of 9 match, largest difference 0.0000 ps (tolerance 0.001 ps), in 43 min at
two jobs beside build-7. The LEF of 1.1 is 1.0's file unchanged; its Liberty models differ from
1.0's by a few tenths of a picosecond in the port arcs.

CI
--

A full ``.ci/run`` in a fresh clone of aaa4902 with an empty HOME, on a machine with nothing else
running, took 1,050 s (17 min 30 s): 10 of 10 steps passed, the 1.1 lane (the patched copy's
design, bench, mutants and coverage) among them.

Not checked
-----------

- Sign-off's drc draws 52 of 260 windows. Further draws on the 1.0 layout (runs/router-1.rst)
  found ``M6.W.3`` on two short M6 pieces of the core_clk trunk at x = 103.4 to 103.7 um, which
  the trunk rule's double width makes; 1.1 inherits them. 12 of the 28 windows that hold the
  router's 165 places were not drawn.
- The cause of the extraction change after the route, above.
