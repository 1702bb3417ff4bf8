# Ratnapura-AWG

Ratnapura-AWG is the phase-modulation waveform engine of one RF channel of a vector signal
generator's baseband ASIC. Modulation samples arrive on a 64-bit AXI4-Stream, are held in a
ping-pong playback memory of eight 256x64 SRAMs, are played out by a segment sequencer, interpolated
by four and applied as frequency or phase offsets to a 48-bit carrier accumulator. Four sine lanes
(16-segment piecewise-parabolic, 14 bits) and an inverse-sinc equalizer give four samples per core
cycle to the converter port: 4.5 GS/s at 1.125 GHz (F1) and 3.93216 GS/s at 983.04 MHz (F2).
Registers are on AHB-Lite. The block is flat, in ASAP7, with full scan (16 chains) and a third mode
for scan shift (S).

![Routed layout of the release build, build-5](runs/build-5.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded in
[runs/](runs/).

## Status

The block is **signed off**. build-5 (runs/release-1.0.rst) built it from a clean checkout of
6dc6b17 to GDS with one `make signoff THREADS=8`, and the sign-off command gave SIGNOFF PASS
(31 checks pass; frozen, antenna and levels have nothing to judge) with the project's own checks
passing, 8 of 8, and the hand-off views read back. `signoff run --release` on the same layout is
recorded in runs/release-1.0.rst, and runs/signoff.csv holds this build's figures. signoff/pending
is empty. Release 1.0 is tagged `v1.0`; the commits after 6dc6b17 up to the tag change records
and documents only.

The RTL is frozen (runs/rtl-freeze.rst), with one change after freeze from a reading of the frozen
design (doc/design_review.rst, row 22). All timing rests on the typical-only SRAM views, and power
and IR drop on the SRAM power in the limits, so they are estimates.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, SRAM read to converter port | at most 24 cycles, equal in F1 and F2 | 18 in F1 and in F2 | build-5, 6dc6b17 |
| Sustained rate | 4 samples a cycle | 4.0 | build-5, 6dc6b17 |
| core_clk phases at a mux switch | at least 444 ps | 444.4 ps over 1,000 switches each way | own checks, build-5, 6dc6b17 |
| Mutants, line and branch coverage | 85% / 70% caught; 90% | 29 of 30 / 20 of 20; 98.9% and 98.5% | build-5, 6dc6b17 |
| Cells after synthesis | about 50,000 | 52,189 with `EQ_TAPS` = 3 | build-5, 6dc6b17 |
| Starting utilization, outline | 54%, 3:2 | 54.3%, core 189.97 x 126.63 um (ratio 1.5002), die 192.13 x 128.79 um (24,745 um2) | build-5, 6dc6b17 |
| Setup, F1 / F2 / S at SS | no negative slack | +7.6 / +132.1 / +578.2 ps | build-5, 6dc6b17 |
| Hold, F1 / F2 at FF | no negative slack | +4.3 / +4.2 ps | build-5, 6dc6b17 |
| Hold, S at SS / TT / FF | no negative slack | +16.5 / +11.2 / +9.2 ps | build-5, 6dc6b17 |
| Converter port, F1: output setup at SS / hold at FF | no negative slack | +34.1 / +5.7 ps | build-5, 6dc6b17 |
| core_clk insertion delay, F1 / F2 at SS | at most 350 ps | 266.0 / 264.0 ps | own clock check, build-5, 6dc6b17 |
| core_clk skew, every sink, F1 and F2 | at most 80 ps | 46.6 ps | own clock check, build-5, 6dc6b17 |
| Slew and capacitance, every mode and corner | Liberty limits | worst 306.6 ps of 320, 17.1 fF of 23.0 | build-5, 6dc6b17 |
| Global route overflow, router violations | none | 0, 0 | build-5, 6dc6b17 |
| DRC, LVS, antennas | clean | DRC passes on the 52 of 260 windows that the command drew; LVS passes; the kit has no antenna rules | build-5, 6dc6b17 |
| SLVT share | at most 28% of cells | 7.11% | own checks, build-5, 6dc6b17 |
| IR drop at SS, 4 mW an SRAM | at most 3% a rail | 1.94% (VSS), 12.2 mV; 0.95% (VDD) | build-5, 6dc6b17 |
| Power, workload in F1 at SS | | 86.2 mW | build-5, 6dc6b17 |

Closed:

- RTL of every unit at full size, the reference model, and the self-checking testbench (11 runs),
  which passes on the RTL and on both netlists. The final netlist proves equal to the synthesized
  one, and to the RTL for all but three of 18,914 compare points, which matched over 20,000
  random cycles.
- The clock mux bench: 1,000 switches each way, every phase of core_clk at least 444 ps, and the
  2 ns separation of the two resets (doc/integration.rst, Reset order).
- Constraints for F1, F2 and S with every exception's reason (doc/integration.rst, Timing
  exceptions), and the crossings check.
