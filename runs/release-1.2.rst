release-1.2: the core_clk trunk at a legal width, a metal-only change on release 1.1's layout
=============================================================================================

The trunk rule of the 1.0 clock tree (flow/cts.tcl, ``clock_trunk``) draws core_clk 64 nm wide on
M6 and M7, twice the 32 nm minimum. The kit's deck forbids even multiples of the minimum on M4 to
M7 (``M4.W.3`` to ``M7.W.3``), and the technology LEF's width table for M6 and M7 holds only 32,
160, 288, 416 and 544 nm. The GDS of 1.0 and of 1.1 therefore breaks a kit rule, although both
passed sign-off, whose drc draws 52 of the die's 260 windows and missed the trunk's. Release 1.2
routes the trunk again under a legal rule on 1.1's final layout and changes nothing else. The 1.0
tree, 1.1's patch and the scripts of both stay as released.

Two builds are recorded here:

- build-8, the build that the committed 1.2 views and runs/signoff.csv rows come from:
  ``make trunk-layout THREADS=8`` at cfc30f0 in the working checkout, on a copy of build-7's
  final 1.0 and 1.1 layouts, then ``make trunk-views`` and
  ``signoff run signoff/awg-1.2.toml --record -j 8``.
- build-9, one ``make signoff`` of 1.0, 1.1 and 1.2 on build-7's 1.0 and 1.1 stages, in the
  section Clean build below.
- build-10, one ``make signoff`` of 1.0, 1.1 and 1.2 from a clean checkout of f395b79 with an
  empty build folder, on another machine, also in that section, and the release run after it.

Every wire outside the width table
----------------------------------

``scripts/check_wire_widths.py`` reads a DEF and judges each wire and patch shape of every net,
supplies included, on M4 to M7: its width must be in the layer's LEF58_WIDTHTABLE and must not be
an even multiple of the layer's width. Via metal is not judged. On 1.1's DEF (build-7, the
released one) it finds one net::

   M6: 4 offending shapes, 22.980 um, on 1 nets
   M7: 2 offending shapes, 54.208 um, on 1 nets
     core_clk M7 64 nm: 2 shapes, 54.208 um (not in the width table, 2 times the minimum (M7.W.3))
     core_clk M6 64 nm: 4 shapes, 22.980 um (not in the width table, 2 times the minimum (M6.W.3))
   wire widths: FAIL, 6 shapes on 1 nets

Every shape of the trunk at its rule's width is outside the table, 77.2 um in all, not only the
two places that the deck marked. The tree's other root rules keep the default width, and the
supply straps are 120 nm (M5), 288 nm (M6) and 544 nm (M7), all in the table.

Sign-off's routing check passed the 64 nm wires on 1.1 (``rules``: 0 violations) with the note
"nets with a non-default rule were held to the LEF's spacing, not to that rule's". Whether its
checker reads LEF58_WIDTHTABLE at all is not said, but it passed widths that the table does not
hold. The width check therefore stands beside the own checks for 1.2 (``make trunk-widths``), over
the whole die. It fails on 1.1's DEF, as above, and sign-off's faults check plants that DEF in
place of 1.2's (fault ``trunk_double_width``).

The trunk's neighbours (``make trunk-tracks``, eco/trunk/tracks.tcl): on 1.1, 1 of the 24 M6 and
M7 tracks within two pitches of the trunk's six M6 and M7 shapes is used, by
``clknet_4_4__leaf_core_clk_regs`` two pitches west of the 12 um M7 piece. The same holds on 1.2.

Sign-off's drc draws
--------------------

The trunk lies in eight windows of the 20 by 13 grid (column 10, rows 6 to 11, and row 7 of
columns 11 and 12). The 12 windows of runs/router-1.rst's places that seeds 1 and 2 left undrawn
are (1,8), (2,6), (3,5), (8,7), (10,12), (11,4), (12,7), (12,9), (13,10), (13,11), (14,6) and
(15,10). Which windows a seed draws does not depend on the layout: the draws of seeds 1 to 4 on
the 1.0 layout and of 5 to 11, 17 to 21 and 25 to 29, started on the 1.1 layout and stopped once
their windows were written, gave the windows of each seed. Seeds 1, 3, 17 and 21 together hold
all 20 windows, and seeds 1 and 27 the eight trunk windows.

