# Ratnapura-AWG

Ratnapura-AWG is the phase-modulation waveform engine of one RF channel of a vector signal
generator's baseband ASIC. Modulation samples arrive on a 64-bit AXI4-Stream, are held in a
ping-pong playback memory of eight 256x64 SRAMs, are played out by a segment sequencer, interpolated
by four and applied as frequency or phase offsets to a 48-bit carrier accumulator. Four sine lanes
(16-segment piecewise-parabolic, 14 bits) and an inverse-sinc equalizer give four samples per core
cycle to the converter port: 4.5 GS/s at 1.125 GHz (F1) and 3.93216 GS/s at 983.04 MHz (F2).
Registers are on AHB-Lite. The block is flat, in ASAP7, with full scan (16 chains) and a third mode
for scan shift (S).

![Placed design](runs/place-4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded in
[runs/](runs/).

## Status

The design is **not signed off**. It is placed on its designed floorplan (runs/place-4.rst). A copy
of an earlier placement (place-3) has been taken through the clock tree, routing, fill and GDS
(runs/cts-1.rst, runs/route-1.rst). That layout still has three router markers on the clock trunk,
whose rule has been changed since, and the full `signoff` run in all three modes has not been made
on it.

Figures are from the runs named, on the commits given. Those from placement or global route rest
on estimated parasitics, and all timing rests on the typical-only SRAM views, so they are
estimates until the routed design is signed off.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, SRAM read to converter port | at most 24 cycles, equal in F1 and F2 | 18 in F1 and in F2 | `signoff run --only design,bench`, e0729e1 |
| Sustained rate | 4 samples a cycle | 4.0 | workload run, e0729e1 |
| core_clk phases at a mux switch | at least 444 ps | 444.4 ps over 1,000 switches each way | `make mux-bench`, e0729e1 |
| Mutants caught (all / control) | 85% / 70% | 28 of 30 / 20 of 20 | `signoff run --only mutants` (seed 1), 2b08d26 |
| Line and branch coverage | 90% | passes | `signoff run --only coverage`, 2b08d26 |
| Cells after synthesis | about 50,000 | 52,309 with `EQ_TAPS` = 3 | runs/synth-eq3.rst |
| Starting utilization, outline | 54%, 3:2 | 54.3%, 189.97 x 126.63 um core | runs/place-4.rst |
| Placed setup slack, F1 at SS | within about 5% of the period | -10.7 ps (TNS -17.7 ps) | runs/place-4.rst, 42750b5 |
| core_clk insertion delay, F1 at SS | at most 350 ps | 271.0 ps (extracted, flow's own report) | runs/route-1.rst (final-1), 0e142a5 |
| core_clk skew, every sink | at most 80 ps | 72.4 ps (extracted, flow's own report) | runs/route-1.rst (final-1), 0e142a5 |
| Routed setup and hold, F1 at SS | no negative slack | -4.9 ps setup, +0.3 ps hold (flow's own report) | runs/route-1.rst (final-1), 0e142a5 |
| Global route overflow, router markers | none | 0 overflow, 3 markers on the trunk | runs/cts-1.rst, runs/route-1.rst |
| SLVT share | at most 28% of cells | 0.01% at placement, before the clock tree | `make own-slvt` on the stitched netlist |
| IR drop at SS | at most 3% a rail | not measured | |
| Setup and hold in F1, F2 and S at SS, TT and FF | no negative slack | setup -4.9 ps (F1/SS); hold -8.0 ps (F1, F2) and -32.7 ps (S) | runs/signoff-final1.rst, 0e142a5 |
| Clock tree checks of `signoff` (built tree, slew, port skew) | pass | pass | runs/signoff-final1.rst, 0e142a5 |

Closed:

- RTL of every unit at full size, the reference model, and the self-checking testbench (11 runs),
  which passes with mutants and coverage.
- The clock mux bench: 1,000 switches each way, every phase of core_clk at least 444 ps.
- Constraints for F1, F2 and S, and `signoff run --early` on the placed database.
- The flow through detailed placement with scan chains, and placed F1 timing at SS within 5% of the
  period.

Open:

- The routed layout of route-1 comes from a copy and has three markers, so the tree and route must
  be run again from place-4 with the committed scripts. The ECO stage has not been run. IR drop,
  DRC, LVS, power and timing at every corner and mode have not been judged by `signoff`.
- LVT flops on the longest stages and at the converter outputs are not built (every flop is RVT).
- The four-state reset check fails on the stitched netlist: five scan chains end on flops without
  reset, so scan_out is unknown in functional mode.
- The full sign-off run and the project's own sign-off scripts (`make own-checks`) on a final
  database.
- Listed weaknesses of the testbench are in the comment block at the top of tb/awg_tb.sv.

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
| `make own-checks` | the project's own sign-off scripts on the final database |

build/ should be a link to a folder outside the checkout (it holds databases of several hundred
megabytes).
