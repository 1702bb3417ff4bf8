release-1.3: reset faults mended, a new layout from RTL
========================================================

Release 1.3 mends the reset faults of doc/design_review.rst, rows 45 to 58. ``dac_data`` carried
two non-zero groups after core_rst_n while ``dac_valid`` was 0, and the synchronized resets,
asserted at once, were terms in the logic of registers that the same reset does not clear, so
that an assertion tens of picoseconds before an edge could split those registers. The RTL change
touches the reset synchronizers of four domains and adds a plain flop to each, which would have
to join the scan chains and the clock tree in an ECO. We therefore built a new layout from RTL
with the whole flow, and folded into the tree what 1.1 and 1.2 carried as patches: the COUNTERS
change, 1.2's tests and the trunk rule at 32 nm. The ECO scripts of 1.1 and 1.2 and their make
fragments are in eco/, outside the build and CI, and run at v1.2.

The first clean build (build-11) left one net over the slew limit at SS. The ECO round now sizes
up such drivers on the routed database. The second clean build (build-12) passed every check
but two that its own tree still failed, and the third (build-13) is the release.

The RTL change
--------------

- ``dac_data`` is cleared by the core reset with ``dac_valid``.
- ``awg_reset_sync`` has an asynchronously cleared first and second stage and a plain third.
  ``sync_rst_n`` (stage 2) asserts at once, ``registered_rst_n`` (stage 2 or stage 3) at the
  first edge after the reset, and both release with stage 2. The s_clk side, the FIFO read side
  and fill framing, the register file's hresetn and its view of core_rst_n take
  ``registered_rst_n``.
- ``hreadyout``, ``hresp`` and the core request take hresetn at once. The request's payload gate
  has no reset term, and the staging registers clear one edge later.
- The core keeps its response registers through core_rst_n, and the segment table macro's
  enables take no reset term.

Tests that fail before the mend
-------------------------------

Each was run on the tree before the mend (the 1.2 sources with the new tests) and on the mended
one.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test
     - Before the mend
     - Mended
   * - bench monitor, every run: ``dac_data`` is 0 whenever ``dac_valid`` is 0 once the core
       reset has acted
     - core_reset fails: ``dac_data not zero with dac_valid low: valid 0 lanes 388d 22b6 152e
       135a``
     - 12 of 12 runs pass
   * - ``make split-bench``, hresetn_apply: hresetn 20 ps before the edge that raises an apply,
       ``raise`` held at 1 across it
     - ``the core applied a set that is neither the old nor the staged one: FTW 000000000000
       PHASE 000000000000 ... (the cleared staging values)``
     - ``the core applied nothing``
   * - hresetn_apply_at_once: the output asserted at once held released across that edge
     - passes
     - ``the core applied the whole staged set``
   * - s_aresetn_block: s_aresetn 20 ps before the edge that takes word 1,023, ``fill_half``
       written as if it took the edge first
     - ``only 0 half swaps in four passes``, ``4 underflows``, ``only 5 stream words accepted``
     - 4 swaps, 0 underflows, 4,101 words in four passes
   * - core_rst_n_access: core_rst_n 20 ps before the hclk edge at which the register file sees
       it, with a TABLE write waiting, ``bus_state[1]`` and ``hresp_q`` written as if they took
       the edge first
     - ``the table write answered OKAY under core_rst_n with no acknowledge`` (responses WWWK)
     - two-cycle ERROR (WWWER), entry unchanged

Sign-off's faults check plants two of them: ``dac_data_no_reset`` (bench, core_reset) and
``stream_reset_at_once`` (``make split-bench``, s_aresetn_block, seen to fail in a scratch copy
before it was listed). The unit benches follow the new synchronizer ports. The stream unit
bench's model now drops the FIFO's words at each side's reset edge, as the FIFO does, and judges
the Gray pointers once each side has been reset, since the registered output starts unknown.

The runs
--------

