=============
Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and worked only
from the requirements and the plan. Each row below is a fault they showed with a concrete case,
the change made to the plan, and the testbench run or flow run that covers it. Rows 17 to 49 are
cases found later, in the design and its builds, which had the same treatment and are built into
the specification. Rows 50 to 57 came from a review of the plan of the reset change (rows 45 to
49) against the specification, before its layout run, and row 58 from that run. Row 59 was found in the
design after release 1.3.

Testbench runs are those of ``make bench``, which all pass on the RTL as built, and the clock mux
bench is ``make mux-bench``. Rows 11 to 16 name the script or constraint that builds the fix and
the flow run that measured it. Flow runs are recorded in runs/ and give F1 at SS unless they say
otherwise. Their figures from placement or global-route parasitics are estimates, and so is every
figure that rests on the typical-only SRAM views. A row with no run is not covered until that run
is made.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - PM samples of 135 and then 225 degrees (24576, -24576) are averaged by the interpolator.
       The lanes read 110, 40, -40 and -110 degrees instead of about 144, 167, -167 and -143, an
       error of 127 degrees with wideband splatter at every such step.
     - serious
     - PM samples are unwrapped before the interpolator (shortest signed 16-bit step, summed in
       26 bits), and the result is used modulo one turn.
     - pm (steps of 24576 and -24576 both ways, every group against the model)
   * - 2
     - Each engine takes its FTW through its own AHB write and handshake, at least 9 core cycles
       apart. After a 100 MHz hop in F1 every cycle of offset leaves 32 degrees of lasting phase
       error between the channels.
     - moderate
     - With ``CTRL.SYNC_APPLY`` set, an apply takes effect at the next ``dac_sync``.
     - sync_apply (each hop active at S + 2 of its own ``dac_sync``, whatever the time of
       its AHB write)
   * - 3
     - Loading the phase at the first read leaves 7 older samples in the interpolator and prefix
       stages. With FM samples of 16000 and FM_SHIFT 24, a channel that last stopped
       mid-waveform starts 9.6 degrees away from a fresh one, for good.
     - moderate
     - Invalid groups carry zeros, so the histories are clear at a start, and a start waits for
       the drain to end. The load acts when the first group reaches the loop (see row 17).
     - restart (a start after a run stopped mid-segment matches a fresh start, and a
       ``dac_sync`` during the drain starts nothing)
   * - 4
     - Lane phases formed as P + s_k in the next stage add s_k of one group to P of the next,
       so every sample is ahead by s_3.
     - minor
     - Lanes 0 to 2 add beside the loop from the same P, and lane 3 takes the loop's sum. The
       latency drops to 18 cycles and the PM delay follows it.
     - workload (FM_SHIFT 26 and a non-zero FTW, every group against the model)
   * - 5
     - A segment starting at 4090, played as 16 samples, reaches offset 4105. As {half, offset}
       the read lands in the other half while the fill writes it, which breaks the single-port
       rule.
     - minor
     - Offsets wrap modulo 4,096 within the half.
     - segments (an entry at offset 4090, played as 16 samples)
   * - 6
     - A mode apply while playing can only wait, because playback never drains by itself. AHB
       answers ERROR after 64 hclk cycles and the request stays pending, so every later core
       access times out too, and the mode change lands later although firmware was told it
       failed.
     - serious
     - ``CTRL.RUN`` starts and stops playback. A MODE write is refused with ERROR and no side
       effect unless the core is idle, and the core checks again. A timed-out request stays up
       until its acknowledge, other core accesses answer ERROR at once meanwhile, and
       ``LATE_DONE`` records whether it took effect (see row 22).
     - mode_apply (MODE write while playing, then an FTW apply and a table read, then a table
       write with core_clk stopped that times out and completes with ``LATE_DONE``). No run
       reaches a refusal by the core itself.
   * - 7
     - With 300 words of a block in the fill half and 16 in the FIFO, core_rst_n alone clears
       both while the fabric goes on at word 316. That word becomes word 0 of the next half, and
       every later half is shifted by 1,264 samples until s_aresetn.
     - serious
     - The stream carries ``s_axis_tlast`` on the last word of every 1,024-word block, and after
       any reset the fill discards words up to and including the next ``tlast``.
     - core_reset, stream_reset (each alone in mid-block, with the samples played afterwards
       checked)
   * - 8
     - A start a fixed time after ``dac_sync`` either plays the stale content of half 0 or, if
       half 0 is being filled, reads and writes banks 0 to 3 in the same cycle.
     - serious
     - The sequencer reads only a half marked ready. With none it feeds zero samples at the same
       latency and counts an underflow.
     - segments (``dac_sync`` before any half is ready, zero feed, underflow count, then half 0
       from entry 0)
   * - 9
     - Clearing enable_b asynchronously while clk_b is high cuts a phase below 444 ps at every
       F2 core reset. Using the interlocked path instead hangs when PLL B has stopped.
     - moderate
     - core_rst_n does not reach the mux. The mux leaves the init through its interlocked path,
       and a stopped-clock detector clocked by the other clock releases a dead clock's enable.
     - clock mux bench (core_rst_n alone and the init in each mode, each clock stopped, 444 ps
       phase check)
   * - 10
     - hresetn clears the staging registers while the core's synchronized request is about to
       capture them, so FTW or coefficients can land as zeros or as a mix of old and zero bits.
     - moderate
     - A raised request stays up through hresetn until its acknowledge, and the staging
       registers clear only while no request is up, so the core applies the whole set or none.
     - ahb_reset (hresetn at 12 points across an immediate apply, both outcomes seen, never a
       mixed set)
   * - 11
     - At SS the pin, a three-gate mux and the trunk take 115 to 179 ps and an ideal tree to
       8,000 sinks 205 to 309 ps. That is 487 ps in RVT, 380 ps in LVT and 320 ps only in SLVT,
       against 350 ps.
     - serious
     - 120 ps for pin, mux and trunk and 200 ps for the tree. The mux ends in one AND-OR gate,
       and the mux and every clock buffer are SLVT (under 1,000 cells, inside the 28% cap).
     - ``flow/cts.tcl`` fixes the mux cells under the clock pins, removes the buffers the tree
       builder puts ahead of the mux and drives the trunk from an SLVT BUFx24, with SLVT tree
       buffers only. The final gate is an SLVT AO222x2 in the RTL. In grt-1 (global-route
       estimate) pin to mux output takes 48.6 ps, mux to trunk end 35.6 ps and the tree 130.0 to
       207.8 ps, for 292.0 ps of insertion and 77.8 ps of skew. F2 gives 289.0 ps and the same
       skew. cts-1 (placement estimate) gave 300.6 ps and 72.4 ps. In build-1 (extracted) pin
       to mux output takes 44.1 ps, mux to trunk end 34.6 ps and the tree up to 190.3 ps, for
       269.1 ps of insertion (267.2 ps in F2) and 56.5 ps of skew, and sign-off's clocks check
       passes (signoff-build1).
   * - 12
     - The SRAM input hold check is launch + clock-to-output + path >= SRAM clock + 50 + 8 ps.
       An SRAM clock 80 ps later than the flops fails by 37 ps at SS and needs about 58 ps of
       buffers on each of about 630 SRAM inputs at FF, some 2,000 buffers.
     - serious
     - The SRAM clock pins are placed 35 to 60 ps ahead of the flops, inside the 80 ps skew
       limit. The stage that drives the SRAM inputs has the room to pay for it.
     - ``flow/cts.tcl`` gives each SRAM clock pin its own SLVT BUFx8 and hangs it on the ungated
       tree level whose lead on the mean flop is nearest 35 ps without passing 50 ps
       (``SRAM_CLOCK_LEAD_PS``, ``SRAM_CLOCK_LEAD_MAX_PS``). In cts-1 (placement estimate) hold
       repair at both corners added 666 buffers, none on an SRAM input, and left 9.8 ps of hold
       slack. The leads were 4.4 to 49.7 ps there and 12.5 to 62.9 ps in grt-1 (global-route
       estimate), which added 62 hold buffers without a record of their loads. The stage now
       aims at 25 ps and stops at 40 ps. In build-1 (extracted) the SRAM clock pins lead the mean
       flop by 10.7 to 39.8 ps, and hold in F1 and F2 passes at every corner, by 3.1 ps at FF
       (signoff-build1).
   * - 13
     - A max delay of the destination period gives the core-to-s_clk read pointer 2.0 ns, more
       than two pointer steps. Bits routed 1.9 and 0.1 ns apart let s_clk capture 00010 while the
       pointer moves from 00001 to 00011, so the writer overwrites unread data while timing
       passes.
     - moderate
     - Gray pointer bits are bounded by the smaller of the two periods and held data by the
       destination period.
     - ``constraints/common.sdc`` bounds both Gray pointer synchronizers by the smaller of the
       core and s_clk periods and the FIFO words by the core period, with their hold checks cut.
       Sign-off's crossings check passes on the place-3 database (19 items). In place-4 only two
       endpoints fail in F1 and neither is a crossing (placement estimate). On build-1's routed
       layout the crossings check and setup in F1 and F2 at every corner pass (signoff-build1).
   * - 14
     - 650 ps of logic a stage with RVT scan flops leaves 35 ps for skew and clock OCV.
     - minor
     - 600 ps of logic a stage, with LVT flops on the longest stages and at the converter
       outputs.
     - Synthesis maps at 888.889 ps (``flow/config.mk``) and ``flow/place.tcl`` repairs setup
       in F1 with the SDC's derates. Flops stay RVT from synthesis (``FLOP_VT``), and no flow
       step makes the longest stages or the converter outputs LVT. place-4 (ideal clocks,
       placement estimate) ends at -10.7 ps on ``dac_sync``, then -6.9 ps from lane 0 into the
       equalizer, and the bank mux lane select meets by 11.1 ps. With the tree on place-3, WNS is
       -0.8 ps in cts-1 (placement estimate) and -12.1 ps in grt-1 (global-route estimate), where
       the worst path is inside ``u_interp``. Routed, build-1 missed by 23.2 ps in F1 before its
       ECO swapped three cells to a faster flavour, and then met by 4.4 ps at SS
       (signoff-build1).
   * - 15
     - The targets hold at SS, where 3% is 18.9 mV and each SRAM draws 6.35 mA, but the drop was
       judged at the typical corner.
     - minor
     - The specification's limits judge IR drop at SS.
     - The sign-off limits judge the drop at SS with 4 mW for each SRAM and 3% on each rail.
       signoff-build1 measures 0.95% on VDD and 1.94% on VSS, both worst at the table SRAM.
   * - 16
     - The north row with its halo and the 8.36 um table macro reaches x = 97.2 um, across the
       clock pins at the north centre.
     - minor
     - The table macro moves to the south edge, east of the south row.
     - ``flow/macros.tcl`` places the table (MY) back to back with bank 3 on the south edge, and
       ``flow/pins.tcl`` starts the test pins 10 um east of the centre, clear of it.
       ``make check-floorplan`` checks that the table is MY, on the south edge and just east of
       the south row, and that the clock pins are at the north centre. It passes on the place-3
       database and on the stitched and placed databases of place-4.
   * - 17
     - The phase load fired one cycle late, so a restart put out four samples at the old phase.
     - moderate
     - P holds PHASE while no valid group reaches the loop, so the first group sees P = PHASE.
     - restart, and every run, since each start is checked from its first group
   * - 18
     - A synchronized apply that waited on AHB for ``dac_sync`` either timed out or captured
       staging that was no longer held.
     - serious
     - The core captures the set into a pending copy, acknowledges at once and activates it at
       ``dac_sync``. ``STATUS.APPLY_PENDING`` shows it, a second apply replaces it, and
       core_rst_n clears it.
     - sync_apply (the apply completes within 8 wait states, staging writes after it do not
       reach the pending set, and a second apply replaces the first). No run covers core_rst_n
       with a set pending.
   * - 19
     - The select register ran on the dead clock, so the block could not switch away from a dead
       PLL.
     - serious
     - The select is held in hclk, is reset only by the init (both resets), and can be written
       under core_rst_n while the selected clock is reported stopped.
     - dead_clock (clk_a never runs, direct MODE write under core_rst_n, then F2 playback),
       clock mux bench (stopped clocks)
   * - 20
     - In scan mode the functional clocks could reach core_clk through the mux, depending on the
       state of the mux flops.
     - serious
     - Both functional enables are gated by NOT ``test_mode`` at the final gate, independent of
       any flop.
     - clock mux bench (test mode)
   * - 21
     - It was undefined whether an AHB reset alone stopped playback.
     - moderate
     - Playback continues through hresetn alone. The run state is held in core_clk,
       ``CTRL.RUN`` reads it back, and every write of RUN reaches the core.
     - ahb_reset (the output is checked through every hresetn, and ``CTRL.RUN`` reads 1 in an
       access in the first cycle after it)
   * - 22
     - A reading of the frozen design found that ``STATUS.LATE_REFUSED`` cannot be set from the
       ports. The core turns busy only through a CTRL write, whose idle flag reaches hclk before
       its acknowledge falls, so the register file refuses a MODE write itself and the core never
       refuses a timed-out access.
     - minor
     - LATE_REFUSED and its W1C decode are removed, and STATUS bit 7 is reserved (reads 0,
       ignores writes). After ``CORE_BUSY`` clears, LATE_DONE clear means that the late access
       did not take effect. The core's own idle check of a MODE request (row 6) stays.
     - mode_apply (a write of 1 to bit 7 leaves it 0 and LATE_DONE set), and the register file's
       unit bench (``make regs-unit``), in which a late MODE write that the core refuses leaves
       ``CORE_BUSY``, LATE_DONE and bit 7 clear
   * - 23
     - The init is the OR of the two reset pins (``init_n = hresetn | core_rst_n``). When one
       reset is asserted as the other is released, the gate can put out a short low pulse on
       ``init_n`` that returns the mode select to F1 and clears the clock mux's stopped-clock
       detectors, although the chip never meant an init.
     - moderate
     - The RTL is kept. An assertion of one of the two resets and a release of the other must be
       at least 2 ns apart (Integration notes, Reset order).
     - clock mux bench (in F2, core_rst_n released 2 ns before hresetn is asserted, and hresetn
       released 2 ns before core_rst_n is asserted: ``init_n`` never falls, the select and
       ``enable_b_status`` stay on clk_b, core_clk follows clk_b and every phase is at least
       444 ps)
   * - 24
     - With the mutant draw of seed 2, three register file mutants survived the testbench: the
       W1C decode of LATE_REFUSED stuck at 1, the reset value of the staging clear that follows
       hresetn inverted, and the acknowledge term of the time-out flag under hresetn dropped. The
       last two show only when hresetn ends with a request still up or in the cycle where its
       acknowledge has arrived.
     - minor
     - LATE_REFUSED is removed (row 22). ahb_reset adds a sweep in which an apply times out with
       core_clk stopped, hresetn is asserted, the core acknowledges while hclk stands still, and
       hresetn is released 0 to 3 hclk edges later. Each release checks LATE_DONE,
       ``CORE_BUSY`` and the staging registers.
     - ahb_reset. The mutant check catches 30 of 30 and 20 of 20 control mutants with seed 2 and
       29 of 30 and 20 of 20 with seed 1, whose survivor is the lane 2 parabola mutant listed
       with the testbench's known weaknesses (it changes no sample for any of the 65,536 phases)
   * - 25
     - CI took 27 minutes on a busy machine against a target of about 20, because its eight steps
       ran one after another although the function checks and the placement flow share no files.
     - minor
     - ``make ci`` runs two lanes side by side (tables, model, cases, mux bench and the function
       checks in one, the flow through global placement, the early run and the floorplan check in
       the other), each sign-off run with its own output folder. A step that never reports counts
       as failed.
     - ``make ci`` with one step that does not exist reports ``ci: 1 passed, 1 failed``. A full
       ``.ci/run`` at 6dc6b17 with an empty HOME took 23 min 21 s (8 of 8 steps passed) beside an
       eight-thread build, with the flow lane the longer of the two (global placement 12 min). With
       the third lane for the 1.1 sources, a full ``.ci/run`` in a fresh clone of aaa4902 with an
       empty HOME on an otherwise idle machine took 17 min 30 s (1,050 s, 10 of 10 steps passed). With
       the 1.2 steps (12 in all), ``.ci/run`` in a fresh clone of f395b79 with HOME unset took
       9 min 33 s (573 s, 12 of 12 passed) on the faster machine of build-10, otherwise idle.
   * - 26
     - The flow's scan-mode session gave no clock edge to the 940 registers behind clock gates,
       because OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so its
       hold repair never saw the paths that sign-off failed in build-2 (hold in S at FF, -2.0 ps).
     - serious
     - The flow reads its own scan-mode constraints (``constraints/s_flow.sdc``), which hold the
       scan flops' SE pins at 1 in place of ``scan_en``, and the tree stage stops, in F1 and in S,
       on a register left without a requirement. F1 and F2 have no such registers.
     - runs/scan-hold-1.rst: 940 registers untimed with ``s.sdc``, 0 with ``s_flow.sdc``. build-3
       passes hold in S at SS, TT and FF.
   * - 27
     - F1 setup at SS met by 3.0 ps only after the ECO in build-2. The accumulator's loop, the
       lanes' parabola stage and the interpolator's sums lost about 50 ps to skew between leaf
       clusters of one unit, with RVT flops at both ends.
     - moderate
     - The tree stage swaps every scan flop on a path with less than 30 ps of setup slack for its
       LVT twin (777 flops in build-3, the converter outputs among them), as the plan's stage
       budget asks.
     - runs/margin-1.rst: global route -14.8 ps with 31 failing endpoints in build-2, -4.0 ps with
       2 in build-3. The skew inside one unit remains and is not built out.
   * - 28
     - In build-3 three scan_out port nets broke the 320 ps slew limit at sign-off (344 ps). Their
       drivers stand at the chain's last flop, far from the south edge, and the global-route
       stage's timing repair had taken the first repair's repeaters off them.
     - moderate
     - The global-route stage sizes up each scan_out port driver within 10% of the limit (BUFx6f)
       after its timing repair.
     - build-3's database: four drivers sized, slew 82 to 105 ps. The closing build's electrical
       check.
   * - 29
     - An ECO that adds cells to the routed layout does not route clean. Three tries
       (runs/eco-1.rst, runs/eco-2.rst) left metal spacing violations on M1 and M2 that later
       router passes did not clear, a fourth with a wider reroute (runs/eco-3.rst) gave no
       result, and a fifth on the release layout (runs/eco-4.rst) stopped at 178. The router
       reports 165 of those on the same layout with nothing changed, so a hold miss found after
       routing cannot yet be repaired there.
     - moderate
     - The cell round is a scripted stage, off by default. Hold in every mode is repaired before
       routing, where the flow now sees every register, and the ECO swaps thresholds only.
     - Not covered. The open item is listed in the README.
   * - 30
     - Release 1.1 change request. COUNTERS is read once a frame, but in 1.0 the counts saturate
       at 0xFFFF and only core_rst_n clears them, so after one long run every read returns
       0xFFFF and a new underflow cannot be seen.
     - serious
     - The core access that serves a COUNTERS read clears both counts at the edge that returns
       them, and an event of that cycle is the first count of the next read (doc/interface.rst,
       COUNTERS). The change is confined to the counters of awg_core_cfg and is made as a
       functional ECO on the routed 1.0 layout (eco/).
     - The counters run of the 1.1 bench, which fails on 1.0's netlist, and the three faults of
       the change planted under sign-off's faults check (runs/release-1.1.rst).
   * - 31
     - Without a design description of its own, sign-off's rtl, bench, gatesim, coverage and
       mutants would judge the 1.1 layout against the 1.0 RTL and never run the new tests.
     - serious
     - ``make eco-source`` applies ``eco/*.patch`` to a copy of the tree in build/eco/src and writes
       build/eco/design.json with the copy's paths, which signoff/awg-1.1.toml reads, together
       with the patched RTL's netlist as files.synth.
     - The 1.1 sign-off run: twelve bench runs on the patched RTL and both netlists, and equiv
       and rtl against the patched RTL (runs/release-1.1.rst).
   * - 32
     - LATE_DONE cannot tell firmware that a COUNTERS read cleared the counts unread when its
       request completes in the core during hresetn, because hresetn holds LATE_DONE clear.
     - moderate
     - The first COUNTERS read after any hresetn may lack counts, and firmware treats it as a
       partial frame (doc/interface.rst, COUNTERS).
     - The counters run: a read whose request is up at hresetn completes inside the reset with
       LATE_DONE and CORE_BUSY clear, and the first read after it returns 0 after 3 framing
       errors.
   * - 33
     - The bench may hold twelve runs, eleven are used, and all runs must stay under 40 s
       together, so every COUNTERS case, saturation included, must fit in one short run.
     - minor
     - One counters run, with s_clk at 2 GHz so that one framing error arrives each core cycle
       from one-word blocks (65,535 in about 60 us) and a 16-sample half replayed for underflows.
     - The whole 1.1 bench takes 5.4 s on the RTL (counters 1.75 s) and 42.8 s on the patched
       RTL's netlist, all four starts passing.
   * - 34
     - A router pass over the unchanged 1.0 layout reports about 165 spacing violations between
       the rails and the roots of the gated clock trees, which stopped every cell-adding ECO
       round. The tree builder gives those roots a rule that doubles the spacing, the route
       stage tapers them to the default rule at their pins, and a router that reads the routed
       database back holds the tapered paths to the rule.
     - serious
     - No rule of the LEF or the kit is broken there (runs/router-1.rst). The ECO's route sets
       the rules of the untouched rule nets aside, routes the changed nets, and puts the rules
       and those nets' original wires back.
     - runs/router-1.rst: sign-off's drc draws over 16 of the 28 windows that hold the places.
       The ECO's route ends at 0 violations, and the control pass with the rules kept gives 165
       on 1.0 and 170 on 1.1, the 5 more between new wires and root nets (runs/release-1.1.rst).
   * - 35
     - A rerun of 1.0's threshold-swap session rewrites 7_eco with the same content and a new
       date, which would restart every ECO stage after it.
     - minor
     - The ECO starts from copies of 7_eco that are renewed only where the content differs, and
       ``make eco-start-check`` holds the copies' SHA-256 to the 1.0 hand-off MANIFEST
       (eco/release-1.0.MANIFEST).
     - runs/release-1.1.rst.
   * - 36
     - flow/eco.tcl copies the SPEF with its source's date, so ``make signoff`` runs 1.0's
       threshold-swap session twice.
     - minor
     - eco.tcl is a 1.0 script and stays as it is, and the rerun gives the same layout. The ECO's
       own swap stage (eco/swap.tcl) gives its copy the current time.
     - runs/release-1.1.rst.
   * - 37
     - The hand-off SDCs source the sign-off command's helper file by its install path and call
       ``at_mean_arrival``, so a chip team cannot read them as delivered.
     - moderate
     - ``make handoff`` writes each mode's SDC once a corner, with the reference pin that the
       helper chose written in and the helper gone, because the register nearest the mean arrival
       differs between SS, TT and FF.
     - ``make handoff-check``: every port's setup and hold slack with the written files equals the
       source constraints' within 0.001 ps in F1, F2 and S at SS, TT and FF on build-5's layout,
       and ``make handoff-faults`` fails on one reference pin changed.
   * - 38
     - Sign-off's drc draws 52 of the die's 260 windows. Two further draws on the 1.0 layout found
       ``M6.W.3`` at two short M6 pieces of the core_clk trunk, 64 nm tall, where the trunk rule's
       double width drops through V5 and V6. The default draw does not hold them. Every trunk
       shape at that width, 77 um on M6 and M7, is outside the LEF's width table, so a full DRC
       stops on the 1.0 and 1.1 GDS.
     - serious
     - Release 1.2 routes the trunk again at the default width with the doubled spacing kept
       (doc/plan.rst, Trunk rule), as a metal-only change on 1.1's layout.
     - ``make trunk-widths`` over the whole die fails on 1.1 and passes on 1.2, and drc draws
       over every trunk window (runs/release-1.2.rst).
   * - 39
     - The 1.1 route leaves the wires of the nets outside the patch as they were, but extraction
       of the routed database gives another capacitance for 2,400 nets, and the ports lose 0.4 to
       2.1 ps of hold and 1.2 ps of F2 converter setup against 1.0.
     - minor
     - The patch gave test_mode one more pin, so the route made that 236 um net anew across the
       die, and every changed net lies within 5 um of a rerouted wire. 1.1 stays as released, and
       the margin stays given away. Every mode and corner still passes.
     - runs/release-1.2.rst: DEF round trips extract unchanged, and 1.2's route, which reroutes
       core_clk alone, leaves 58,866 of 59,295 nets' parasitics exactly as they were.
   * - 40
     - A [frozen] layers list of M1 to M4 fails on the trunk's own via stacks and pin paths, since
       core_clk's driver and loads have pins on M1 and the new rule relabels its paths.
     - serious
     - signoff/awg-1.2.toml lists every routing layer, M1 to M7, and excepts core_clk with its
       reason.
     - The 1.2 sign-off: frozen judged, 17 of 17, every layer unchanged outside core_clk.
   * - 41
     - The record check of a new configuration finds no row of its name in runs/signoff.csv, and
       ``--record`` cannot be given with ``--release``.
     - serious
     - As for 1.1: one ``--record`` run on the 1.2 layout and its rows committed first, then the
       clean ``make signoff``, then ``--release``.
     - runs/release-1.2.rst: build-8's record run, build-10's clean ``make signoff`` and the release
       run after it.
   * - 42
     - New tests in ``eco/*.patch`` would change the 1.1 sources that signoff/awg-1.1.toml reads, and
       with them 1.1's bench, mutants, coverage and record.
     - moderate
     - The 1.2 tests are eco/trunk/bench-tests.patch, outside that wildcard. ``make
       trunk-source`` applies it to a further copy in build/trunk/src with its own design
       description, which signoff/awg-1.2.toml reads.
     - 1.1's sign-off in build-9, record included, and the seed-4 mutant draw on the 1.2 sources.
   * - 43
     - The 1.1 record gives only eight digits of its database's and DEF's SHA-256, and no GDS body
       hash, so 1.2's start cannot be held to 1.1's hand-off.
     - moderate
     - eco/trunk/release-1.1.MANIFEST holds the full sums of build-7's 1.1 layout and views, which
       match the recorded prefixes, and eco/trunk/release-1.1.gds-body.sha256 its GDS body hash.
     - ``make trunk-start-check``, which fails on a GDS with one byte changed.
   * - 44
     - A 96 nm trunk is not in the width table either, and beside a wire over 33 nm the LEF asks 72
       nm of spacing, so it would push neighbours off their tracks.
     - serious
     - The default width, 32 nm, with the doubled spacing kept, since the trunk's delay does not
       need more (doc/plan.rst, Trunk rule).
     - The trunk's delay and the converter port's slacks before and after, and ``make
       trunk-tracks``: 1 of the 24 tracks within two pitches of the trunk used, on 1.1 and on 1.2
       (runs/release-1.2.rst).
   * - 45
     - After core_rst_n, ``dac_data`` carries two more non-zero groups while ``dac_valid`` is 0,
       because the output register has no reset and ``data_e17`` is cleared only through
       ``valid_e16``.
     - moderate
     - ``dac_data`` is cleared by the core reset together with ``dac_valid``.
     - Bench monitor in every run: ``dac_data`` is 0 whenever ``dac_valid`` is 0 once the core reset
       has acted (core_reset failed before). Sign-off fault ``dac_data_no_reset``.
   * - 46
     - hresetn falls just before the hclk edge that raises an apply. The synchronized hresetn is a
       term of ``raise`` and of ``staging_clear``, so the staging registers can clear at the edge at
       which the request rises, and the core applies FTW 0, PHASE 0, MOD 0 and pass-through taps
       while playing. The same window can raise the request without its payload.
     - serious
     - The register file takes hresetn through the synchronizer's output that asserts at an edge.
       Only the request itself takes it at once, the payload gate has no reset term, and the staging
       registers clear one edge later, so a request that rises carries the whole staged set.
     - ``make split-bench``: hresetn_apply (a cleared set applied before) and hresetn_apply_at_once.
   * - 47
     - s_aresetn falls just before the core edge that takes word 1,023. ``fifo_valid`` has the
       synchronized stream reset as a term, which reaches ``fill_half`` and ``half_ready`` on
       different sides of the edge. The fill then waits for a half that the sequencer never
       releases, until core_rst_n.
     - serious
     - The FIFO read side and the fill's framing take the stream reset asserted at an edge.
     - ``make split-bench``: s_aresetn_block (0 swaps and 4 underflows in four passes before). Sign-
       off fault ``stream_reset_at_once``.
   * - 48
     - core_rst_n falls just before an hclk edge while a core access waits. ``core_reset_h`` moves
       ``bus_state`` from WAIT to ERROR, two bits at once, and sets ``hresp``, so a split gives OKAY
       for a dropped access or a one-cycle ERROR.
     - moderate
     - The register file takes core_rst_n through the output that asserts at an edge.
     - ``make split-bench``: core_rst_n_access (OKAY before).
   * - 49
     - The segment table macro's enables have the core reset as a term, so an assertion near an edge
       can move chip and write enable inside the macro's setup window while an entry is written.
     - moderate
     - The enables take no reset term. In reset the prefetch reads entry 0 and no write is taken.
     - Sign-off timing: every path into the macro's pins is a synchronous path with setup and hold
       checks.
   * - 50
     - With hresetn taken only at an edge, a core write whose data phase meets the assertion raises
       its request at the first edge after it, with whatever ``hwdata`` the master drives in reset.
     - serious
     - The request takes hresetn at once (row 46).
     - hresetn_apply in ``make split-bench``, and the bench's ahb_reset run, which asserts hresetn
       at 12 points across an apply.
   * - 51
     - The core cleared its response registers at the first core edge of core_rst_n, so an access
       whose acknowledge had already crossed could complete with a response that was being cleared.
       A TABLE read could answer OKAY with data 0.
     - moderate
     - The response registers keep their value through the core reset, and such an access completes
       normally (interface specification, Core accesses).
     - ``make split-bench``: core_rst_n_response sweeps the assertion across a TABLE read in
       0.37 ns steps. It answers OKAY with the entry at each of the 22 points whose acknowledge
       reaches the register file by the first hclk edge (11 of them with the acknowledge in the
       synchronizer), and ERROR at the rest. A copy whose core clears its response at the reset
       answers OKAY with 0 at 21 points.
   * - 52
     - If the two outputs of one synchronizer each sample a metastable first stage at the release,
       they can release one edge apart, and a transfer can be taken while ``hreadyout`` is still
       forced low.
     - moderate
     - Both outputs are released by the second stage. The output asserted at an edge is the OR
       of the second stage and a plain third stage, so the first stage feeds one flop only. It
       could still fall at once if the reset came back within a cycle of its release, so a reset
       must stay released for three cycles (interface specification, Resets seen at the ports).
     - Bench ahb_reset (``hreadyout`` rises at the third hclk edge after the release) and the four-
       state reset check.
   * - 53
     - A reset pulse shorter than one cycle of the slower clock that it clears. With core_rst_n the
       core leaves reset while the register file still holds a request raised at the first hclk
       edge, and runs it while the bus answers ERROR. With s_aresetn the FIFO read side leaves reset
       before the write side has cleared.
     - moderate
     - Each reset must be held for two cycles of the slowest clock that it clears (interface
       specification, Resets seen at the ports).
     - None. The benches hold every reset longer, and a shorter pulse is outside the specification.
   * - 54
     - Taking hresetn only at an edge would drop ``hreadyout`` one edge later than specified.
     - moderate
     - ``hreadyout`` and ``hresp`` take hresetn at once.
     - Bench ahb_reset and mode_apply, whose check of the AHB port in reset failed with the response
       on the registered reset.
   * - 55
     - With the reset term removed from ``fifo_valid`` alone, a split among the read side's own
       registers at the assertion edge can take a stale FIFO entry as word 1,023 at the next edge.
     - moderate
     - The whole read side takes the reset asserted at an edge, not only that term.
     - s_aresetn_block in ``make split-bench``, and the stream unit bench (``make control-unit``).
   * - 56
     - A TABLE write times out because its core clock died with the access taken. Since the macro's
       enables take no reset, the frozen access is written at the first edge of the other clock
       after core_rst_n.
     - minor
     - Stated: such a write may have reached the macro (interface specification, Core accesses).
     - None.
   * - 57
     - Windows that remain: an assertion inside the capture window of the registered stage can
       resolve late, and ``dac_valid`` and ``dac_data``, both on the reset asserted at once, can
       take the assertion edge apart for one cycle.
     - minor
     - Accepted. The registered stage has most of a core cycle to resolve before its loads see it.
       The converter ignores ``dac_data`` while ``dac_valid`` is low, and a group taken at the
       assertion edge is the last one of the reset.
     - None.
   * - 58
     - The plan's output asserted at once, the first stage ANDed with the second, fed logic from
       the first stage directly. Sign-off's crossings check requires a synchronizer's first stage
       to feed one flop of its own clock and nothing else, and failed the core, hresetn and init
       synchronizers on the first layout.
     - moderate
     - The output asserted at once is the second stage, as before, and the output asserted at an
       edge is the OR of the second stage and a plain third stage (row 52).
     - Sign-off's crossings check on the release layout (runs/release-1.3.rst).
   * - 59
     - In F2 with the engine playing, clk_b stops and the init follows within 16 clk_a cycles. The
       init holds the clk_b detector cleared, and request_a needs the clk_b chain at 0, which a
       stopped clk_b cannot clear. core_clk has no edge in the init, and ``dac_valid`` and
       ``dac_data`` keep the last group until clk_b is reported stopped after the init. A
       power-up before PLL B runs, with a clk_b enable flop up at 1, does the same.
     - moderate
     - The init clears the clk_b chain asynchronously at its eighth clk_a edge, when a running
       clk_b has already emptied it, so core_clk rises on clk_a by the init's eleventh clk_a
       edge (specification, Clocks and the clock mux).
     - Clock mux bench (power-up without clk_b, enable flops forced to 1, and four inits 0 to 10
       clk_a cycles after clk_b stops low or high, each with the 444 ps phase check), bench
       f2_stream (an init three clk_a cycles after clk_b stops while playing in F2).
