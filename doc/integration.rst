=================
Integration notes
=================

Ratnapura-AWG is one flat block (``awg_top``) that the ASIC carries twice, once for each RF
channel. The two copies take the same PLLs, the converter's ``dac_sync`` and the AHB fabric, and
each has its own stream port and converter lanes. The block runs in F1 (core on clk_a,
1.125 GHz), in F2 (core on clk_b, 983.04 MHz) or in S (scan shift on scan_clk). These notes say
what the chip must provide around each copy. Ports, registers and port timing are defined in the
Ratnapura-AWG interface specification.

Figures below name the run that made them. build-19 is the release build of release 1.4, one
``make signoff`` from a clean checkout (runs/release-1.4.rst). Figures from build-5 are those of
release 1.0, whose layout 1.1 and 1.2 kept (runs/release-1.0.rst), and stand where 1.4 was not
measured. Their records are in runs/.
Timing through the SRAMs rests on their typical-only views, and power and IR drop on the SRAM
power of the limits, so those figures are estimates.

Release 1.4 is a new layout from RTL. Against 1.3 it mends doc/design_review.rst, row 59: the
init now moves core_clk to clk_a while clk_b is stopped. Release 1.3 mended the reset faults of
rows 45 to 57: ``dac_data`` is cleared by core_rst_n, and the resets that other logic takes as a
term assert at a clock edge. The pins, outline and port timing are those of the earlier
releases, and the views of 1.4 are in views/.

Hand-off views
==============

``make views`` writes the abstract and the timing views of the block. ``make handoff`` collects
the layout, the netlist, the parasitics and the constraints of F1, F2 and S under build/handoff,
with a list of checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Target
     - Serves
   * - views/awg_top.lef
     - ``make views``
     - floorplan and routing of the chip, every corner and mode
   * - views/awg_top_ss.lib
     - ``make views``
     - chip timing at SS (0.63 V, 100 C), setup in F1 and F2
   * - views/awg_top_tt.lib
     - ``make views``
     - chip timing at TT
   * - views/awg_top_ff.lib
     - ``make views``
     - chip timing at FF, hold in F1 and F2
   * - netlist, SPEF
     - ``make handoff``
     - flat chip timing in every mode and corner
   * - DEF
     - ``make handoff``
     - the block's placed pins and routing in the chip's floorplan
   * - GDS, routed database
     - ``make handoff``
     - chip assembly, DRC and LVS
   * - constraints of F1, F2, S
     - ``make handoff``
     - the mode settings and exceptions that chip timing must keep (see `Timing exceptions`_)

``make views`` copies the layout of the signed-off stage into build/views and writes the LEF and
the three Liberty models from it, and ``make views-check`` reads them back. The LEF abstract is
192.132 x 128.790 um. Its signal pins are on M4 at the east and west edges and on M5 at the north
and south edges, VDD and VSS are the M7 straps, and M1 to M7 are obstructed over the whole
outline, so the chip routes over the block on M8 and M9 only.

The Liberty models are written one corner a session, because with several corners loaded the fast
model takes the slow clock-to-output. Each model holds the arcs of F1 and F2 together, against
clk_a and clk_b, so in each mode the chip's constraints cut the paths of the core clock that is
stopped. The models carry none of the block's derates and only the late delay of each arc, so we
use them for setup and time hold at the block's ports flat, from the netlist and SPEF. S has no
model and is timed flat too. The kit has one set of extraction rules, so the one SPEF serves every
corner. runs/views-2.rst compares the port slacks through the release build's models with its
own sign-off figures, and runs/views-1.rst does the same for build-2.

The mode constraints in the repository call ``at_mean_arrival`` from the sign-off tool's SDC
helpers (/opt/signoff/sdc.tcl), which refers each port budget to the clock pin of the register
whose arrival is nearest the mean of its tree. The hand-off constraints carry that pin instead
and need neither the helpers nor the tool. ``make handoff`` writes them with flow/handoff_sdc.tcl,
which reads each mode's constraints in an openroad session of one corner on the layout that the
views are built from, as sign-off does, and writes them out with common.sdc inlined. The helpers'
source line becomes a table of the chosen pins (``reference_pin``), and each call becomes
``-clock CLOCK -reference_pin PIN``. Each file says at its top that it is generated, from which
file, for which corner and on which layout. Clocks must be propagated, as in sign-off.

