release-1.4: the init moves core_clk to clk_a with clk_b stopped
================================================================

Release 1.4 mends doc/design_review.rst, row 59. The init holds both stopped-clock detectors of
the clock mux cleared, and the clk_a enable chain starts only once both clk_b stages are 0. A
stopped clk_b cannot clear its own chain, so nothing did during the init: in an init that
follows a stop of PLL B by fewer than 16 clk_a cycles, and at a power-up before PLL B runs with
one of the two flops up at 1. core_clk then had no edge in the init, and ``dac_valid`` and
``dac_data`` kept the last group through it, until the detector reported clk_b stopped after
the init.

The change adds eight flops and one OR gate to the mux, which sits in its own fence under the
clock pins and is outside the scan chains and the tree. It could have been a cell-adding ECO,
but a new layout from RTL needs no patch, no frozen-database configuration and no equivalence
of a patched netlist, and ``make signoff`` builds it from the tree as it did 1.3. We therefore
built a new layout with the whole flow. The ECO scripts of 1.1 and 1.2 stay in eco/, outside the
build and CI, and run at v1.2 (f395b79).

The RTL change
--------------

- ``init_age``, a shift register of eight clk_a flops, shifts in 1s during the init and is
  cleared asynchronously while the init is released. Its last stage clears the clk_b enable
  chain asynchronously, beside ``clk_b_stopped``, at the init's eighth clk_a edge (at least
  6.2 ns in).
- The init drops request_b, so a running clk_b empties its chain within three of its falling
  edges (3.1 ns), before that clear. The clear therefore meets only an empty chain or a clk_b
  without edges, and no phase of core_clk is cut (design review, row 9).
- The detectors, the stopped flags and their timing are unchanged, so a power-up without clk_a
  still leaves ``clk_b_stopped`` cleared by the init.
- constraints/common.sdc bounds the new crossing by the clk_b period and voids its hold check,
  and signoff/awg.toml lists it as an ``other`` crossing with its reason, and ``init_age``
  among the flops that the init's reset reaches.

Tests that fail before the mend
-------------------------------

Each was run with the new tests on the RTL before the mend (3938d49) and on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Before the mend
     - Mended
   * - ``make mux-bench``, power-up: clk_b not running, ``enable_b_stage1`` and ``enable_b``
       forced to 1 at time 0, init of 32 ns
     - ``core_clk did not start on clk_a in the power-up init``, ``core_clk rose only after
       the init, which had 35 clk_a edges``
     - core_clk rises at clk_a edge 10 of the init (8.94 ns in)
   * - ``make mux-bench``, four inits 0 to 10 clk_a cycles after clk_b stops low or high in
       F2, 32 to 53 ns long; core_clk must follow clk_a over the last 16 ns
     - ``core_clk did not rise in the init`` and ``enable_b_status is not 0 at the end of the
       init`` in all four, and 147 follow errors (``core_clk 0 does not follow source 1 at 1``)
     - core_clk rises at clk_a edge 10 of every init, seeds 1 to 8; shortest phases 444.4 ps
   * - ``make bench``, f2_stream: playing in F2, clk_b stops, an init of 60 clk_a cycles three
       clk_a cycles later; the group at its end must be zero with ``dac_valid`` low
     - ``init after a clk_b stop: group at its end valid 1 lanes 0a3b 1ab3 1cb3 0f23``
     - pass, and the 11 other runs pass

The runs
--------

All at eight threads, in clean checkouts with empty build folders and HOME unset.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Run
     - Commit
     - What it found
   * - build-17
     - 2d9b4d3
     - ``make signoff`` stopped in the ECO round's route, after 0 router violations in the
       detailed route. The DRIVE session sized up ``_56145_`` (INVx1 to INVx2, 346.0 ps on
       ``_13148_``) and ``place9919`` three times (BUFx10 to BUFx16f) for a pin at 307.7 ps,
       inside the 320 ps limit, which gained 6 ps. The route's try 1 stopped on
       ``[ERROR DRT-1231] Pin u_core_cfg.active_ftw_x3\[32\]_reg/SE does not have access
       point``, on a net that no round had touched. Tries 2 and 3, in the same session, kept
       193 violations in every pass (``550 200 195 193 193 ...``), 125 of them round
       ``place9919``.
   * - exp-1
     - working tree
     - By hand on build-17's database after a DRIVE session held to nets over the limit (only
       ``_56145_`` sized up, 17 nets to route): the route stopped on the same DRT-1231 in try 1,
       and the retry in the same session again kept violations (79, 44, 40, 38, 38, ...). The
       same nets with the stopped pin's net (``net10644``, 30 pins) unrouted, written out and
       routed in a new session, came out clean: 41, 6, 2 and 0 violations by pass.
   * - eco-18
     - c9f640b
     - ``make eco`` restarted on build-17's final database in a scratch checkout, with the route
       handing over to a new session after a router stop. Session 1 stopped on the DRT-1231 and
       wrote its database with ``net10644`` unrouted. Session 2 routed 18 nets with 41, 6, 2
       and 0 violations by pass, no routed net rerouted and the 71 rule nets' wires put back as
       read. The swap session then changed two cells' flavour.
   * - record
     - 763ad05
     - ``signoff run --record -j 6`` on eco-18's layout with its views committed (3680c5c):
       SIGNOFF PASS, 29 passed. It wrote the 1.4 rows of runs/signoff.csv. The record had failed
       only on the new exceptions (``exceptions: 50, recorded as 48``, ``excepted_endpoints:
       1990, recorded as 1882``), and ``rebuilt`` on the Liberty arcs of the new tree.
   * - build-19
     - 3680c5c
     - ``make signoff THREADS=8 SIGNOFF_JOBS=7``, the release build (below).