Each draw ran with ``signoff run ... --only drc --seed N``, each in its own ``--out``, three
jobs each, 20 to 29 minutes:

.. list-table::
   :header-rows: 1

   * - Layout, draw
     - Trunk windows
     - Undrawn router windows
     - Result
   * - 1.1, default (build-7's sign-off)
     - (10,8), (10,11)
     - (2,6), (10,12), (11,4), (13,10)
     - pass
   * - 1.1, seed 1
     - (10,6), (10,9), (10,10), (10,11), (11,7)
     - none
     - fail: ``M6.W.3``, 2 markers at (103.56, 64.40) and (103.66, 64.40) um
   * - 1.1, seed 3
     - (10,7), (10,11)
     - (1,8), (2,6), (10,12), (12,9), (13,10)
     - fail: ``M6.W.3``, 2 markers at (103.41, 76.37) and (103.66, 76.37) um
   * - 1.1, seed 17
     - (10,7), (10,9), (12,7)
     - (2,6), (3,5), (8,7), (12,7), (14,6)
     - fail: ``M6.W.3``, the same 2 markers as seed 3
   * - 1.1, seed 21
     - (10,7), (10,8)
     - (2,6), (3,5), (11,4), (12,9), (13,10), (13,11), (15,10)
     - fail: ``M6.W.3``, the same 2 markers as seed 3
   * - 1.2, default (build-8's sign-off)
     - (10,8), (10,11)
     - (not sought on 1.2)
     - pass
   * - 1.2, seed 1
     - (10,6), (10,9), (10,10), (10,11), (11,7)
     - (not sought on 1.2)
     - pass
   * - 1.2, seed 27
     - (10,7), (10,8), (12,7)
     - (not sought on 1.2)
     - pass

On 1.1 the draws hold all eight trunk windows and all 12 router windows. The deck marks only the
two short M6 pieces where the trunk changes track (the 256 nm piece at y = 76.37 um and the 100
nm piece at y = 64.40 um), since its rule measures a shape's width between edges less than
641 nm apart. The long 64 nm runs are not marked, although their width is outside the table as
well. Within 50 nm of the 52 router places in those 12 windows the only markers are stock via
rules (``V5.M6.AUX.2``, ``V6.M7.AUX.2``), none on M1 or M2, judged or stock.

On 1.2 the three draws hold all eight windows of the trunk's old and new wires, with no marker
outside the stock rules. In all, the draws on 1.1 held 136 of the 260 windows and those on 1.2
held 103.

Further draws on 1.2 (build-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To hold more of the die than the trunk's windows, we drew 1.2 again on build-10's layout, which is
build-8's byte for byte. Each draw ran ``signoff run signoff/awg-1.2.toml --only drc --seed N -j
4`` in its own ``--out`` (build/signoff/drc12-sN), three at a time, 8 to 10 minutes each. Which
windows a seed holds was found by starting draws of seeds 1 to 204 and stopping each once its
clips were written; the seeds were then taken greedily by the windows that each added. The 22
draws were seeds 1, 2, 6, 8, 11, 12, 19, 27, 28, 30, 35, 39, 45, 53, 95, 119, 133, 135, 167, 180,
182 and 183, beside the release run's default draw.

scripts/drc_windows.py names each clip's window by the centre of its via shapes on a 20 by 13
grid, reads the command's drc verdict and drc_violations from each run's report, and counts the
markers of violations.txt by rule. It judges no marker itself. It fails on a folder with no clip
or no report and on a marker line that it cannot read (seen on both). Its output is
runs/release-1.2-drc-windows.txt:

- every one of the 23 draws passed, with drc_violations 0 (the markers in violations.txt, 17,961
  to 19,884 a draw, lie in the 17 rules that stock blocks break too, which the command does not
  judge);
- together they hold **208 of the 260 windows**;
- the 52 windows that no draw held lie over the eight playback SRAMs (columns 0 to 9, rows 0 to 4
  and 8 to 12) and in the die's right-hand corners (columns 16 to 19, rows 0 to 2, 11 and 12).
  The draws seldom fall over the SRAMs: 17 windows there are in none of the 204 seeds' draws,
  and 35 more would each take a draw of its own.


Path delays and the parasitics of 1.1
-------------------------------------

After 1.1's route, extraction gave another capacitance for 2,400 nets against 1.0, 1,505 of them
by more than 0.1%, and the ports lost 0.4 to 2.1 ps of hold and 1.2 ps of F2 converter setup.
We extracted each layout (eco/extract.tcl, one session each) from its database and from its DEF
read into a fresh database:

.. list-table::
   :header-rows: 1

   * - Pair
     - Nets whose capacitance differs
   * - 1.0 database against 1.0's own SPEF (flow/eco.tcl)
     - 0 of 59,274
   * - 1.0 database against 1.0 DEF read back
     - 0 of 59,274
   * - 1.1 database against 1.1 DEF read back
     - 0 of 59,295
   * - 1.0 against 1.1 (either source)
     - 2,400 of 59,172 in both

A DEF round trip changes nothing, so the difference is in the wires themselves. The DEF text of
1.1 differs from 1.0's in 273 nets: 123 added and 102 removed with the patch's cells, and 48 whose
wiring changed. Those 273 are the frozen check's ``nets_rerouted``. The route named 170 (the 123
and 47 of the 48). The 48th is core_clk, whose three pin paths on M1 and M2 lost their TAPER flag
when the router wrote it back under its own rule, with the same shapes. That is the rerouted net
that runs/release-1.1.rst could not name.

Among the 47 is ``test_mode``. The patch gave it one more pin (``eco_cell_4``), so the route made
the whole net anew, 236 um across the die on M2 to M5, now 241 um. For each of the 2,352 untouched
nets whose capacitance changed, the nearest changed wire on any layer is within 5 um, and for
2,298 within 100 nm. That nearest wire is test_mode's for 1,295 of them, and the rest lie beside
the patch's own nets (net9287 239, net9341 198, core_clk 121, eco_net_5 76, and so on). The s_clk
tree's root net, whose capacitance fell from 5.993 to 5.975 fF, passes 72 nm from test_mode's new
M2 wire at (28.1, 64.0) um.

The cause is therefore the new coupling to the rerouted test_mode net, not the way the router
writes back nets it did not change. 1.2's route (below) shows it: of its 59,296 nets, the DEF text
of 59,295 is the start's, and 58,866 extract exactly as at the start. The other 429 (40 of them by
more than 0.1%) each lie within 500 nm of core_clk's old or new wires, 423 within 100 nm.

The nets that neither ECO changed are already written back as 1.0 had them (the same DEF text),
so there is nothing to restore there. 1.1's lost margin comes from test_mode's new wires, which
1.2 keeps as 1.1 has them, since every net but the trunk must keep its wires.

The change
----------

The start is 1.1's final layout as build-7 rebuilt it from the clean tree. Its SHA-256 sums match
runs/release-1.1.rst (database 4dde4667..., DEF 085a2aff...), and eco/trunk/release-1.1.MANIFEST
now holds the full sums of 1.1's database, DEF, GDS, SPEF, netlist, LEF, Liberty and constraints,
with the GDS body hash in eco/trunk/release-1.1.gds-body.sha256. ``make trunk-start-check``
(scripts/check_start.py) holds the start's database and GDS to them, and fails on a GDS with one
byte changed::

   start check: build/trunk/start.odb is the release's awg_top.odb
   start check: build/trunk/start.gds is the release's awg_top.gds

The new rule, ``clock_trunk_default_width``, is 32 nm on M6 and M7 with the doubled spacing of
64 nm kept, and the layers' own widths below. doc/plan.rst (Trunk rule) derives the choice. The
extraction rules give M6 and M7 one resistance per unit length whatever the width, so 1.0 and
1.1 were already timed with the narrow trunk's resistance, and 160 nm is not needed.

The stages (``make trunk-layout``, mk/trunk_layout.mk) each write a database in build/trunk:

- 10_rule (eco/trunk/rule.tcl): the rule made and given to core_clk, which is the only net listed
  for the route;
- 10_route: 1.1's own route script, eco/route.tcl, unchanged. It sets aside the rules of the 70
  untouched root nets for the session and puts their wires back as read, makes core_clk anew
  inside the global router's incremental mode and routes it, and compares every net's shapes
  before and after;
- 11_trunk (eco/trunk/final.tcl): every cell's master, place and orientation held to the start's,
  fillers included, then the database, DEF and netlist;
- the SPEF in a session of its own, the GDS and the picture.

No fill stage was needed, because no cell changed. The route::

   eco_route: 1 nets to route, 1 from build/trunk/10_rule_nets.txt and 0 unlisted without wires
   eco_route: rules of 70 untouched nets set aside for the route
   eco_route: router violations by pass: 0, 0 left, 19 min
   eco_route: 1 nets rerouted, 1 of them listed (1 to route, 0 of those with the same wires)
   eco_route: 0 untouched nets rerouted by the router:
   eco_route: wires of 70 rule nets put back as read
   eco_route: 272856 fillers back in place, 20 min in all
   final: 333482 cells as at the start, none moved, resized, added or removed

The new trunk takes a track 3.6 um west of the old one for its 42 um run on M7 (x = 99.86 um), and
is 78.9 um long on M6 and M7 against 77.6 um. Its windows are the same eight. The width check on
1.2's DEF::

   M6: 1211 shapes judged; widths allowed 32 160 288 416 544 nm, not even multiples of 32 nm
   M7: 381 shapes judged; widths allowed 32 160 288 416 544 nm, not even multiples of 32 nm
   wire widths: pass, 35846 shapes on M4 to M7

The control pass (``make trunk-control``, one router pass with every tree rule kept, as
runs/router-1.rst ran it) gives 170 markers on the 1.2 layout, the same 170 at the same places
as on 1.1 (165 of the 1.0 kind and 5 between 1.1's new wires and root nets), and none on
core_clk::

   control: 11_trunk, 170 violations after one pass (by pass: 170 170), 170 of them name a net with a tree rule, 52 min
   control: 116 Metal Spacing on M2
   control: 49 Metal Spacing on M1

Sign-off of 1.2
---------------

signoff/awg-1.2.toml reads 1.1's design description with the test patch applied
(build/trunk/design.json) and 1.1's netlist as files.synth. Its [frozen] table starts from 1.1's
database and keeps ports, logic, netlist, clock tree, placement, base layers, pins, pin order and
outline, and every routing layer from M1 to M7, with core_clk excepted because its wires are the
change. Its goals are 0 cells added, removed, resized and moved, and at most one net rerouted.

``signoff run signoff/awg-1.2.toml --record -j 8`` on build-8 passed 30 checks, frozen judged::

   PASS  frozen       17 of 17 items passed, 409 s
           note: layer/M1: frozen.except allows 1 changes
           ...
   PASS  goals        9 of 9 items passed, 0 s
   ERROR faults       6 of 7 items passed, 247 s
           error trunk_double_width: the command fails without the fault: make: *** [mk/trunk_layout.mk:38: build/trunk/start.def] Error 1
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL awg-1.2 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The width fault as first written checked 1.1's DEF with the plain command, which fails without
any fault, and its make rule tried to copy the start from 1.1's stages, which the fault's copy of
the project lacks. It now plants 1.1's DEF in place of 1.2's and runs the width check on the DEF as
it stands. ``signoff run signoff/awg-1.2.toml --only faults`` then gave faults 7
of 7, the width fault caught on 1.1's DEF. The record's 18 figures come from the first run, which
the faults check does not feed.

Frozen figures: 0 cells added, 0 removed, 0 resized, 0 moved, 1 net rerouted (core_clk); every
layer from M1 to M7 holds 0 changes outside core_clk.

Timing and the rest, before and after
-------------------------------------

Slacks and delays in ps. The mode and corner rows are sign-off's (1.0: build-7, 1.1: build-7,
1.2: build-8). The converter rows are the worst port of each kind from ``make handoff-check``'s
timing with the source constraints (1.0 and 1.1 on their released layouts, 1.2 on build-8). The
insertion and skew rows are the own clock check, and the trunk rows eco/trunk/trunk_delay.tcl on
each layout with its own extraction. Timing and power rest on the typical-only SRAM views and
are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Setup at SS, F1 / F2 / S
     - +7.6 / +77.2 / +578.2
     - +7.6 / +76.0 / +578.2
     - +7.6 / +75.4 / +578.2
   * - Setup at FF, F1 / F2 / S
     - +130.7 / +170.3 / +728.3
     - +131.2 / +170.7 / +728.3
     - +131.6 / +171.1 / +728.3
   * - Hold at SS, F1 / F2 / S
     - +30.9 / +30.9 / +16.5
     - +30.1 / +30.1 / +14.4
     - +30.1 / +30.1 / +14.4
   * - Hold at FF, F1 / F2 / S
     - +4.3 / +4.2 / +9.2
     - +3.8 / +3.8 / +8.7
     - +3.8 / +3.8 / +9.4
   * - F1 dac_sync input: setup at SS / hold at FF
     - +106.4 / +94.7
     - +107.5 / +93.9
     - +108.0 / +93.5
   * - F1 dac_data outputs: setup at SS / hold at FF
     - +40.7 / +5.7
     - +39.5 / +5.9
     - +38.9 / +6.3
   * - F1 dac_valid output: setup at SS / hold at FF
     - +34.1 / +30.5
     - +32.9 / +30.6
     - +32.3 / +31.0
   * - F2 dac_sync input: setup at SS / hold at FF
     - +145.0 / +95.7
     - +146.1 / +95.0
     - +146.7 / +94.5
   * - F2 dac_data outputs: setup at SS / hold at FF
     - +83.7 / +4.2
     - +82.6 / +4.4
     - +82.0 / +4.8
   * - F2 dac_valid output: setup at SS / hold at FF
     - +77.2 / +29.0
     - +76.0 / +29.1
     - +75.4 / +29.5
   * - core_clk insertion delay at SS, F1 / F2
     - 266.0 / 264.0
     - 267.2 / 265.2
     - 267.8 / 265.8
   * - core_clk skew, F1 and F2
     - 46.6
     - 46.6
     - 46.6
   * - Trunk: driver output at SS, F1
     - 71.0
     - 72.1
     - 72.2
   * - Trunk: driver output to far root buffer, F1 at SS and at FF
     - 7.4 / 7.5
     - 7.5 / 7.5
     - 7.8 / 7.8
   * - Power, workload in F1 at SS (mW)
     - 86.16
     - 86.16
     - 86.16
   * - IR drop at SS, VSS
     - 1.94% (12.2 mV)
     - 1.94% (12.2 mV)
     - 1.94% (12.2 mV)

Every mode and corner passes on 1.2. What moved, and why:

- The trunk is 0.3 ps slower (7.8 against 7.5 ps), from its longer path and its capacitance
  (8.27 fF against 7.75 fF in the extraction). Every core_clk sink's clock moves by 0.6 ps at SS,
  so the insertion delay grows from 267.2 to 267.8 ps and the skew stays 46.6 ps.
- The converter port follows the later clock: output setup loses 0.5 to 0.6 ps (dac_valid in F2
  at SS, 76.0 to 75.4 ps, is the worst path of F2), output hold gains 0.4 to 0.5 ps, and the
  dac_sync input gains setup and loses 0.4 to 0.6 ps of hold (93.5 ps in F1 at FF).
- Hold in S at FF rises from 8.7 to 9.4 ps at ``scan_in[15]``. The scan inputs' budgets count
  from the register nearest scan_clk's mean arrival, which moves with the core_clk tree, while
  the capturing register sits on the hclk branch, which the trunk does not feed.
- Setup at FF in F1 and F2 (the dac_sync input) gains 0.4 ps for the same reason as the input
  setup above.
- Nothing else moved. Hold at FF in F1 and F2 (+3.8 ps at ``s_axis_tdata[19]``, on the s_clk
  tree), hold in S at SS and every path inside the block keep 1.1's slack to the 0.1 ps of the
  table: inside the block launch and capture move together, and no data net of those paths lies
  near the trunk. 1.1's loss against 1.0 at the ports stays, as described above.


Worst path of each mode in 1.2:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - F1 at SS
     - +7.6, ``g_lane[0].u_lane.sample[8]_reg`` to ``u_equalizer.saved_rows_e15[270]_reg``
     - +30.1, ``s_axis_tdata[19]`` to ``u_stream_rx.fifo_data_q[10][19]_reg``
   * - F1 at FF
     - +131.6, ``dac_sync`` to ``u_core_cfg.dac_sync_q_reg``
     - +3.8, ``s_axis_tdata[19]`` to ``u_stream_rx.fifo_data_q[10][19]_reg``
   * - F2 at SS
     - +75.4, ``dac_valid_reg`` to ``dac_valid`` (inside the block: +132.1, as in F1)
     - +30.1, ``s_axis_tdata[19]``, as in F1
   * - F2 at FF
     - +171.1, ``dac_sync`` to ``u_core_cfg.dac_sync_q_reg``
     - +3.8, ``s_axis_tdata[19]``, as in F1
   * - S at SS
     - +578.2, ``u_clock_mux.quiet_b_count[0]_reg`` to ``u_clock_mux.clk_b_stopped_reg``
     - +14.4, ``scan_in[15]`` to ``u_regs.core_write_data[19]_reg/SI``
   * - S at FF
     - +728.3, the same path
     - +9.4, the same path

Clean build
-----------

build-9 is one ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a checkout at 51d261d whose build
folder holds build-7, the clean build of 1.0 and 1.1 (runs/release-1.1.rst), and no 1.2 stage.
make reran 1.0's swap session (same layout, as known), found the 1.1 ECO's stages up to date,
built the 1.2 stages from scratch, and ran the three sign-offs, the own checks and the views'
read-back. It took 127 min 35 s and ended with exit 1::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed
   eco-start-check: start.odb is the release's awg_top.odb
   SIGNOFF PASS awg-1.1: 32 passed; not applicable: antenna, levels
   own-checks: 8 passed, 0 failed
   start check: build/trunk/start.odb is the release's awg_top.odb
   eco_route: router violations by pass: 0, 0 left, 21 min
   final: 333482 cells as at the start, none moved, resized, added or removed
   SIGNOFF FAIL awg-1.2 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
           error trunk_double_width: the fault's build failed, which is no catch (...): cp: cannot stat 'build/trunk/start.def'
   own-checks: 8 passed, 0 failed
   wire widths: pass, 35846 shapes on M4 to M7

The 1.2 layout is build-8's byte for byte (database f1a2c4c1..., DEF a424e941..., netlist
183550a4...), its GDS has the same body hash (95a93171...) and its SPEF differs in ``*DATE``
only. Every 1.2 check but one passed, lock, frozen, equiv, rtl, drc, goals and the record
against build-8's rows among them. The width fault copied the start's DEF, which only the
working build had made, so in a clean build its planting failed. It now plants 1.1's final DEF
(d61901b), and the views were read back for all three releases (6 reads each).