The register nearest the mean is not the same at SS, TT and FF, so the hand-off has one file for
each mode and corner (f1_ss.sdc to s_ff.sdc) and a chip timer reads the one of its corner. On
the 1.3 layout (build-16) the files named the registers that sign-off's timing sessions chose, in
every mode and corner (three pins in F1 and F2, one in S). That comparison was not repeated on
the 1.4 layout.

The installed timer passes no clock edge through a clock gate whose test enable is tied, while
sign-off's timer does. In S the generator and the read-back therefore hold the scan flops' SE pins
at 1 in place of scan_en while they read the constraints, as the flow does (constraints/s_flow.sdc),
so that every register behind a gate is clocked and counts in the mean. The files keep scan_en at
1 as written.

``make handoff-check`` times each mode and corner twice, in openroad on the routed database with
the repository's constraints and in sta on the netlist and SPEF with the hand-off file alone, and
compares every port's worst setup and hold slack. They must agree within 0.001 ps. Both sessions
read the same netlist, parasitics and numbers, so any larger difference is a change of reference.
The tolerance is kept this small because the next register to the mean can lie only a few
femtoseconds from the chosen one. ``make handoff`` runs the check first, and
``make handoff-faults`` shows it failing on F1's file at SS with clk_a referred to another
register of the core tree. On the 1.4 layout (eco-18, the layout of build-19) every port of the
nine files matched with no difference at the 0.1 fs that the check prints. In the fault run on build-5's layout the
changed pin moved 24 port slacks by about 0.03 ps, which failed the check.

Pins
====

Every pin is on the die edge, on M5 on the north and south edges and on M4 on the east and west
edges.

.. list-table::
   :header-rows: 1
   :widths: 12 34 44 10

   * - Edge
     - Position
     - Ports
     - Pins
   * - north
     - centre, at a 1 um pitch
     - clk_a, clk_b, scan_clk, core_rst_n
     - 4
   * - north
     - from 4 um east of the centre to 4 um short of the east corner
     - hclk, hresetn, hsel, hwrite, hready, htrans, hsize, haddr, hreadyout, hresp, hwdata,
       hrdata
     - 88
   * - west
     - the band between the two SRAM rows
     - s_clk, s_aresetn, s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tdata
     - 69
   * - east
     - lane k's 14 bits beside lane k's stripe, lane 0 at the north
     - dac_data
     - 56
   * - east
     - middle of the edge, between lanes 1 and 2
     - dac_valid, dac_sync
     - 2
   * - south
     - from 10 um east of the centre to 4 um short of the east corner
     - test_mode, scan_en, then scan_in[k] and scan_out[k] in pairs, k = 0 to 15
     - 34

The die is 192.13 x 128.79 um (build-19).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - Source
     - Period
     - Reaches
   * - clk_a
     - PLL A
     - 888.889 ps
     - the core in F1 through the clock mux, and the mux's own flops always
   * - clk_b
     - PLL B
     - 1017.253 ps
     - the core in F2 through the clock mux, and the mux's own flops always
   * - s_clk
     - waveform fabric
     - 2 ns
     - stream receiver and the FIFO write side
   * - hclk
     - AHB fabric
     - 4 ns
     - register file
   * - scan_clk
     - test pin
     - 5 ns
     - every scan flop in S, through the mux and the two bypasses
   * - dac_clk
     - virtual
     - that of the core clock
     - the converter's capture clock, F1 and F2 only

The five real clocks are asynchronous to each other, and the block crosses between them itself.
The chip routes clk_a and clk_b as plain clocks, because the glitch-free mux is inside the block.
Both PLLs should run whenever the block is used, although the block survives a dead PLL (see
`Reset order`_).

The core tree has at most 350 ps of insertion delay from either clock pin and at most 80 ps of
skew. The own clock check on build-19 measured 262.8 ps (F1) and 261.6 ps (F2) of insertion at
SS and 45.2 ps of skew. Both copies must run in the same mode, so that their outputs share one
period.

Converter clock
---------------

The converter's capture clock must arrive 200 ps after the block's clk_a or clk_b pin, in both
modes and at every corner. The port budget of 65% of the core period is counted from that clock.
The port delays in the F1 and F2 constraints already include the 200 ps, so chip timing must not
add it again. ``dac_clk`` has no latency, and the delays are stated against the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port delay against the block's clock pin (ps)
     - F1
     - F2
   * - ``dac_sync`` input, max (0.65 T + 200)
     - 777.8
     - 861.2
   * - ``dac_sync`` input, min
     - 200
     - 200
   * - ``dac_data``, ``dac_valid`` output, max (0.65 T - 200)
     - 377.8
     - 461.2
   * - ``dac_data``, ``dac_valid`` output, min
     - -200
     - -200

