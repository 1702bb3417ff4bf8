# Ratnapura-AWG

Ratnapura-AWG is the phase-modulation waveform engine of one RF channel of a vector signal
generator's baseband ASIC. Modulation samples arrive on a 64-bit AXI4-Stream, are held in a
ping-pong playback memory of eight 256x64 SRAMs, are played out by a segment sequencer, interpolated
by four and applied as frequency or phase offsets to a 48-bit carrier accumulator. Four sine lanes
(16-segment piecewise-parabolic, 14 bits) and an inverse-sinc equalizer give four samples per core
cycle to the converter port: 4.5 GS/s at 1.125 GHz (F1) and 3.93216 GS/s at 983.04 MHz (F2).
Registers are on AHB-Lite. The block is flat, in ASAP7, with full scan (16 chains) and a third mode
for scan shift (S).

![Routed design after the ECO, build-2](runs/build-2.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded in
[runs/](runs/).

## Status

The design is **not signed off**. `make signoff` has built it from a clean checkout to GDS, with
the ECO, and run the sign-off command and the project's own checks on it, twice: build-1 at
4a986fa (runs/build-1.rst, runs/signoff-build1.rst) and build-2 at 2cd91cd (runs/build-2.rst),
whose flow inputs are those of the current commit. In build-2 the command passes 26 checks and
fails two. Hold in scan mode misses by 2.0 ps at FF on seven endpoints, and the record check
had no runs/signoff.csv in that checkout (build-1's second run wrote it since). The own checks
pass, 8 of 8. The open item is listed in signoff/pending.

The RTL is frozen (runs/rtl-freeze.rst). Figures are from the runs named, on the commits given.
All timing rests on the typical-only SRAM views, and power and IR drop on the SRAM power in the
limits, so they are estimates.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, SRAM read to converter port | at most 24 cycles, equal in F1 and F2 | 18 in F1 and in F2 | build-2, 2cd91cd |
| Sustained rate | 4 samples a cycle | 4.0 | build-2, 2cd91cd |
| core_clk phases at a mux switch | at least 444 ps | 444.4 ps over 1,000 switches each way | own checks, build-2, 2cd91cd |
| Mutants, line and branch coverage | 85% / 70% caught; 90% | 29 of 30 / 20 of 20; 98.9% and 98.5% | build-2, 2cd91cd |
| Cells after synthesis | about 50,000 | 52,460 with `EQ_TAPS` = 3 | build-2, 2cd91cd |
| Starting utilization, outline | 54%, 3:2 | 54.4%, core 189.97 x 126.63 um (ratio 1.5002), die 192.13 x 128.79 um | build-2, 2cd91cd |
| Setup, F1 / F2 / S at SS | no negative slack | +3.0 / +68.7 / +590.0 ps | build-2, 2cd91cd |
| Hold, F1 and F2 at FF | no negative slack | +7.1 ps | build-2, 2cd91cd |
| Hold, S at SS / TT / FF | no negative slack | +5.8 / +7.0 / -2.0 ps (open) | build-2, 2cd91cd |
| core_clk insertion delay, F1 / F2 at SS | at most 350 ps | 267.8 / 266.1 ps | own clock check, build-2, 2cd91cd |
| core_clk skew, every sink, F1 and F2 | at most 80 ps | 55.6 ps | own clock check, build-2, 2cd91cd |
| Global route overflow, router violations | none | 0, 0 | build-2, 2cd91cd |
| DRC, LVS, antennas | clean | DRC passes on the 52 of 260 windows that the command drew; LVS passes; the kit has no antenna rules | build-2, 2cd91cd |
| SLVT share | at most 28% of cells | 8.49% | own checks, build-2, 2cd91cd |
| IR drop at SS, 4 mW an SRAM | at most 3% a rail | 1.94% (VSS), 12.2 mV | build-2, 2cd91cd |
| Power, workload in F1 at SS | | 86.1 mW | build-2, 2cd91cd |

Closed:

- RTL of every unit at full size, the reference model, and the self-checking testbench (11 runs),
  which passes on the RTL and on both netlists, with coverage of 98.9% of lines and 98.5% of
  branches. The final netlist proves equal to the synthesized one, and to the RTL for 6,451 of
  6,454 registers (the other three matched over 64 random runs of 20,000 cycles).
- The clock mux bench: 1,000 switches each way, every phase of core_clk at least 444 ps.
- Constraints for F1, F2 and S, with every exception's reason, and the crossings check.
- The flow from synthesis to GDS with scan chains, one clock tree through the mux for F1 and F2,
  and a threshold-swap ECO; setup in every mode and hold in F1 and F2 at every corner; clock
  insertion and skew; electrical rules, DRC, LVS, IR drop. Each of the flow's stops (illegal
  macro, open supply, constraint that matches nothing, unconstrained endpoint) and each own check
  has been seen to fail on a planted fault.
- RTL freeze, with the die area of the 54% starting utilization and the 3:2 outline.

Open:

- Hold in S at FF (-2.0 ps on seven paths from the register file's staged settings into the
  core's pending set). Those registers sit behind a clock gate whose test enable is tied in S,
  so the flow's timer does not see them, and the ECO cannot add buffers.
- The ECO cannot add cells: a rerouted ECO left spacing violations that the router did not clear
  (runs/eco-1.rst), so the ECO swaps thresholds only.
- Placement lost 20 ps against place-4 once synthesis kept every register apart; the final layout
  meets F1 setup by 3.0 ps only after the ECO.
- LVT flops on the longest stages and at the converter outputs are not built (every flop is RVT).
- The hand-off views beyond the GDS, netlist, DEF, SPEF and SDC (LEF and Liberty of the block)
  have no make target yet.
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
| `make cts grt route final eco` | the clock tree, global and detailed route, fill and GDS, and the threshold-swap ECO |
| `make signoff` | every stage from a clean checkout to the ECO's GDS, then `signoff run signoff/awg.toml` and the own checks; about two and a half hours at eight threads |
| `make own-checks`, `make own-checks-faults` | the project's own sign-off scripts on the ECO's layout, and each of them on one bad input, which it must fail |

build/ should be a link to a folder outside the checkout (it holds databases of several hundred
megabytes).