After that commit, ``make signoff-1.2 SIGNOFF_JOBS=14`` in the same checkout (build-9b), which
remakes nothing and signs off the 1.2 layout as it stands, gave::

   PASS  frozen       17 of 17 items passed, 334 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 232 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS awg-1.2: 32 passed; not applicable: antenna, levels
   own-checks: 8 passed, 0 failed
   wire widths: pass, 35846 shapes on M4 to M7

in 28 min, with the views read back (6 reads).

So the three releases passed in one build folder, but 1.2's PASS in build-9 comes from the
second sign-off run at d61901b, not from the single run at 51d261d. build-10 is that single run.

build-10 is one ``make signoff THREADS=8`` in a fresh clone of f395b79, whose build folder was
empty, with HOME unset, on a machine that had replaced build-9's (so nothing of build-7, build-8
or build-9 was there). It built 1.0 from RTL, 1.1 from 1.0 and 1.2 from 1.1, and signed off all
three, in 110 min 15 s (6,615 s), and exited 0::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed
   eco-start-check: start.odb is the release's awg_top.odb
   eco_route: router violations by pass: 145 14 4 1 1 0, 0 left, 12 min
   SIGNOFF PASS awg-1.1: 32 passed; not applicable: antenna, levels
   own-checks: 8 passed, 0 failed
   start check: build/trunk/start.odb is the release's awg_top.odb
   eco_route: router violations by pass: 0, 0 left, 7 min
   final: 333482 cells as at the start, none moved, resized, added or removed
   SIGNOFF PASS awg-1.2: 32 passed; not applicable: antenna, levels
   own-checks: 8 passed, 0 failed
   wire widths: pass, 35846 shapes on M4 to M7