Any error in the 200 ps comes out of the port slack. A converter clock that arrives early costs
setup on ``dac_data`` and hold on ``dac_sync``, and one that arrives late costs hold on
``dac_data`` and setup on ``dac_sync``. In build-19's sign-off the worst converter output setup
slack at SS is +28.9 ps in F1 and +71.2 ps in F2, and the worst hold slack at FF is +2.4 ps in F1
and +1.2 ps in F2, so the offset must be held to within about -28 ps and +1 ps. The output flops
are LVT, which traded about 3 ps of that hold for 7 ps of setup (runs/margin-1.rst).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Domain
     - Asserted alone
   * - core_rst_n
     - core
     - Playback stops and the datapath, sequencer, fill, counters and active settings clear.
       ``s_axis_tready`` is low and core accesses on AHB answer ERROR, apart from one that meets
       the assertion (interface specification, Core accesses). ``MODE.SELECT``, the staging
       registers and the clock mux are kept.
   * - s_aresetn
     - stream
     - The receiver and the FIFO clear. The half being filled is dropped and refilled from the
       next block, and playback goes on.
   * - hresetn
     - AHB
     - The register file clears (staging, time-out state, sticky bits). Playback goes on with
       its active settings and run state, and a core request already raised completes.
   * - hresetn and core_rst_n
     - all
     - The init. It does all of the above, returns ``MODE.SELECT`` to F1 and moves core_clk to
       clk_a.

All three are active low, asserted asynchronously and released synchronously inside the block.
Each must be held for at least two cycles of the slowest clock that it clears (8 ns for
core_rst_n and hresetn, 4 ns for s_aresetn), and once released it must stay released for at least
three such cycles. While ``test_mode`` is 1 the reset synchronizers
hold every domain released.

Reset order
-----------

At power-up, with clk_a and hclk running, the chip asserts hresetn and core_rst_n together for
at least 8 hclk cycles, with s_aresetn asserted too. This is the init. It starts core_clk on
clk_a, so clk_b need not run yet. The three resets can then be released in any order.

After the release:

* ``hreadyout`` is low after the first and second hclk edges after hresetn rises, and rises at
  the third.
* A MODE write is refused while ``STATUS.IDLE`` reads 0, which lasts about four hclk cycles after
  core_rst_n rises, so firmware waits for IDLE first.
* The stream source starts with one framing word carrying ``tlast`` (see `Stream source`_).

Any one reset can then be asserted alone, to the effect given above.

Reset separation. The block's init is the OR of the two pins (``hresetn | core_rst_n``), and an
assertion of either of them and a release of the other must therefore be at least 2 ns apart.
Nearer together, the OR gate can put out a short low pulse on the init, which returns the mode
select to F1 and clears the clock mux's stopped-clock detectors although the chip never held both
resets. The two pins reach that gate within a few hundred ps of each other at the SS and FF
corners, and 2 ns keeps either order well clear of that skew. When the assertion comes first the
two resets overlap, and that overlap is an init that must last the 8 hclk cycles of power-up.

A dead PLL is left as follows. When the selected PLL stops, ``STATUS.CLK_A_STOPPED`` or
``CLK_B_STOPPED`` rises. The chip asserts core_rst_n, and firmware writes ``MODE`` to the other
clock, which the register file accepts directly while core_rst_n is asserted and the selected
clock is reported stopped. core_rst_n is released once ``STATUS.CLK_B_ACTIVE`` shows the new
branch. hresetn stays released.

Second channel and dac_sync
===========================

The two copies are aligned by ``dac_sync`` alone.

* ``dac_sync`` is a single-cycle pulse launched on the converter's capture clock. It is registered
  at the port and not synchronized, so it must reach both copies within the port delays above,
  and both must register it on the same core edge. Where both channels share one converter
  clock, the skew between the two copies' clock pins comes out of the same port slack.
* An armed copy starts at the first registered pulse S, and ``dac_valid`` rises at S + 20. Every
  sample leaves the port 18 cycles after its SRAM read, in F1 and in F2 (bench, build-19), so the
  copies stay aligned in either mode.
