# Ratnapura-AWG

Ratnapura-AWG is the phase-modulation waveform engine of one RF channel of a vector signal
generator's baseband ASIC. Modulation samples arrive on a 64-bit AXI4-Stream, are held in a
ping-pong playback memory of eight 256x64 SRAMs, are played out by a segment sequencer, interpolated
by four and applied as frequency or phase offsets to a 48-bit carrier accumulator. Four sine lanes
(16-segment piecewise-parabolic, 14 bits) and an inverse-sinc equalizer give four samples per core
cycle to the converter port: 4.5 GS/s at 1.125 GHz (F1) and 3.93216 GS/s at 983.04 MHz (F2).
Registers are on AHB-Lite. The block is flat, in ASAP7, with full scan (16 chains) and a third mode
for scan shift (S).

![Routed layout of release 1.4 (build-19)](runs/release-1.4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every run that decided something is recorded in
[runs/](runs/).

## Releases

| Release | What it is | Built by | Signed off by |
|---|---|---|---|
| 1.4 (`v1.4`) | 1.3 with the init moving core_clk to clk_a while clk_b is stopped (doc/design_review.rst, row 59). A new layout from RTL | `make signoff` from the tree, to build/flow/7_eco | signoff/awg.toml |
| 1.3 (`v1.3`) | 1.2 with the reset faults mended (doc/design_review.rst, rows 45 to 58): `dac_data` cleared by core_rst_n, and every reset that other logic takes as a term asserted at a clock edge. A new layout from RTL | `make signoff` from the tree, to build/flow/7_eco | signoff/awg.toml |
| 1.0 (`v1.0`), 1.1 (`v1.1`), 1.2 (`v1.2`) | the block as first specified; 1.1 with COUNTERS cleared by each read, as a functional ECO on 1.0's layout; 1.2 with the core_clk trunk at a legal width, as a metal-only change on 1.1's | `make signoff` at v1.2 (f395b79), which builds 1.0 from RTL and 1.1 and 1.2 from it | signoff/awg.toml, awg-1.1.toml and awg-1.2.toml at v1.2 |

The tree holds what 1.1 and 1.2 carried as patches: the COUNTERS change and 1.2's tests are in
rtl/, tb/ and the model, and flow/cts.tcl draws the trunk at 32 nm. The ECO scripts of 1.1 and 1.2
and their make fragments are kept in eco/ and eco/trunk/, outside the build and CI, and run at
v1.2. The 1.0 and 1.1 GDS break a kit rule (a 64 nm core_clk trunk on M6 and M7, `M6.W.3`,
`M7.W.3`), which 1.2, 1.3 and 1.4 clear.

## Status

Release 1.4 is **signed off** (runs/release-1.4.rst). One `make signoff` from a clean checkout of
3680c5c with an empty build folder and HOME unset (build-19, eight threads, 95 min, 91 to sign-off's verdict) built the layout
from RTL and gave **SIGNOFF PASS** (31 checks, faults 8 of 8, record 20 of 20), with the own checks
9 of 9 (scan shift through the 16 chains, four-state reset of the RTL and the netlist, SLVT, clock
tree, outline, utilization, mux bench, wire widths) and the views read back. Its checkout was
moved to 763ad05 before the sign-off step, a commit that adds only the 1.4 rows of
runs/signoff.csv, written by `signoff run --record` on eco-18, an ECO restart on build-17's
database whose GDS body (SHA-256 fbbeea99...) build-19 repeats. `signoff run --release` on
build-19's layout at 763ad05 then passed as well (31 checks, faults 9 of 9 with the release-only
scan fault, record 20 of 20, 17 min). Tag **v1.4** is on the commit that records it; later
commits, if any, change records only. The first build of the mend (build-17) stopped in the ECO round's route, which
the flow now hands to a new session after a router error (runs/release-1.4.rst). The mend is
closed: the clock mux bench's and the testbench's new cases failed on the RTL before it and pass
on it, the bench's on the RTL and on both netlists.

Release 1.3 (runs/release-1.3.rst) was signed off on build-13 and build-16, clean builds of
58af752 and d09dffc with the same GDS body.

All timing rests on the typical-only SRAM views, and power and IR drop on the SRAM power in the
limits, so they are estimates.

| Target (specification) | Limit | 1.4: build-19, 3680c5c | 1.3: build-13 and build-16, 58af752 and d09dffc |
| --- | --- | --- | --- |
| Latency, SRAM read to converter port | at most 24 cycles, equal in F1 and F2 | 18 in F1 and in F2 | 18 in F1 and in F2 |
| Sustained rate | 4 samples a cycle | 4.0 | 4.0 |
| core_clk phases at a mux switch | at least 444 ps | 444.4 ps (own checks) | 444.4 ps (own checks) |
| Mutants, line and branch coverage | 85% / 70% caught; 90% | 29 of 30 / 20 of 20; 99.5% and 99.1% (twelve runs) | 29 of 30 / 20 of 20; 99.5% and 99.1% |
| Cells after synthesis | about 50,000 | 53,868 with `EQ_TAPS` = 3 | 53,129 |
| Starting utilization, outline | 54%, 3:2 | 54.9%, core 189.97 x 126.63 um (ratio 1.5002), die 192.13 x 128.79 um | 54.6%, the same core and die |
| Setup at SS, F1 / F2 / S, worst path | no negative slack | +5.8 / +71.2 / +592.1 ps | +11.7 / +73.5 / +574.7 ps |
| Hold at FF, F1 / F2 / S | no negative slack | +2.4 / +1.2 / +1.5 ps | +5.6 / +4.2 / +1.3 ps |
| Hold at SS, S | no negative slack | +8.8 ps | +14.8 ps |
| Converter port, F1: output setup at SS / hold at FF | no negative slack | +28.9 / +2.4 ps | +30.6 / +5.6 ps |
| core_clk insertion delay, F1 / F2 at SS | at most 350 ps | 262.8 / 261.6 ps (own clock check) | 268.6 / 266.8 ps |
| core_clk skew, every sink, F1 and F2 | at most 80 ps | 45.2 ps (own clock check) | 46.3 ps |
| SLVT share | at most 28% of cells | 3.88% (own checks) | 8.17% |
| Slew and capacitance, every mode and corner | Liberty limits | worst 308.9 ps of 320, 19.4 fF of 23.0 | worst 291.4 ps of 320, 17.8 fF of 23.0 |
| Router violations | none | 0 | 0 |
| Wire widths on M4 to M7, whole die | in the width table, no even multiple of the minimum | pass, 36,376 shapes (`make own-widths`) | pass, 36,772 shapes |
| DRC, LVS, antennas | clean | DRC passes on the default draw (52 of 260 windows); LVS passes; no antenna rules | DRC passes on the default draw and 40 seeded draws, 229 of 260 windows; LVS passes; no antenna rules |
| IR drop at SS, 4 mW an SRAM | at most 3% a rail | 1.94% (VSS), 12.2 mV | 1.94% (VSS), 12.2 mV |
| Power, workload in F1 at SS |  | 86.0 mW | 86.4 mW |

Closed:

- RTL of every unit at full size, the reference model, and the self-checking testbench (twelve
  runs), which passes on the RTL and on both netlists. Its monitor holds `dac_data` to 0 whenever
  `dac_valid` is 0 once the core reset has acted. `make split-bench` asserts each reset 20 ps
  before an edge that two registers see apart, and each of its cases failed on the RTL before
  the reset change (runs/release-1.3.rst). Its core_rst_n_response case sweeps the core reset
  across a TABLE read and needs the entry, not 0, from every read whose acknowledge has reached
  the register file (doc/design_review.rst, row 51).
- The clock mux bench: 1,000 switches each way, every phase of core_clk at least 444 ps, and the
  2 ns separation of the two resets (doc/integration.rst, Reset order). An init soon after clk_b
  stops, and a power-up without clk_b with its enable flops set, raise core_clk on clk_a by the
  init's eleventh clk_a edge, and the testbench's f2_stream run sees the converter port idle at
  the end of such an init (doc/design_review.rst, row 59).
- Constraints for F1, F2 and S with every exception's reason (doc/integration.rst, Timing
  exceptions), and the crossings check, whose reset rule (a synchronizer's first stage feeds one
  flop alone) holds for the new synchronizer.