with the views of each release read back (6 reads each). The 1.0 database is the released one
byte for byte, and 1.1's start check held build-10's 1.1 layout to eco/trunk/release-1.1.MANIFEST.
The 1.2 layout is build-8's byte for byte (database f1a2c4c1..., DEF a424e941..., netlist
183550a4..., GDS body 95a93171...), and the LEF and the SS, TT and FF Liberty that build-10 wrote
for each release equal the committed views/, views/1.1 and views/1.2. In the 1.2 sign-off, lock,
frozen (17 of 17), equiv, rtl, drc, goals (9 of 9), faults (7 of 7, the width fault among them)
and the record (20 of 20, against build-8's rows) passed, and every figure of the table above is
repeated to its last digit.


Release run
-----------

``signoff run signoff/awg-1.2.toml --release -j 14`` on build-9's 1.2 layout at d61901b, after
build-9b, gave **SIGNOFF PASS awg-1.2: 32 passed** (antenna and levels not applicable), faults 8
of 8 with the release-only scan fault, record 20 of 20, in 21 min 47 s. Release 1.2 is tagged
``v1.2``.

The same command on build-10's 1.2 layout, after its ``make signoff``, in a folder of its own
(``--out build/signoff/awg-1.2-release``), again gave **SIGNOFF PASS awg-1.2: 32 passed**, faults
8 of 8, record 20 of 20, in 11 min 54 s on build-10's machine. So the order of record, clean
``make signoff`` and release run has been kept in full.

The hand-off SDCs of the 1.2 layout (``make trunk-handoff-check`` on build-8) match the source
constraints at every port in F1, F2 and S at SS, TT and FF, the largest difference 0.0000 ps
against a tolerance of 0.001 ps.

What went unchecked
-------------------

- The width check judges wire and patch shapes only. Via metal on M4 to M7 comes from the
  technology's via definitions and the grid's via arrays, and is left to the deck.
- Sign-off's drc judged the trunk's eight windows on 1.2 through seeds 1 and 27 and the router
  places' windows on 1.1 through seeds 1, 3, 17 and 21. On 1.1 the draws held 136 of the 260
  windows. On 1.2, 23 draws held 208; the 52 left lie over the SRAMs and in the right-hand
  corners of the die, and no DRC of the whole die was run.
- The extraction rules give M6 and M7 one resistance per unit length, so no extracted figure here
  shows the 64 nm trunk's lower resistance. The trunk's delay at 64 nm in silicon would have been
  about 4 ps less than the figures that 1.0 and 1.1 were signed off with.
- 1.1's lost port margin stays in 1.2: the test_mode wires that cause it are 1.1's.
- Seed 4's survivor 3 (lane 3, C1 bit 1 in the row of x bit 0) has no test, because it changes no
  output. The bench's model check over all 65,536 phases shows it, and the sign-off command left
  it undecided rather than proved equivalent.
- The 1.2 tests were run on the RTL and, by sign-off's gatesim, on the 1.1 netlists. They rest on
  two sentences added to the specification (doc/interface.rst, AHB-Lite port: a write takes
  ``hwdata`` at the rising edge that ends its data phase; doc/plan.rst: a clock that does not run
  after the init is reported stopped at the 16th edge of the other clock). The stopped-clock test
  is exact to one cycle.