build-19
--------

One ``env -u HOME make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clean checkout of 3680c5c with an
empty build folder, started at 00:51. The GDS was written at 72 min and sign-off's verdict came at
91 min, the own checks and the views' read-back at 95 min. The checkout was moved to 763ad05,
which adds only the recorded rows of runs/signoff.csv, while the flow ran and before its
sign-off step. Synthesis gave 53,868 cells (sign-off counts 53,859), the starting utilization
with scan flops is 54.94%, and the 16 chains hold 5,705 scan flops with 1.3's lengths and
polarities. The ECO round sized up ``_56145_`` alone. Its first route session stopped on the
DRT-1231 of build-17, and the second routed 18 nets clean (41, 6, 2 and 0 violations by pass).
Two cells changed flavour in the swap session. The GDS body SHA-256 is fbbeea99..., the same as
eco-18's.

- ``signoff run signoff/awg.toml``: **SIGNOFF PASS awg, 31 passed** (lock compared, rebuilt 4 of
  4, faults 8 of 8, record 20 of 20).
- Own checks 9 of 9: scan shift through the 16 chains, four-state reset of the RTL and the
  netlist, SLVT 3.88%, clock tree (insertion 262.8 ps in F1 and 261.6 ps in F2, skew 45.2 ps),
  outline, starting utilization 54.94%, the mux bench (shortest phases 444.4 ps) and wire widths
  (36,376 shapes on M4 to M7). The views read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, build-19
     - 1.3, build-13
   * - setup at SS, F1 / F2 / S
     - +5.8 / +71.2 / +592.1 ps
     - +11.7 / +73.5 / +574.7 ps
   * - hold at FF, F1 / F2 / S
     - +2.4 / +1.2 / +1.5 ps
     - +5.6 / +4.2 / +1.3 ps
   * - hold at SS, S
     - +8.8 ps
     - +14.8 ps
   * - converter output, F1: setup at SS / hold at FF
     - +28.9 / +2.4 ps
     - +30.6 / +5.6 ps
   * - worst slew, capacitance
     - 308.9 ps (FF), 19.4 fF
     - 291.4 ps, 17.8 fF
   * - power, workload in F1 at SS
     - 86.0 mW
     - 86.4 mW
   * - IR drop at SS, VSS
     - 1.94%, 12.2 mV
     - 1.94%, 12.2 mV
   * - cells after synthesis (sign-off's count)
     - 53,868 (53,859)
     - 53,129 (53,120)
   * - placed cells
     - 59,801
     - 59,431
   * - wire length
     - 296,469 um
     - 294,740 um
   * - exceptions, excepted endpoints
     - 50, 1,990
     - 48, 1,882

The synthesis of the changed RTL came out 739 cells larger than 1.3's, most of them in the
datapath (AO21 +213, BUFx2 +86 and NOR2 +85), although the RTL change is eight flops and a gate.
ABC maps the flattened design as a whole, and the new cells change its order of work. The
worst setup path in F1 moved from the core configuration to lane 1's samples into the equalizer,
and hold at FF now has +1.2 ps on ``dac_data[53]`` in F2. Every figure still meets its limit.

Release run and hand-off
------------------------

``signoff run signoff/awg.toml --release -j 6`` in a clean checkout of 763ad05 whose build folder
held eco-18's layout gave SIGNOFF PASS: 30 checks, faults 9 of 9 (the release-only scan fault
among them), record 20 of 20, rebuilt 4 of 4, mutants 29 of 30 and 20 of 20, in 22 min. That
checkout had no lock folder beside it, so ``lock`` was not applicable there. build-19 compares
the lock. The same command on build-19's own layout, in its checkout at 763ad05 with the lock
beside it, gave SIGNOFF PASS with 31 checks (faults 9 of 9, record 20 of 20) in 17 min.
build-19's GDS body SHA-256 (scripts/gds_body_hash.py) is fbbeea99..., the same as
eco-18's, so the first run and the hand-off check below judged build-19's layout too.

``make handoff-check -j 2`` on eco-18's layout matched every port of the nine hand-off SDCs (F1,
F2 and S at SS, TT and FF) to the source constraints, largest difference 0.0000 ps, in 17 min.
The reference pins were not compared with those of sign-off's sessions on 1.4.

Not run on 1.4
--------------

- Seeded drc draws. Only sign-off's default draw (52 of 260 windows) has judged the 1.4 GDS.
- The ``scan_out`` port slews, which no limit covers, were not measured.