- The flow from synthesis to GDS with scan chains, one clock tree through the mux for F1 and F2,
  LVT flops on the paths that need them (runs/margin-1.rst), hold repair in S on every register
  (runs/scan-hold-1.rst) and an ECO round on the routed database that sizes up drivers for slew
  and swaps thresholds. Its route hands the layout to a new session when the router stops on an
  error (runs/release-1.4.rst). The accumulator's loop and lane phase adders
  are mapped alone, as written, so that ABC keeps their prefix trees. Each of the flow's stops and
  each own check has been seen to fail on a planted fault, and sign-off's faults check plants
  nine faults special to the block.
- The trunk rule at the kit's width, checked over the whole die by the project's width check
  (scripts/check_wire_widths.py, `make own-widths`), which sign-off's routing check does not do.
- Hand-off views: the LEF and the Liberty models at SS, TT and FF in views/ (1.4; views/1.1/,
  views/1.2/ and views/1.3/ hold those releases'), which sign-off holds equal to the ones `make views` builds,
  read back by `make views-check`.
- Hand-off SDCs: on the 1.4 layout `make handoff-check` matched every port's setup and hold
  slack of the nine files (F1, F2 and S at SS, TT and FF) to the source constraints, with no
  difference at 0.1 fs. On 1.3 the files were also seen to name the reference pins that
  sign-off's sessions chose; that comparison was not repeated on 1.4.

Open:

- DRC has not been run over the whole die. On 1.4 only sign-off's default draw has run (52 of
  the 260 windows, pass). The 40 seeded draws of 1.3 (229 windows, all passing) were of 1.3's GDS
  and do not carry over (runs/release-1.3.rst, More drc draws).