- The flow from synthesis to GDS with scan chains, one clock tree through the mux for F1 and F2,
  LVT flops on the paths that need them (runs/margin-1.rst), hold repair in S on every register
  (runs/scan-hold-1.rst) and a threshold-swap ECO. Each of the flow's stops and each own check has
  been seen to fail on a planted fault, and sign-off's faults check plants four faults special to
  the block (clock mux interlock, lane carry, a cut scan link, a flop that never shifts).
- Hand-off views: the LEF and the Liberty models at SS, TT and FF in views/, which sign-off holds
  equal to the ones `make views` builds, read back by `make views-check` and failed on two
  damaged views by `make views-faults` (runs/views-2.rst), and `make handoff`.

Open:

- An ECO that adds cells does not route clean yet (runs/eco-1.rst to eco-4.rst). On the release
  layout, 4 hold buffers in F1 and F2 left 178 router violations after two passes. A control pass
  of the router over the same layout with nothing changed gave 165 of them (M1 and M2 spacing
  between the supply rails and the roots of the gated clock trees), so only 8 are the round's
  own. The stage is scripted and off by default, so a hold miss found after routing cannot be
  repaired there, and the ECO swaps thresholds only. No target depends on it.
- F1 setup at SS keeps +7.6 ps. The rest of its margin is lost to skew between leaf clusters
  inside one unit (about 50 ps against the interpolator's sums and the lanes), which neither the
  tree nor useful skew takes out yet (runs/margin-1.rst).
- The Liberty models carry no derate and one delay an arc, so chip hold at the block's ports must
  be timed flat. Sign-off's hold at FF is +4.2 ps at the converter outputs and +4.3 ps at the
  stream inputs, which the models read 5 to 8 ps better (runs/views-2.rst).
- The constraints of every mode call `at_mean_arrival` from the sign-off command's SDC helpers,
  so a chip session that reads the hand-off SDC needs that file or a reference pin of its own
  (doc/integration.rst).
- CI took 23 min 21 s beside an eight-thread build (design review row 25). It has not been timed
  on an idle machine.
- Mutants: 29 of 30 caught. The survivor inverts one input bit of an adder row in lane 2's
  parabola (rtl/awg_carry_save.sv, line 58). It changes no sample for any of the 65,536 phases,
  but the command could not prove it equivalent. It is listed with the other weaknesses of the
  testbench in the comment block at the top of tb/awg_tb.sv.

## Building

Tools: the `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Python 3 with NumPy runs the model.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` |
| `make ci` | model and tables, the mux bench, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make bench`, `make mux-bench`, `make unit` | the testbench, the clock mux bench, the unit benches |
| `make place` | synthesis to detailed placement, a saved database per stage in build/flow |
| `make early`, `make check-floorplan` | constraints and taps on the placed database, and the floorplan and scan targets |
| `make flow-faults` | the flow's stops on an illegal macro place, an unconnected supply, a constraint that matches nothing and an unconstrained endpoint, each planted once |
| `make cts grt route final eco` | the clock tree, global and detailed route, fill and GDS, and the ECO (a cell round, off unless `ECO_CELL_MODES` names modes, then threshold swaps) |
| `make signoff` | every stage from a clean checkout to the ECO's GDS, the hand-off views, then `signoff run signoff/awg.toml`, the own checks and the views' read-back; about three hours at eight threads (build-5: 2 h 16 min to the ECO's layout, 51 min for the rest) |
| `make own-checks`, `make own-checks-faults` | the project's own sign-off scripts on the ECO's layout, and each of them on one bad input, which it must fail |

Hand-off, from the signed-off layout:

| Command | What it does |
|---|---|
| `make views` | build/views: the LEF abstract, Liberty models at SS, TT and FF (F1 and F2 arcs), and the layout's database, GDS, DEF, netlist, SPEF and the SDC of F1, F2 and S |
| `make views-check`, `make views-faults` | the LEF and each Liberty read back in a small top with the port budgets of F1 and F2, and the same read-back on a LEF and a Liberty that each lack one pin, which it must fail |
| `make handoff` | build/handoff: the routed database, GDS, views, netlist, SPEF, DEF and three-mode constraints, with a MANIFEST of SHA-256 sums |

build/ should be a link to a folder outside the checkout (it holds databases of several hundred
megabytes).