* To hop both channels on one cycle, firmware sets ``CTRL.SYNC_APPLY`` in both copies, writes
  the staged settings, writes APPLY in both, and reads ``STATUS.APPLY_PENDING`` as 1 in both
  before the converter's next pulse. Both sets become active at S + 2 of that pulse, whatever
  the timing of the two AHB writes.

Stream source
=============

The block expects the following of the stream source.

* Blocks of 1,024 words (4,096 samples) with ``s_axis_tlast`` on the last word.
* One framing word with ``tlast`` before the first block after every reset of the stream side
  (s_aresetn or core_rst_n). Its data is not used, because the block discards words up to and
  including the first ``tlast`` it sees.
* Each word held until ``s_axis_tready`` is high. ``tready`` is low from the first s_clk edge
  after either reset asserts until the second s_clk edge after both are released, and while no
  half of the playback memory is free. A word taken at that first edge is dropped.
* On average at least one word every four core cycles (281.25 Mword/s in F1, 245.76 Mword/s in
  F2) while playback runs through both halves, or playback underflows.

The chip must therefore tell the stream source about a core_rst_n as well as about s_aresetn.

AHB
===

The block decodes a 4 KB window (``haddr[11:0]``) and takes word accesses only. An access that
needs the core can hold ``hreadyout`` low for 64 wait states (256 ns) and then end with the
two-cycle ERROR if the core has not answered. The interconnect and the firmware's bus time-outs
must allow for this.

Power and IR drop
=================

The block's supply pins are its M7 straps for VDD and VSS, one pair about every 10.8 um across
the block (18 pin shapes on each net). Below them, M5 and M6 straps and the M1 and M2 rails carry
the supply, with M5 straps across the SRAMs' M4 pins.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure (build-19 sign-off, F1 at SS)
     - Value
     - Limit
   * - power on the workload run
     - 86.0 mW
     -
   * - of which the nine SRAMs, as the command counts them
     - 64.5 mW
     -
   * - of which leakage
     - 1.7 mW
     -
   * - static IR drop on VSS, from the M7 pins down
     - 1.94% (12.2 mV)
     - 3% (18.9 mV)
   * - static IR drop on VDD, from the M7 pins down
     - 0.95% (6.0 mV)
     - 3% (18.9 mV)

All of these are estimates. The SRAM power is the 4 mW a macro given in the limits, and the
activity comes from a simulation without cell delays, which leaves glitch power out. Both
copies together draw about twice the figure.

The drop is worst at the segment table SRAM on both rails. It is the block's own share, counted
with ideal supplies at its M7 pins. The drop in the chip's grid above those pins adds to it and
must fit in the chip's own budget. The chip should connect its upper grid to the M7 straps along
their whole length, because a strap fed only at the block edge would drop far more than the
block's limit.

Scan
====

The block has full scan on 16 chains, stitched by the flow after placement. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Lengths are from build-19's stitch (5,705 scan flops). The
polarity is the one the scan shift simulation traced on build-19's final netlist, where every
chain shifted correctly. An inverting chain returns the complement of what was shifted in. The
stitch orders the flops by place, so lengths and polarities can change with every layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Tree
     - Flops each
     - Polarity
   * - 0, 2, 4, 7, 9
     - core
     - 359
     - inverting
   * - 1, 3, 5, 6, 8, 10, 11
     - core
     - 360
     - true
   * - 12
     - stream
     - 353
     - inverting
   * - 13, 14
     - stream
     - 354
     - true
   * - 15
     - AHB
     - 329
     - inverting

The 42 flops of the clock mux and the reset synchronizers are not on a chain.

Shift works as follows.

* ``test_mode`` is 1 for the whole test and is held static. scan_clk then reaches the core tree
  through the mux's final gate and the stream and AHB trees through their bypasses, and no
  functional clock reaches any of them.
* ``scan_en`` is 1 during shift. Every SRAM is disabled meanwhile.
* scan_clk runs at 200 MHz at most. ``scan_in`` and ``scan_out`` have half of its period each
  outside the block.
* Each ``scan_out`` is gated with ``scan_en`` and buffered, so it reads 0 whenever ``scan_en`` is
  0, in F1 and F2 as well. The tester strobes it only with ``scan_en`` at 1.
* A load takes 360 scan_clk cycles, 1.8 us at 200 MHz.