- Windows that remain after the reset change (doc/design_review.rst, row 57): an assertion inside
  the registered stage's capture window, and `dac_valid` and `dac_data` taking the assertion edge
  apart for one cycle.
- The `scan_out` port nets reached up to 446.6 ps of slew at SS with the SDC's port load on 1.3,
  and were not measured on 1.4. No Liberty or SDC limit applies at a port, and sign-off does not
  judge them.
- The Liberty models carry no derate and one delay an arc, so chip hold at the block's ports must
  be timed flat.
- The hand-off SDCs are Tcl for OpenSTA (`get_property`); no other timer has read them.
- Mutants: 29 of 30 caught in the default draw. The survivor inverts one input bit of an adder
  row in lane 2's parabola (rtl/awg_carry_save.sv, line 58), which the command did not prove
  equivalent. It is listed with the testbench's other weaknesses at the top of tb/awg_tb.sv.
- One test drives `hwdata` until 0.1 ns past the falling hclk edge, 0.1 ns past the port's 2 ns
  input delay, to tell a rising-edge capture from a falling-edge one in a zero-delay simulation.

## Building

Tools: the `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Python 3 with NumPy runs the model.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci`; 8 min 46 s (9 steps, in a fresh clone of 763ad05 with HOME unset, beside an 8-thread ECO round), 9 min 18 s at 089e132 on an otherwise idle machine |
| `make ci` | model and tables, the mux bench, the split-edge reset bench, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make bench`, `make mux-bench`, `make split-bench`, `make unit` | the testbench, the clock mux bench, the resets asserted just before an edge that two registers see apart, the unit benches |
| `make place` | synthesis to detailed placement, a saved database per stage in build/flow |
| `make early`, `make check-floorplan` | constraints and taps on the placed database, and the floorplan and scan targets |
| `make flow-faults` | the flow's stops on an illegal macro place, an unconnected supply, a constraint that matches nothing and an unconstrained endpoint, each planted once |
| `make cts grt route final eco` | the clock tree, global and detailed route, fill and GDS, and the ECO on the routed database (drivers sized up for slew, cells added only for the modes in `ECO_CELL_MODES`, then threshold swaps) |
| `make signoff` | every stage from a clean checkout to GDS, then the hand-off views, `signoff run signoff/awg.toml`, the own checks and the views' read-back; 91 min at eight threads to sign-off's verdict in build-19, 95 min with the own checks (build-13 took 208 min to its verdict on a slower machine) |
| `make own-checks`, `make own-checks-faults` | the project's own sign-off scripts on the final layout (scan shift, four-state reset, SLVT, clock tree, outline, utilization, mux, wire widths), and each of them on one bad input, which it must fail |

Hand-off, from the signed-off layout:

| Command | What it does |
|---|---|
| `make views` | build/views: the LEF abstract, Liberty models at SS, TT and FF (F1 and F2 arcs), and the layout's database, GDS, DEF, netlist, SPEF and the SDC of F1, F2 and S |
| `make views-check`, `make views-faults` | the LEF and each Liberty read back in a small top with the port budgets of F1 and F2, and the same read-back on a LEF and a Liberty that each lack one pin, which it must fail |
| `make handoff`, `make handoff-check`, `make handoff-faults` | build/handoff: the routed database, GDS, views, netlist, SPEF, DEF and the SDC of each mode and corner with its reference pins written in, with a MANIFEST of SHA-256 sums; the written SDCs' port slacks against the source constraints', and the same check on one changed reference pin, which it must fail. |

build/ should be a link to a folder outside the checkout (it holds databases of several hundred
megabytes).
