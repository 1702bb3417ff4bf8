# Ratnapura-AWG

Ratnapura-AWG is the phase-modulation waveform engine of one RF channel of a vector signal
generator's baseband ASIC. Modulation samples arrive on a 64-bit AXI4-Stream, are held in a
ping-pong playback memory of eight 256x64 SRAMs, are played out by a segment sequencer, interpolated
by four and applied as frequency or phase offsets to a 48-bit carrier accumulator. Four sine lanes
(16-segment piecewise-parabolic, 14 bits) and an inverse-sinc equalizer give four samples per core
cycle to the converter port: 4.5 GS/s at 1.125 GHz (F1) and 3.93216 GS/s at 983.04 MHz (F2).
Registers are on AHB-Lite. The block is flat, in ASAP7, with full scan (16 chains) and a third mode
for scan shift (S).

![Routed layout of release 1.2 (build-8)](runs/release-1.2.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded in
[runs/](runs/).

## Releases

| Release | What it is | Built by | Signed off by |
|---|---|---|---|
| 1.0 (`v1.0`) | the block as specified, COUNTERS cleared only by core_rst_n | `make eco` from the tree (rtl/, flow/, constraints/), to build/flow/7_eco | signoff/awg.toml |
| 1.1 (`v1.1`) | 1.0 with COUNTERS cleared by each read (doc/interface.rst, COUNTERS), as a functional ECO on 1.0's routed layout | `make eco-layout`: eco/*.patch applied to a copy of the tree in build/eco/src, and the ECO's stages on copies of 7_eco, to build/eco/9_eco | signoff/awg-1.1.toml, with a [frozen] table against 1.0's database |
| 1.2 | 1.1 with the core_clk trunk at a width that the kit allows, as a metal-only change on 1.1's routed layout; same cells, logic and function as 1.1, and a stronger testbench | `make trunk-layout`: the trunk routed again under a new rule on copies of 9_eco, to build/trunk/11_trunk; `make trunk-source` adds the test-only patch eco/trunk/bench-tests.patch to a copy of the 1.1 sources | signoff/awg-1.2.toml, with a [frozen] table against 1.1's database |

The 1.0 RTL and scripts stay as they were released, and so do 1.1's patch and scripts, so the
same tree rebuilds the 1.0 database (build-7 rebuilt it byte for byte, and its GDS differs in the
record dates only), makes 1.1 from it and 1.2 from 1.1. `make signoff` does all three and signs
off each.

The 1.0 and 1.1 GDS break a kit rule: their core_clk trunk is 64 nm wide on M6 and M7, an even
multiple of the 32 nm minimum (`M6.W.3`, `M7.W.3`) and outside the technology's width table.
Sign-off's drc draws a fifth of the die and missed it. Release 1.2 clears it. flow/cts.tcl keeps
the 1.0 rule, so a derivative that builds the clock tree again must take 1.2's
(doc/plan.rst, Trunk rule).

## Status

Release 1.0 is **signed off** (build-5, runs/release-1.0.rst): one `make signoff` from a clean
checkout of 6dc6b17 gave SIGNOFF PASS with the own checks passing, and `signoff run --release`
passed. Release 1.1 is **signed off** and tagged `v1.1` (build-6 and build-7,
runs/release-1.1.rst): SIGNOFF PASS with frozen, equiv and rtl judged, the own checks 8 of 8, and
`signoff run --release` passed. Both GDS carry the trunk's width break described above, which
sign-off's drc draw did not hold.

Release 1.2 is **signed off** and tagged `v1.2` (runs/release-1.2.rst). Its first sign-off run on
build-8 (`--record`) wrote its rows in runs/signoff.csv. One `make signoff` from a clean checkout
of f395b79 with an empty build folder (build-10, 110 min) built 1.0 from RTL, 1.1 from 1.0 and 1.2
from 1.1, and gave SIGNOFF PASS for 1.0 (31 checks), 1.1 (32) and **1.2 (32: lock, frozen, equiv,
rtl, drc, goals, faults 7 of 7 and the record among them)**, with the own checks 8 of 8 and the
views read back for each release and the width check passing on 1.2. Its 1.2 layout is build-8's
byte for byte. `signoff run --release` on that layout then gave SIGNOFF PASS (32 checks, faults 8
of 8). The change added, removed, resized and moved no cell and rerouted one net, core_clk.
(build-9, on build-7's stages, had passed 1.0 and 1.1 and failed only the width fault's planting
in 1.2, fixed at d61901b.)

All timing rests on the typical-only SRAM views, and power and IR drop on the SRAM power in the
limits, so they are estimates.

| Target (specification) | Limit | 1.2: build-8 and build-10, cfc30f0 and f395b79 | 1.1: build-6 and build-7, 6c286e1 | 1.0: build-5, 6dc6b17 |
|---|---|---|---|---|
| Latency, SRAM read to converter port | at most 24 cycles, equal in F1 and F2 | 18 in F1 and in F2 | 18 in F1 and in F2 | 18 in F1 and in F2 |
| Sustained rate | 4 samples a cycle | 4.0 | 4.0 | 4.0 |
| core_clk phases at a mux switch | at least 444 ps | 444.4 ps (own checks) | 444.4 ps over 1,000 switches each way (own checks) | 444.4 ps (own checks) |
| Mutants, line and branch coverage | 85% / 70% caught; 90% | 29 of 30 / 20 of 20; 99.5% and 99.1% (twelve runs with the 1.2 tests) | 29 of 30 / 20 of 20; 98.9% and 98.5% (twelve runs) | 29 of 30 / 20 of 20; 98.9% and 98.5% (eleven runs) |
| Cells after synthesis | about 50,000 | 52,746 (1.1's netlist; no cell changed) | 52,746 (the ECO copies only the changed cones: 123 cells added, 102 removed) | 52,189 with `EQ_TAPS` = 3 |
| Starting utilization, outline | 54%, 3:2 | unchanged (frozen) | unchanged (frozen) | 54.3%, core 189.97 x 126.63 um (ratio 1.5002), die 192.13 x 128.79 um (24,745 um2) |
| Setup at SS, F1 / F2 / S, worst path | no negative slack | +7.6 / +75.4 / +578.2 ps | +7.6 / +76.0 / +578.2 ps | +7.6 / +77.2 / +578.2 ps |
| Setup at SS, F2, worst internal path | no negative slack | +132.1 ps | +132.1 ps | +132.1 ps |
| Hold at FF, F1 / F2 / S | no negative slack | +3.8 / +3.8 / +9.4 ps | +3.8 / +3.8 / +8.7 ps | +4.3 / +4.2 / +9.2 ps |
| Hold at SS, S | no negative slack | +14.4 ps | +14.4 ps | +16.5 ps |
| Converter port, F1: output setup at SS / hold at FF | no negative slack | +32.3 / +6.3 ps | +32.9 / +5.9 ps | +34.1 / +5.7 ps |
| core_clk insertion delay, F1 / F2 at SS | at most 350 ps | 267.8 / 265.8 ps (own clock check) | 267.2 / 265.2 ps (own clock check) | 266.0 / 264.0 ps (own clock check) |
| core_clk skew, every sink, F1 and F2 | at most 80 ps | 46.6 ps (own clock check) | 46.6 ps (own clock check) | 46.6 ps (own clock check) |
| SLVT share | at most 28% of cells | 7.11% (own checks) | 7.11% (own checks) | 7.11% (own checks) |
| Slew and capacitance, every mode and corner | Liberty limits | worst 306.6 ps of 320, 17.1 fF of 23.0 | electrical check passes | worst 306.6 ps of 320, 17.1 fF of 23.0 |
| Router violations | none | 0 (the trunk's route, first pass) | 0 (the ECO's route) | 0 |
| Wire widths on M4 to M7, whole die | in the width table, no even multiple of the minimum | pass (`make trunk-widths`) | 6 core_clk shapes, 77.2 um at 64 nm | the same as 1.1 |
| DRC, LVS, antennas | clean | DRC passes on the default draw and on 22 seeded draws (1 and 27 hold every window of the trunk's old and new wires), 208 of the 260 windows in all; LVS passes; no antenna rules | DRC passes on the default draw; seeds 1, 3, 17 and 21 fail `M6.W.3` at the trunk (runs/release-1.2.rst); LVS passes | the same as 1.1 |
| IR drop at SS, 4 mW an SRAM | at most 3% a rail | 1.94% (VSS), 12.2 mV | 1.94% (VSS), 12.2 mV | 1.94% (VSS), 12.2 mV; 0.95% (VDD) |
| Power, workload in F1 at SS | | 86.2 mW | 86.2 mW | 86.2 mW |

The F2 setup row gives the worst path of all, from `dac_valid_reg` to the converter port; the
worst path inside the block follows it. The own checks passed 8 of 8 on build-6's and on
build-8's layouts.

Closed:

- RTL of every unit at full size, the reference model, and the self-checking testbench (11 runs
  in 1.0, twelve in 1.1 with the counters run), which passes on the RTL and on both netlists. The
  final netlist proves equal to the synthesized one, and to the RTL for all but three of 18,914
  compare points, which matched over 20,000 random cycles.
- The clock mux bench: 1,000 switches each way, every phase of core_clk at least 444 ps, and the
  2 ns separation of the two resets (doc/integration.rst, Reset order).
- Constraints for F1, F2 and S with every exception's reason (doc/integration.rst, Timing
  exceptions), and the crossings check.
- The flow from synthesis to GDS with scan chains, one clock tree through the mux for F1 and F2,
  LVT flops on the paths that need them (runs/margin-1.rst), hold repair in S on every register
  (runs/scan-hold-1.rst) and a threshold-swap ECO. Each of the flow's stops and each own check has
  been seen to fail on a planted fault, and sign-off's faults check plants four faults special to
  the block (clock mux interlock, lane carry, a cut scan link, a flop that never shifts), and in
  1.1 three more of the change itself.
- A functional ECO that adds cells to the routed layout and routes clean (release 1.1). The
  router's 165 markers on the unchanged 1.0 layout are the clock tree's doubled-spacing rule on
  paths that the route stage tapered at the pins, and break no LEF or kit rule at the places drawn
  (runs/router-1.rst). The ECO's route sets those rules aside and keeps those nets' wires.
- Hand-off views: the LEF and the Liberty models at SS, TT and FF in views/ (1.0), views/1.1/
  and views/1.2/, which sign-off holds equal to the ones `make views`, `make eco-views` and
  `make trunk-views` build, read back by `make views-check` and failed on two damaged views by
  `make views-faults` (runs/views-2.rst). `make handoff` writes the SDC of each mode and corner
  with its reference pins resolved, and holds every port's slack to that of the source
  constraints (`make handoff-check`, doc/integration.rst).
- A metal-only change that reroutes one clock net on the routed layout (release 1.2): 0 router
  violations from the first pass, one net rerouted, every other net's wires and parasitics kept
  outside 500 nm of the trunk, and [frozen] judged on every routing layer (runs/release-1.2.rst).
  The cause of 1.1's parasitic change is known: the patch gave test_mode a pin, and the ECO's
  route made that 236 um net anew across the die.
- A width check of the project's own (scripts/check_wire_widths.py, `make trunk-widths`). Sign-off's
  routing check passed the 64 nm trunk, which the technology's width table does not hold, and
  its drc draws a fifth of the die, so nothing in sign-off judged those widths over the whole die.
  The script holds every wire and patch shape on M4 to M7 to the width table and to the W.3 rule
  (no even multiple of the layer's minimum). It fails on 1.1's DEF and passes on 1.2's, and
  sign-off's faults check plants 1.1's DEF to see it fail.
- Seed 4's mutant survivors in 1.0 code: the 1.2 tests kill four of the five, and both control
  survivors (29 of 30 on the 1.2 sources).

Open:

- 1.1's route gave away margin at the ports against 1.0: hold at FF 0.4 to 0.5 ps, hold in S at
  SS 2.1 ps, F2 converter setup 1.2 ps. It comes from the rerouted test_mode net's coupling to its
  neighbours (runs/release-1.2.rst). 1.1 stays as released, and 1.2 keeps 1.1's wires.
- The width check judges wire and patch shapes; via metal on M4 to M7 is not judged.
- DRC has not been run over the whole die. Sign-off's drc draws 52 of 260 windows; 23 draws on
  1.2 held 208 of them, all passing. The 52 left lie over the SRAMs and in the die's right-hand
  corners (runs/release-1.2.rst, Further draws on 1.2).
- F1 setup at SS keeps +7.6 ps. The rest of its margin is lost to skew between leaf clusters
  inside one unit (about 50 ps against the interpolator's sums and the lanes), which neither the
  tree nor useful skew takes out yet (runs/margin-1.rst).
- The Liberty models carry no derate and one delay an arc, so chip hold at the block's ports must
  be timed flat. Sign-off's hold at FF is +3.8 ps at the stream inputs in 1.1 and 1.2 (+4.3 ps in
  1.0), which the models read better (runs/views-2.rst).
- The hand-off SDCs are Tcl for OpenSTA (`get_property`); no other timer has read them.
- Mutants: 29 of 30 caught in the default draw. The survivor inverts one input bit of an adder
  row in lane 2's parabola (rtl/awg_carry_save.sv, line 58). A draw with seed 4 on the 1.2 sources
  caught 29 of 30 (25 of 30 on the 1.1 sources). Its survivor inverts bit 1 of C1 in lane 3's
  linear row for x bit 0, which moves the sum by 32 where one output step is 2^18, and changes
  no sample for any phase. Neither was proved equivalent by the command. Both are listed with the
  testbench's other weaknesses at the top of tb/awg_tb.sv (the 1.2 copy).
- One 1.2 test drives `hwdata` until 0.1 ns past the falling hclk edge, 0.1 ns past the port's
  2 ns input delay, to tell a rising-edge capture from a falling-edge one in a zero-delay
  simulation.

## Building

Tools: the `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Python 3 with NumPy runs the model.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci`; 9 min 33 s on an otherwise idle machine (12 steps, in a fresh clone of f395b79 with HOME unset, on build-10's machine) |
| `make ci` | model and tables, the mux bench, `signoff run --only lock,design,bench,mutants,coverage` for 1.0, `--only design,bench` for the 1.1 sources and `--only design,bench,mutants,coverage` for the 1.2 sources, the flow through global placement, `signoff run --early` and the floorplan check |
| `make bench`, `make mux-bench`, `make unit` | the testbench, the clock mux bench, the unit benches |
| `make place` | synthesis to detailed placement, a saved database per stage in build/flow |
| `make early`, `make check-floorplan` | constraints and taps on the placed database, and the floorplan and scan targets |
| `make flow-faults` | the flow's stops on an illegal macro place, an unconnected supply, a constraint that matches nothing and an unconstrained endpoint, each planted once |
| `make cts grt route final eco` | the clock tree, global and detailed route, fill and GDS, and the ECO (a cell round, off unless `ECO_CELL_MODES` names modes, then threshold swaps) |
| `make signoff` | every stage from a clean checkout to 1.0's GDS, the 1.1 ECO's and the 1.2 change's, then for each release the hand-off views, `signoff run` (signoff/awg.toml, signoff/awg-1.1.toml, signoff/awg-1.2.toml), the own checks and the views' read-back; each release's sign-off runs beside the next change's layout stages. 110 min at eight threads for all three releases in build-10; on the slower machine of build-5, 1.0 alone took 3 h 50 min |
| `make eco-source`, `make eco-bench` | the 1.1 sources (eco/*.patch on a copy of the tree in build/eco/src, and build/eco/design.json), and their testbench through the sign-off command |
| `make eco-layout`, `make eco-start-check` | the 1.1 ECO on 1.0's layout: start copies checked against the 1.0 MANIFEST, patched synthesis, cone copy, route, fill, extraction, swaps, GDS and picture in build/eco |
| `make eco-views`, `make signoff-1.1` | the 1.1 views in build/eco/views, and sign-off, own checks and read-back of the 1.1 layout as it stands |
| `make trunk-source`, `make trunk-bench` | the 1.2 sources (eco/trunk/bench-tests.patch on a copy of the 1.1 sources in build/trunk/src, and build/trunk/design.json), and their testbench through the sign-off command |
| `make trunk-layout`, `make trunk-start-check` | the 1.2 change on 1.1's layout: start copies checked against the 1.1 manifest (eco/trunk/release-1.1.MANIFEST), the trunk rule, the route, the final database, SPEF, GDS and picture in build/trunk |
| `make trunk-views`, `make signoff-1.2`, `make trunk-handoff-check` | the 1.2 views in build/trunk/views; sign-off, own checks, width check and read-back of the 1.2 layout as it stands; the resolved SDCs' port slacks |
| `make trunk-widths`, `make trunk-tracks`, `make trunk-control` | wire widths on M4 to M7 over the whole 1.2 DEF against the width table and the W.3 rules; the used tracks beside the trunk before and after; one checking router pass with every tree rule kept |
| `make own-checks`, `make own-checks-faults` | the project's own sign-off scripts on the ECO's layout, and each of them on one bad input, which it must fail |

Hand-off, from the signed-off layout:

| Command | What it does |
|---|---|
| `make views` | build/views: the LEF abstract, Liberty models at SS, TT and FF (F1 and F2 arcs), and the layout's database, GDS, DEF, netlist, SPEF and the SDC of F1, F2 and S |
| `make views-check`, `make views-faults` | the LEF and each Liberty read back in a small top with the port budgets of F1 and F2, and the same read-back on a LEF and a Liberty that each lack one pin, which it must fail |
| `make handoff`, `make handoff-check`, `make handoff-faults` | build/handoff: the routed database, GDS, views, netlist, SPEF, DEF and the SDC of each mode and corner with its reference pins written in, with a MANIFEST of SHA-256 sums; the written SDCs' port slacks against the source constraints', and the same check on one changed reference pin, which it must fail. For 1.1 add `VIEWS=build/eco/views VIEW_STAGE=build/eco/9_eco HANDOFF=build/eco/handoff`, for 1.2 `VIEWS=build/trunk/views VIEW_STAGE=build/trunk/11_trunk HANDOFF=build/trunk/handoff` |

build/ should be a link to a folder outside the checkout (it holds databases of several hundred
megabytes).
