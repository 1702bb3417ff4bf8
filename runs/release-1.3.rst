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
       Figures below.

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

Not run on 1.3: ``signoff run --release`` (an item is open), seeded drc draws and ``make
handoff-check``.