The S constraints hold ``scan_en`` at 1, so the capture cycle has no mode of its own in the
hand-off. Hold in S passes at every corner in build-19 (+1.5 ps at FF, from ``scan_in[15]`` to
its chain's first flop), the data pins of the scan flops included, although those take no part
in a shift.

In F1 and F2 the chip must hold ``test_mode`` and ``scan_en`` at 0.

Timing exceptions
=================

Every exception in the constraints is listed below with its reason and what backs it. Those
under `Domain crossings`_ are in F1 and F2 only. In S the core, stream and AHB trees all carry
scan_clk, so the constraints leave those exceptions out and the paths are timed as single-clock
paths. The crossings inside the block are bounded by a max delay and never cut, and chip-level
timing must keep them.

Sign-off's exceptions check passed in build-19. Each of the 50 exceptions it counts has a written
reason and matches real paths, and none is a blanket.

Mode settings
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Constraint
     - Modes
     - Reason
     - Backed by
   * - ``test_mode`` at 0
     - F1, F2
     - The test clock bypasses stay closed in functional mode.
     - Static pin held by the chip (see `Scan`_). Clock mux bench, test mode.
   * - ``scan_en`` at 0
     - F1, F2
     - Scan flops take their D inputs in functional mode.
     - Static pin held by the chip.
   * - ``u_clock_mux.u_final_gate/B2`` at 0
     - F1
     - clk_b's branch of the final gate is stopped, so clk_a alone clocks the core.
     - The clock mux bench checks that core_clk follows the selected clock after every switch
       and that no phase is shorter than 444 ps. The core is idle or in reset during a switch, because MODE is
       accepted only then.
   * - ``u_clock_mux.u_final_gate/A2`` at 0
     - F2
     - clk_a's branch is stopped, so clk_b alone clocks the core.
     - As for B2.
   * - ``test_mode`` at 1
     - S
     - scan_clk passes the final gate and both bypasses.
     - Clock mux bench, test mode. Scan shift simulation on the final netlist.
   * - ``scan_en`` at 1
     - S
     - Every scan flop shifts from its SI input.
     - Scan shift simulation on the final netlist (own checks, build-19).

Reset ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Constraint
     - Modes
     - Reason
     - Backed by
   * - core_rst_n to each clock it clears (core, s_clk, hclk, clk_a, clk_b), bounded by that
       clock's period, and hold cut
     - all
     - The reset is released through a synchronizer in every domain it clears, and reaches the
       mux flops only as part of the init.
     - Crossings check, reset scheme (18 crossings in build-2). The init
       into the mux's flops is an "other" entry (32 crossings), which the check lists but does
       not verify, and the clock mux bench asserts the init in each mode. Bench core_reset.
   * - hresetn to hclk, clk_a and clk_b, bounded as above
     - all
     - As above.
     - As above, and bench ahb_reset.
   * - s_aresetn to the core and s_clk, bounded as above
     - all
     - The reset is released through a synchronizer in the core and in s_clk.
     - Crossings check, reset scheme. Bench stream_reset.

Domain crossings
----------------

Each row is one ``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold`` on the
same paths. The bound is met in build-19's sign-off, in F1 and F2 at every corner. The crossings
check verifies the structure of each scheme. It does not verify Gray coding or that held data
stays still, so those rest on the RTL and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Paths, bound
     - Scheme
     - Reason
     - Backed by
   * - Gray write pointer into ``u_stream_rx.u_write_gray_sync``, the shorter of the core and
       s_clk periods
     - synchronizer
     - Two steps of the pointer must never reach the first stage at once.
     - Crossings check (10 crossings). The Gray code is registered, so it cannot glitch. Benches
       workload, f2_stream and stream_reset.
   * - Gray read pointer into ``u_stream_rx.u_read_gray_sync``, as above
     - synchronizer
     - As above.
     - As above.
   * - ``u_stream_rx.fifo_data_q`` into ``u_fill``, core period
     - held data
     - A word is read only after the synchronized write pointer has passed it.
     - Crossings check (1,264 crossings). Benches workload, f2_stream and stream_reset, every
       group against the model.
   * - ``u_regs.core_request`` into its synchronizer, core period
     - synchronizer
     - Four-phase request of the core access.
     - Crossings check. Benches mode_apply and sync_apply.
   * - ``u_regs.select_b`` into ``u_core_cfg.u_select_sync``, core period
     - synchronizer
     - MODE.SELECT changes only while the core is idle.
     - Crossings check. Benches f2_stream and dead_clock.
   * - operation, index and write data into ``u_core_cfg.command_*``, core period
     - held data
     - Held from before the request rises until its acknowledge.
     - Crossings check (43 crossings). Benches mode_apply and ahb_reset.
   * - hclk into ``u_core_cfg.pending_set``, core period
     - held data
     - The staged settings are held while a request is up and taken only by an apply.
     - Crossings check (199 crossings). Bench ahb_reset (hresetn at 12 points across an apply,
       never a mixed set), bench sync_apply.
   * - ``u_core_cfg.acknowledge`` into its synchronizer, hclk period
     - synchronizer
     - Four-phase acknowledge of the core access.
     - Crossings check. Benches mode_apply and sync_apply.
   * - core clock into ``u_regs.u_core_status_sync``, hclk period
     - synchronizer
     - Status levels read back in STATUS and CTRL.
     - Crossings check (8 crossings). The benches poll STATUS.
   * - ``u_core_cfg.response_*`` into hclk, hclk period
     - held data
     - The response is held while the acknowledge is up and read after it is synchronized.
     - Crossings check (38 crossings). Bench mode_apply (table reads).

Clock mux
---------

These exceptions are in every mode, since clk_a and clk_b clock the mux's own flops in S too.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Paths, bound
     - Scheme
     - Reason
     - Backed by
   * - clk_a and clk_b into ``u_regs.u_clock_status_sync``, hclk period
     - synchronizer
     - Stopped flags and the active branch, read back in STATUS.
     - Crossings check (3 crossings). Bench dead_clock.
   * - select and the other branch's enables into ``enable_a_stage1`` and ``enable_b_stage1``,
       the period of the stage's own clock
     - other
     - Each falling-edge enable chain starts only once both stages of the other are low.
     - Listed, not verified by the crossings check. Clock mux bench, 1,000 switches each way at
       random phase, shortest phase 444.4 ps.
   * - ``toggle_a_reg`` and ``toggle_b_reg`` into the other clock's synchronizer, the watching
       clock's period
     - synchronizer
     - Each clock's toggle is watched by the other clock's stopped-clock detector.
     - Crossings check (2 crossings). Clock mux bench, stopped clocks.
   * - ``clk_a_stopped`` and ``clk_b_stopped`` into the enable chain they clear, that chain's
       clock period
     - other
     - A stopped flag clears the chain of a clock that has no edges, so the chain cannot go
       metastable.
     - Listed, not verified by the crossings check. Clock mux bench, stopped clocks. Bench
       dead_clock.
   * - ``init_age[7]`` into the clk_b enable chain, the clk_b period
     - other
     - The init clears the clk_b chain at its eighth clk_a edge. The init has dropped the clk_b
       request, so a running clk_b has emptied the chain by then and the clear acts only on a
       clock without edges.
     - Listed, not verified by the crossings check. Clock mux bench, init after a clk_b stop
       and power-up without clk_b. Bench f2_stream.

Sign-off entries
----------------

Besides the ``[[crossing]]`` entries of the rows above, the sign-off configuration lists two
items that are not SDC exceptions.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Entry
     - Reason
     - Backed by
   * - scan ports inserted at layout, compared with ``scan_en`` at 0
     - The flow swaps the functional flops for scan flops and stitches the chains after
       placement, so the RTL has no chains.
     - Equivalence and RTL checks in build-19. Scan shift simulation.
   * - ``htrans[0]`` is never read
     - ``htrans[1]`` alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY.
     - Structure check. The AHB-Lite coding of ``htrans``.

Single-clock paths
------------------

No exception lies inside one clock, and there is no multicycle path. We checked this with
OpenSTA on build-2's final database in each mode. For every exception the clocks of the
registers at its start and at its end were found, and the two sets never share a clock. The
constraints then expanded to 46 ``set_max_delay`` and ``set_false_path`` commands in F1, 46 in F2
and 24 in S. The reset exceptions start at unclocked ports. In S the crossing exceptions are
absent, and those of the clock mux join clk_a, clk_b and scan_clk, which are different clocks.
The two commands added since, for the init's clear of the clk_b chain, run from a clk_a register
to the clk_b enable chain and were not part of that check.

The flow has a scan-mode file of its own, constraints/s_flow.sdc, which sign-off does not read.
It sources the S constraints, frees ``scan_en`` and holds the SE pins of the scan flops at 1
instead. The flow's timer gives no clock edge to a register behind a clock gate whose test
enable is held by case analysis, so with ``scan_en`` itself held 940 registers of build-2's tree
would go untimed in the flow. The file adds no exception.