All at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Run
     - Commit
     - What it found
   * - r1
     - working tree
     - The first RTL version had the AHB response on a flop (``response_enable``) whose input is
       constant once ``test_mode`` is 1. The flow's check after the tree stopped on it:
       ``timed: 5736 of 5737 registers have a setup requirement in S``. The response is now
       cleared at once in the bus state block, and the core request takes hresetn at once too
       (design review row 50).
   * - r2
     - working tree
     - Global route stopped: ``[ERROR DPL-0036] Detailed placement failed`` on ``wire13175``, a
       slew buffer that repair put over the north SRAM row, 35 um from a free site. The
       legalizer's reach at global route is now 2000 sites and 400 rows. The run then routed
       with 0 violations and closed F1 at +5.94 ps after the swap ECO, but sign-off failed
       ``electrical`` (21 pins at SS up to 328.8 ps against 320, on a BUFx10 with 58 loads and an
       AO21x1 on a long wire) and ``crossings`` (a synchronizer's first stage feeding logic).
       Repair at global route now keeps 5% of the slew limit, and the synchronizer's first stage
       feeds its second alone.
   * - r3
     - working tree, then 93b590d
     - Placement at -113.4 ps: ABC had mapped the lane phase adder of the accumulator to a chain
       of 13 MAJ cells (its own critical path, 915 ps in its model). After the tree's repair
       -47.3 ps, TNS -588 ps, so the run was stopped. A clean checkout of 93b590d gave the same
       synthesis (51,773 cells) and was stopped at placement. A lower ABC target changed nothing,
       since the speed script reads none.
   * - r5
     - working tree
     - With every prefix adder mapped alone and as written: placement at -2.1 ps inside the
       block, but the starting utilization 55.18%, outside 54% +/- 1. Only the loop adder and
       the lane phase adders are mapped alone in the release (7913186).
   * - build-11
     - 7913186
     - ``make signoff THREADS=8`` in a clean checkout with an empty build folder and HOME unset.
       Figures below. ``electrical`` failed on one net.
   * - slew-1
     - working tree, then 7c0fbcf
     - ``make eco`` on a copy of build-11's stages with the DRIVE session: one cell sized up,
       the round's route clean in 11 minutes, ``electrical`` passed in a sign-off run of the
       timing and layout groups.
   * - build-12
     - 7c0fbcf
     - ``make signoff THREADS=8`` in a clean checkout with an empty build folder and HOME unset.
       29 checks passed. ``electrical`` failed on the pending row alone and ``rebuilt`` on
       build-11's views.
   * - build-13
     - 58af752
     - ``make signoff THREADS=8`` in a clean checkout with an empty build folder and HOME unset,
       then ``signoff run --release``. The release.

build-11
--------

One ``env -u HOME make signoff THREADS=8`` in a clean checkout of 7913186 with an empty build
folder, started at 04:46; sign-off's verdict came 91 min later, and the own checks followed. Synthesis
gave 53,129 cells (sign-off counts 53,120 in the netlist), the starting utilization with scan
flops is 54.64%, and the 16 chains hold 5,705 scan flops (core 359 and 360, stream 353 and 354,
AHB 329). Stage by stage, F1 at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - TNS
     - Note
   * - placement
     - -9.3 ps
     - -10.7 ps
     - ideal clocks; the dac_sync input
   * - tree and repair
     - +2.2 ps
     - 0
     - hold +9.8 ps; 1,872 hold cells in S
   * - global route
     - -0.5 ps
     - -0.5 ps
     - no overflow
   * - detailed route
     -
     -
     - violations by pass 1,771, 1,195, 48, 5, 5, 0
   * - final
     - +0.0 ps
     - 0
     - extracted
   * - swap ECO
     - +11.7 ps
     - 0
     - 4 cells to another flavour, hold +5.6 ps

Sign-off (its own run in build-11, then ``signoff run signoff/awg.toml --record -j 7`` on the same
layout with build-11's views committed):

- 29 checks pass, ``electrical`` fails: ``slew/F1/SS: 10 pins over; worst _61334_/B 0.4209 ns (at
  most 0.32)``, the same in F2 and S at SS. The net is ``_12998_``, driven by ``_55266_``
  (INVx1_ASAP7_75t_L) with 9 loads near the north edge. It stands in signoff/pending.
- build-11's own run also failed ``rebuilt`` (the views in its checkout were 1.2's) and
  ``record`` (``wire_length_um: 2.9474e+05, recorded as 2.866e+05``, 1.0's row). Faults passed 8
  of 8 there, with ``dac_data_no_reset`` and ``stream_reset_at_once`` among them.
- Mutants 29 of 30 and 20 of 20, coverage 99.5% of lines and 99.1% of branches.
- Own checks in build-11: 9 of 9 pass. Clock tree: insertion 268.6 ps (F1) and 266.8 ps (F2),
  skew 46.3 ps; SLVT 8.17%; starting utilization 54.6%; wire widths pass over 36,782 shapes; the
  mux bench's shortest phases 444.4 ps. The views read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, build-11
     - 1.2, build-10
   * - setup at SS, F1 / F2 / S
     - +11.7 / +73.5 / +574.9 ps
     - +7.6 / +75.4 / +578.2 ps
   * - hold at FF, F1 / F2 / S
     - +5.6 / +4.2 / +1.4 ps
     - +3.8 / +3.8 / +9.4 ps
   * - hold at SS, S
     - +14.8 ps
     - +14.4 ps
   * - converter output, F1: setup at SS / hold at FF
     - +30.7 / +5.6 ps
     - +32.3 / +6.3 ps
   * - power, workload in F1 at SS
     - 86.4 mW
     - 86.2 mW
   * - IR drop at SS, VSS
     - 1.94%, 12.2 mV
     - 1.94%, 12.2 mV
   * - placed cells
     - 59,431
     - 58,685
   * - wire length
     - 294,740 um
     - 286,600 um (1.0)

``.ci/run`` in a fresh clone of 271bb5e with HOME unset, on an otherwise idle machine: 9 of 9
steps passed in 626 s, the split bench among them.

Slew at SS
----------

The net ``_12998_`` runs from ``_55266_`` (INVx1) to nine AND and AO gates over 80 by 68 um, with
25.9 fF of wire. Repair at global route kept 5% of the limit, but timing repair after it took
eight buffers off nets of this kind, and the global route report of build-11 already lists the
net::

   [INFO RSZ-0059] Removed 8 buffers.
   _61334_/B                             320.00  498.98 -178.98 (VIOLATED)
   _55266_/Y                             320.00  489.76 -169.76 (VIOLATED)

No later stage mends slew, so the extracted layout kept 420.9 ps. The fix is on the routed
database, in the ECO round (``flow/eco_cells.tcl``): a first session, DRIVE, now runs whatever
``ECO_CELL_MODES`` lists. It tightens the slew limit by ``ECO_SLEW_MARGIN_PCT`` (5%, the margin
of global route) and gives the driver of each signal net with a pin over it the next larger cell
of its own function and flavour, in rounds. Ports, clock nets and drivers with no larger cell are
listed and left to sign-off. Only resized cells are legalized, and the nets on them and beside
them are routed again::

   eco_cells: DRIVE round 1: _55266_ on _12998_, INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, worst pin 420.9 ps
   eco_cells: DRIVE left scan_out[14] (port)
   eco_cells: DRIVE _55266_ now drives _12998_ at 263.3 ps worst
   eco_cells: DRIVE added 0 cells (0 delay cells on leftover endpoints), resized 1, 15 nets to route (13 beside them)

The four ``scan_out`` ports it lists read up to 446.6 ps against the session's 304 ps, with the
port load of the SDC. No Liberty or SDC limit applies at a port, and sign-off's ``electrical``
does not judge them.

The round's route session had never ended clean on this block (runs/eco-4.rst): a router that
reads the routed database back holds the tapered pins of the tree's root nets to their
non-default rule, which gave about 165 markers that no rip-up clears. The session now takes
those rules off every routed net for the route and puts the rules and the nets' wires back after
it, as 1.1's ECO route did (runs/router-1.rst)::

   eco_cells: rules of 69 routed nets set aside for the route
   eco_cells: route try 1 left 0 violations after 11 min, by pass: 47 1 0
   eco_cells: 15 nets routed, 0 routed nets rerouted by the router:
   eco_cells: wires of 69 rule nets put back as read, 0 rerouted at the default spacing:

The threshold-swap session after it swapped the same four cells as in build-11, and setup and
hold did not move.

build-12
--------

One ``env -u HOME make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clean checkout of 7c0fbcf with an
empty build folder, started at 06:57, wrote the GDS 82 min later and ended after 103 min, beside
slew-1's route and the drc draws below. Every stage up to the final
layout wrote the same DEF, netlist and synthesis as build-11 (the databases differ in bytes but
not in their DEF). The ECO round wrote the same DEF and GDS body as slew-1. Sign-off passed 29
checks. ``electrical`` failed only because signoff/pending still listed the slew, with nothing
left to list, and ``rebuilt`` because the committed Liberty views were build-11's: the reset arcs
of ``core_rst_n`` and ``hresetn`` moved by up to 1.5 ps. Own checks 9 of 9, faults 8 of 8,
mutants 29 of 30 and 20 of 20, the views read back. The worst setup and hold slacks of F1 and
F2, the power and the wire length are unchanged in build-12. Three figures of the table moved by
0.1 to 0.2 ps, as build-13 gives them below.

The machine that held build-12 was replaced before its ``--record`` and ``--release`` runs
ended, and its build folder went with it. build-13 repeats the build with build-12's views
committed and the slew row removed.

build-13
--------

One ``env -u HOME make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clean checkout of 58af752 with an
empty build folder, started at 08:59 on a replacement machine. It ran beside CI for its first 19
minutes and beside two drc lanes after the GDS, and this machine is slower: detailed route took
22 minutes for its first pass and the ECO round's route 26 minutes, against 11 for slew-1's. The
GDS came after 168 minutes, sign-off's verdict after 208 and the end after 221. Every stage gave
the same counts as build-12 (placement TNS -10.65 ps, 1,872 hold cells in S, route violations by
pass 1,771, 1,195, 48, 5, 5, 0, the DRIVE round on ``_55266_`` and the same 15 nets, route try 1
with 0 violations by pass 47, 1, 0). The GDS body has the SHA-256 sum that build-12's had
(724ebf8c...). Its figures::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   PASS  electrical   19 of 19 items passed
   slew/F1/SS: 0 pins over; worst _90953_/A 0.2914 ns (at most 0.32)
   capacitance/F1/SS: 0 pins over; worst _61040_/Y 17.78 fF (at most 23.04)
   PASS  faults       8 of 8 items passed
   PASS  record       20 of 20 items passed
   own-checks: 9 passed, 0 failed

Against build-11's table above, only three figures moved: hold in S at FF is +1.3 ps (+1.4 in
build-11), setup in S at SS +574.7 ps (+574.9) and the F1 converter output setup +30.6 ps
(+30.7). The width check judged 36,772 shapes. The record check held every figure to the rows
that record-1.3 wrote on build-11, so no new ``--record`` run was needed. The views read back.

``signoff run signoff/awg.toml --release -j 7 --out build/signoff/release`` followed on the same
layout, beside the drc draws below, and took 40 minutes::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       9 of 9 items passed
   scan_enable_stuck the command exited with 2 and printed 'gave the pattern back wrongly'

Its faults check planted the release-only scan fault beside the eight of every run. Mutants were
29 of 30 and 20 of 20, the survivor the same as in build-11 (number 22, rtl/awg_carry_save.sv
line 58).

Seeded drc draws
~~~~~~~~~~~~~~~~

Sign-off's drc draws 52 of the die's 260 windows (a 20 by 13 grid). As on 1.2 we drew more of
the release layout with ``signoff run signoff/awg.toml -D stage=7_eco --only drc --seed N -j 4``,
each in its own ``--out`` (build/signoff/drc13-sN), two at a time beside the release run, 15 to
25 minutes each. Seeds 1, 2, 6, 8, 11, 12, 19, 27, 28, 30, 35, 39, 45 and 53 ran, the first 14 of
1.2's list. The lanes were stopped at 14:06 to land, so seeds 95, 119, 133, 135, 167, 180, 182
and 183 were not drawn on 1.3. scripts/drc_windows.py wrote runs/release-1.3-drc-windows.txt:

- every draw passed, with drc_violations 0 (the markers in violations.txt, 18,500 to 19,400 a
  draw, lie in the stock rules that the command does not judge);
- with the release run's default draw they hold **185 of the 260 windows**;
- the 75 windows that no draw held lie over the playback SRAMs (columns 0 to 9, rows 0 to 4 and
  8 to 12) and in the die's right-hand corners (columns 15 to 19, rows 0 to 2, 11 and 12).

The runs on build-13 included neither ``make handoff-check`` nor DRC over the 75 windows above.
build-16 below does the first and draws more of the second.

build-16
--------

The machine was replaced again and its build folders went with it. One ``env -u HOME make signoff
THREADS=8 SIGNOFF_JOBS=7`` in a clean checkout of d09dffc (58af752 and one sentence of
doc/interface.rst) with an empty build folder, on a faster machine, started at 17:05. The GDS
came after 82 minutes, the verdict after 105 and the end after 110. The GDS body has build-13's
SHA-256 sum (724ebf8c...), and every figure of the table above is build-13's::

   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 9 passed, 0 failed
   wire widths: pass, 36772 shapes on M4 to M7

``signoff run signoff/awg.toml --release -j 7 --out build/signoff/release16`` on that layout, in
the checkout moved to 763e043 (the split bench's new case and these notes), took 24 minutes::

   PASS  faults       9 of 9 items passed, 346 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS awg: 31 passed; not applicable: frozen, antenna, levels

Hand-off check
~~~~~~~~~~~~~~

``make handoff-check -j 2`` ran beside sign-off after the views and took 18 minutes. Each of the
nine files matched the source constraints at every port::

   largest difference 0.0000 ps, tolerance 0.001 ps
   handoff-check: build/views/handoff/f1_ss.sdc matches the source constraints at every port, F1 at SS

The reference pins that the generator wrote (``handoff:`` lines of each log) were compared with
the ``-reference_pin`` arguments of sign-off's effective.sdc of the same mode and corner. All
nine sets are equal, three pins in F1 and F2 and one in S.

Split bench, row 51
~~~~~~~~~~~~~~~~~~~

``make split-bench`` gained core_rst_n_response, which sweeps core_rst_n across a TABLE read in
0.37 ns steps from the raise of the request until the read has ended. It passes on the RTL::

   core_rst_n_response: OKAY 22 times (11 with the acknowledge in the synchronizer at the assertion), ERROR 22 times

In a scratch copy whose core clears ``response_ok`` and ``response_data`` at the first core edge
of the reset, as the plan had it before the design review, it failed at 21 of the 22 points that
should answer OKAY::

   FAIL core_rst_n_response: 8.14 ns after the raise: the acknowledge had reached the register file, but the read answered OKAY with 00000000, the entry holds 5a3c0f96

At the 22nd point (15.91 ns) the assertion comes 0.09 ns before the hclk edge that completes the
read, and that copy's response was still whole at the edge.

More drc draws
~~~~~~~~~~~~~~

On build-16's layout we drew the eight seeds of 1.2's list not drawn on build-13 (95, 119,
133, 135, 167, 180, 182 and 183) with ``signoff run signoff/awg.toml --only drc --seed N -j 4``,
each in its own ``--out`` (build/signoff/drc16-sN). To reach the windows that 1.2's list misses,
we started draws of seeds 205 to 246 and stopped each once its clips were written, named their
windows with scripts/drc_windows.py's window function and deleted the clips. Seeds were then
picked greedily for the windows still unheld: 206, 207, 212, 213, 215, 216, 217, 219, 227, 229,
230, 231, 236, 239, 240, 242, 244 and 245, which add one to three windows each. The 26 draws ran
in two to four lanes, 8 to 10 minutes each. scripts/drc_windows.py wrote
runs/release-1.3-drc-windows-b16.txt over them, sign-off's default draw and the release run's:

- every draw passed, with drc_violations 0 (18,168 to 19,669 stock markers a draw);
- on build-16 they hold 210 of the 260 windows;
- with build-13's 14 draws (runs/release-1.3-drc-windows.txt), on the same GDS body, **229 of
  the 260 windows** are held by 40 seeded draws and the default.

The 31 windows that no draw held are (0,1) (0,2) (0,11) (1,0) (1,1) (2,3) (2,10) (3,0) (3,1)
(3,2) (3,3) (3,9) (3,10) (3,12) (4,0) (4,3) (4,9) (5,9) (5,10) (5,11) (5,12) (6,1) (6,11) (7,1)
(7,3) (7,10) (8,1) (8,2) (8,10) (8,11) and (18,0). All but (18,0) lie over the playback SRAMs. The
command draws them rarely, so each more seed adds about one window. We stopped there.
