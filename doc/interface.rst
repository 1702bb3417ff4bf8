=====================================
Ratnapura-AWG interface specification
=====================================

Ports
=====

The block has a converter port on the east edge, the stream port on the west edge, AHB-Lite and
the clocks on the north edge and the test port on the south edge. The arithmetic, pipeline
timing, run control and applies behind them are defined in the Ratnapura-AWG specification, and
this note refers to its sections by title.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_a
     - in
     - 1
     -
     - PLL A, 1.125 GHz, core clock in F1
   * - clk_b
     - in
     - 1
     -
     - PLL B, 983.04 MHz, core clock in F2
   * - scan_clk
     - in
     - 1
     -
     - test clock, 200 MHz, used only in S
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - AHB clock, 250 MHz
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - hsel
     - in
     - 1
     - hclk
     - slave select
   * - haddr
     - in
     - 12
     - hclk
     - byte address
   * - htrans
     - in
     - 2
     - hclk
     - NONSEQ and SEQ are transfers, IDLE and BUSY are not
   * - hwrite
     - in
     - 1
     - hclk
     - 1 for a write
   * - hsize
     - in
     - 3
     - hclk
     - only 3'b010 (word) is legal
   * - hwdata
     - in
     - 32
     - hclk
     - write data
   * - hready
     - in
     - 1
     - hclk
     - previous transfer done, from the interconnect
   * - hreadyout
     - out
     - 1
     - hclk
     - 0 inserts a wait state
   * - hrdata
     - out
     - 32
     - hclk
     - read data
   * - hresp
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - s_clk
     - in
     - 1
     -
     - stream clock, 500 MHz
   * - s_aresetn
     - in
     - 1
     - async
     - stream reset, active low
   * - s_axis_tdata
     - in
     - 64
     - s_clk
     - four 16-bit samples, sample 0 in [15:0]
   * - s_axis_tvalid
     - in
     - 1
     - s_clk
     - word offered
   * - s_axis_tready
     - out
     - 1
     - s_clk
     - word accepted when high with tvalid
   * - s_axis_tlast
     - in
     - 1
     - s_clk
     - last word of a 1,024-word block
   * - dac_data
     - out
     - 56
     - core
     - lane k on [14k+13:14k], two's complement, lane 0 earliest
   * - dac_valid
     - out
     - 1
     - core
     - 1 when ``dac_data`` carries a valid group
   * - dac_sync
     - in
     - 1
     - core
     - start and apply strobe from the converter, synchronous to the core clock
   * - test_mode
     - in
     - 1
     - static
     - 1 only in S
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs, low while ``scan_en`` is 0

``dac_sync`` is timed as a synchronous port and registered at the port. It is not synchronized,
so it must meet the port timing below.

Port timing
-----------

Delays are given against the named clock. Each clock has a setup uncertainty of 3% of its period
and a hold uncertainty of 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 20 18

   * - Ports
     - Reference
     - Max input and output delay
     - Min delay
     - Driver, load
   * - ``dac_*``, F1
     - the converter's capture clock, 200 ps after the block's clock pins
     - 65% of 0.8889 ns (578 ps)
     - 0
     - BUFx4, 20 fF
   * - ``dac_*``, F2
     - the converter's capture clock, 200 ps after the block's clock pins
     - 65% of 1.0173 ns (661 ps)
     - 0
     - BUFx4, 20 fF
   * - ``s_axis_*``
     - s_clk
     - 45% of 2 ns (0.9 ns)
     - 0
     - BUFx4, 10 fF
   * - AHB
     - hclk
     - 50% of 4 ns (2 ns)
     - 0
     - BUFx4, 10 fF
   * - scan and any other port
     - its clock
     - 50% of the period
     - 0
     - BUFx4, 10 fF

Converter port
==============

Every core cycle carries one group, which is four samples on ``dac_data`` with ``dac_valid``
high while playing, or zero with ``dac_valid`` low otherwise. Playback starts 20 cycles after the edge that
registers ``dac_sync``, and a sample leaves the port 18 cycles after its SRAM read, in F1 and in
F2 (specification, Pipeline and latency, and Run control).

``dac_sync`` is used in two ways. An armed engine starts at the first registered ``dac_sync``
once any drain has ended, and a pending apply becomes active two edges after the first
registered ``dac_sync`` that is at least two edges after its capture. Outside these two cases the
input is ignored, and a pulse during a drain starts nothing. It must be a single-cycle pulse.
With the input held high, a synchronized apply captured at C becomes active at C + 4, so each
channel would hop at its own time.

Stream port
===========

The port is an AXI4-Stream slave with ``tdata``, ``tvalid``, ``tready`` and ``tlast`` only. A word
is taken at an s_clk edge with ``tvalid`` and ``tready`` both high. Words go through a 16-word
FIFO into the fill controller (specification, Stream framing and fill).

* ``s_axis_tready`` is high when the FIFO has room and its write side is out of reset. Both
  s_aresetn and core_rst_n hold the write side in reset.
* ``s_axis_tready`` falls when the FIFO fills, which happens when no half is free to fill.
* The stream is framed in blocks of 1,024 words with ``tlast`` on word 1,023. After any reset
  that clears the fill side, words are discarded up to and including the next ``tlast``, so a
  source that starts at a block boundary sends one framing word with ``tlast`` first. Framing
  errors and the fill order are defined in the specification (Stream framing and fill).

AHB-Lite port
=============

The register file is an AHB-Lite slave on hclk. A transfer is taken in its address phase when
``hsel``, ``hready`` and ``htrans[1]`` are all high. A write takes ``hwdata`` at the rising hclk
edge that ends its data phase.

* Only word accesses are legal (``hsize`` = 3'b010, ``haddr[1:0]`` = 0). Any other size or
  alignment answers ERROR with no effect and no wait state before the ERROR.
* ERROR is the usual two-cycle response: ``hreadyout`` low with ``hresp`` high, then both high.
* Unmapped addresses read 0 and ignore writes, with OKAY.
* Local accesses (STATUS, MODE read, CTRL read, staging registers) complete with no wait state.
* Core accesses (below) hold ``hreadyout`` low until the core answers.

Core accesses
-------------

These accesses need the core and cross into core_clk through one request and acknowledge
crossing whose payload is held. Only one is in flight at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Core action
   * - CTRL write
     - RUN and SYNC_APPLY both written in the core, every write reaches the sequencer
   * - APPLY write
     - staged set captured (specification, Applies)
   * - MODE write
     - accepted only when the core is idle (see `Mode select`_)
   * - COUNTERS read
     - both counts read in core_clk and cleared in the same core cycle (see `COUNTERS`_)
   * - TABLE read or write
     - one access to the segment table macro

A core access answers OKAY when the core acknowledges it, or ERROR when the core refuses it (a
MODE write that finds the core busy). The register file waits for the acknowledge for 64 wait
states. If none has arrived by then, it gives the two-cycle ERROR, so a stopped core clock cannot
hang the bus. The request then stays up until its acknowledge arrives, and meanwhile:

* ``STATUS.CORE_BUSY`` is 1,
* every core access answers ERROR after one wait state, with no effect,
* every write to a staging register answers ERROR with no wait state and no effect, because the
  held payload must not change,
* every other access is served normally.

When the late acknowledge arrives, ``CORE_BUSY`` clears and ``STATUS.LATE_DONE`` is set if the
access took effect. After ``CORE_BUSY`` clears, LATE_DONE set means that the late access took
effect and LATE_DONE clear means that the core refused it, so firmware clears LATE_DONE while
``CORE_BUSY`` is 1. A late access takes its full effect, so a late MODE write that the core
accepts changes the select at that point, and a late COUNTERS read clears the counts although
its data never reaches the bus.

The register file sees core_rst_n from the first hclk edge after the assertion to the second hclk
edge after the release. Meanwhile a core access answers ERROR with no effect after four wait
states. The wait lets an access that meets the end of the reset go ahead once the register file
sees the release. A request raised by the first hclk edge after the assertion is dropped on both
sides. Its access, if still on the bus, answers ERROR, and LATE_DONE is not set.

If its acknowledge has reached the register file by the first hclk edge after the assertion,
the access completes normally, because the core keeps its response through the reset (a COUNTERS
read returns OKAY with the counts from before the reset). A core access that meets the assertion
and answers ERROR may still have been performed by the core, so a TABLE write answered ERROR this
way may have reached the macro, and so may a timed-out TABLE write that core_rst_n ends. Any
other such access has no effect.

Registers
=========

Offsets are byte offsets on ``haddr``. Staged registers are read back as staged, not as active.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 16 38

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW, core access on write
     - 0 (core_rst_n)
     - [0] RUN, [1] SYNC_APPLY
   * - 0x004
     - STATUS
     - RO, bit 6 W1C
     - see below
     - status
   * - 0x008
     - MODE
     - RW, core access on write
     - 0 (init)
     - [0] SELECT
   * - 0x00C
     - MOD
     - RW, staged
     - 0 (hresetn)
     - [0] PM, [12:8] FM_SHIFT, [16] DITHER
   * - 0x010
     - FTW_LO
     - RW, staged
     - 0 (hresetn)
     - FTW[31:0]
   * - 0x014
     - FTW_HI
     - RW, staged
     - 0 (hresetn)
     - [15:0] FTW[47:32]
   * - 0x018
     - PHASE_LO
     - RW, staged
     - 0 (hresetn)
     - PHASE[31:0]
   * - 0x01C
     - PHASE_HI
     - RW, staged
     - 0 (hresetn)
     - [15:0] PHASE[47:32]
   * - 0x020
     - APPLY
     - WO, core access
     -
     - any write applies the staged set, reads 0
   * - 0x024
     - COUNTERS
     - RO, core access on read, cleared by the read
     - 0 (core_rst_n)
     - [15:0] underflow count, [31:16] framing-error count
   * - 0x100 + 4t
     - EQ0_TAP[t]
     - RW, staged
     - t = 0: 16'h4000, else 0
     - [15:0] h_t of set 0 (F1)
   * - 0x140 + 4t
     - EQ1_TAP[t]
     - RW, staged
     - t = 0: 16'h4000, else 0
     - [15:0] h_t of set 1 (F2)
   * - 0x400 + 4i
     - TABLE[i]
     - RW, core access
     - not reset
     - segment table entry i = 0..255

Unused bits read 0 and ignore writes. Writes to read-only registers are local and ignored with
OKAY. The equalizer taps are decoded for t = 0..7. Taps with t >= ``EQ_TAPS`` read 0 and ignore
writes, and count as staging registers under `Core accesses`_. The TABLE entry format and the
FTW, PHASE, MOD and tap arithmetic are in the specification (Segments, Accumulator, Sine lane,
Equalizer). The SRAM contents are not reset, so firmware writes every entry it uses.

CTRL
----

CTRL lives in the core and reads back through synchronizers. A read returns CTRL and STATUS bits
0 to 5 as the core held them at the hclk edge before the one that takes its address phase. Every
write carries both bits. To change SYNC_APPLY alone, write RUN with its current value. Run
control is defined in the specification (Run control).

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - IDLE
     - not armed, not playing, drained and ``dac_valid`` low
   * - 1
     - PLAYING
     - reads or zero feed in progress
   * - 2
     - ARMED
     - waiting for ``dac_sync``
   * - 3
     - APPLY_PENDING
     - a synchronized apply waits for ``dac_sync``
   * - 4
     - HALF0_READY
     - half 0 is ready or owned by the sequencer
   * - 5
     - HALF1_READY
     - half 1 is ready or owned by the sequencer
   * - 6
     - LATE_DONE
     - sticky, W1C: a timed-out core access later took effect
   * - 7
     -
     - reserved, reads 0 and ignores writes
   * - 8
     - CORE_BUSY
     - a timed-out core access is still outstanding
   * - 9
     - CLK_A_STOPPED
     - clk_a is reported stopped
   * - 10
     - CLK_B_STOPPED
     - clk_b is reported stopped
   * - 11
     - CLK_B_ACTIVE
     - the mux drives core_clk from clk_b
   * - 12
     - CORE_RESET
     - core_rst_n is asserted, as seen in hclk

Bits 0 to 5 come from core_clk through synchronizers (see `CTRL`_). They and CTRL read 0 in a
read whose address phase ends between the second hclk edge after core_rst_n asserts and the third
after it rises, both included.
Bits 9 to 11 are reset only by the init. A late completion that sets bit 6 in the same cycle as
a W1C write to it leaves the bit set.

COUNTERS
--------

Both counts are 16 bits wide and saturate at 0xFFFF. Underflows and framing errors are defined
in the specification (Underflow, and Stream framing and fill).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Behaviour
   * - 1.0
     - A read returns both counts and leaves them. Only core_rst_n clears them.
   * - 1.1
     - The core access that serves a read returns both counts and clears both in the same core
       cycle. An underflow or framing error in that cycle is the first count of the next read,
       so no event is lost. core_rst_n still clears them, and between reads they saturate as
       in 1.0.

Firmware reads COUNTERS once a frame and gets the counts of that frame. A read that the register
file refuses, because core_rst_n is asserted or ``CORE_BUSY`` is 1, has no effect and clears
nothing.

Two kinds of read clear the counts without returning them:

* A read that times out. It completes when the core clock runs again and clears the counts, and
  ``STATUS.LATE_DONE`` is then set as for any late access that took effect. LATE_DONE set after
  a timed-out COUNTERS read means that the counts up to its completion were lost.
* A read whose request is up when hresetn asserts. The transfer is dropped, but the request
  completes in the core and clears the counts. If it
  completes before hresetn ends, LATE_DONE stays clear, because hresetn holds it clear. The first
  COUNTERS read after any hresetn may therefore lack counts, and firmware treats it as a partial
  frame. If the request is still up when hresetn ends, it is a timed-out read as above.

Mode select
-----------

``MODE.SELECT`` (0 for clk_a and F1, 1 for clk_b and F2) is a register in hclk that drives the
clock mux and picks the equalizer set. It is reset only by the init (hresetn and core_rst_n
asserted together). A read returns the select, and ``STATUS.CLK_B_ACTIVE`` shows the branch that
is actually on.

The register file refuses a MODE write itself when ``STATUS.IDLE`` reads 0, and the core checks
again when it takes the request, because IDLE reaches hclk through a synchronizer and may be
stale. The first matching row applies.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - MODE write when
     - Outcome
   * - core_rst_n is asserted and the selected clock is reported stopped
     - the select is written directly in hclk, OKAY after one wait state
   * - ``STATUS.IDLE`` reads 0 (armed, playing, draining, or core_rst_n asserted or just
       released)
     - ERROR after one wait state, no change
   * - the core is idle and its clock runs
     - core access, OKAY, the select changes when the acknowledge arrives
   * - ``STATUS.IDLE`` read 1, but the core is busy when it takes the request
     - ERROR, no change
   * - the selected clock has stopped and core_rst_n is not asserted
     - ERROR after the time-out, no change (see `Core accesses`_). If the clock runs again, the
       core checks the request then and the select changes if it accepts.

Writing the current value follows the same rules.

Resets seen at the ports
========================

Each reset is asserted asynchronously and released synchronously. The port outputs that it
affects go idle at the first edge of their clock after the assertion. The specification (Resets)
says what each reset clears and at which edge. Each reset must be held asserted for at least two
cycles of the slowest clock that it clears (8 ns for core_rst_n and hresetn, 4 ns for
s_aresetn), and once released it must stay released for at least three such cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Reset
     - Converter port
     - Stream port
     - AHB port
   * - core_rst_n
     - ``dac_valid`` and ``dac_data`` are 0 from the first core edge. ``dac_sync`` is ignored.
     - ``s_axis_tready`` is low from the first s_clk edge after the assertion.
     - Local accesses are served. While the register file sees the reset, STATUS reads
       CORE_RESET = 1 and core accesses answer ERROR with no effect, apart from one that meets
       the assertion (see `Core accesses`_). A refused COUNTERS read clears nothing.
   * - s_aresetn
     - Playback goes on.
     - ``s_axis_tready`` is low from the first s_clk edge after the assertion. The half being
       filled is dropped.
     - Unaffected.
   * - hresetn
     - Playback goes on with the active settings.
     - Unaffected.
     - ``hreadyout`` and ``hresp`` are low from the first hclk edge after the assertion, and no
       transfer is taken after it. A transfer whose address phase ends at that edge has no
       effect. It raises no request, and its data phase is cut. LATE_DONE and the time-out
       state clear, and the staging registers clear once no request is up. A core access in
       flight is dropped on the bus, and a request it has raised completes in the core (see
       `Requests that meet`_). A COUNTERS read that completes this way clears the counts unread
       (see `COUNTERS`_).

hresetn and core_rst_n asserted together are the init. It moves core_clk to clk_a by its
eleventh clk_a edge, whether clk_b runs, has stopped or has not started since power-up, so
``dac_valid`` and ``dac_data`` are 0 from that edge until the init ends.

An access in the first cycle after a reset ends is served as follows.

* After core_rst_n: a core access completes normally, with more wait states than usual, because
  the register file waits up to four wait states for its synchronized view of the reset to
  clear. A MODE write is the exception. It is refused while ``STATUS.IDLE`` still reads 0, which
  lasts about four hclk cycles after the release, so firmware waits for IDLE first.
* After hresetn: ``hreadyout`` is low after the first and second hclk edges after hresetn rises
  and rises at the third. The first transfer waits for it and is then served normally.
* After s_aresetn or core_rst_n: ``s_axis_tready`` rises at the second s_clk edge after the later
  of the two resets rises. A word offered earlier waits. The first words are discarded up to and
  including the next ``tlast``.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as below. Where the order
is free, either outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - TABLE write and the sequencer's prefetch of the same entry
     - The prefetch has priority on the table macro, and the AHB access waits at most one core
       cycle (two if it is raised in the cycle of the previous grant). A write to the entry that
       was already prefetched makes the sequencer fetch it again. The old or the new entry is
       played (order free). An entry whose write was answered OKAY before the entry begins is
       played with the new value. The entry playing now is not changed until its next pass.
   * - TABLE read or write and any prefetch
     - The access takes the next free cycle of the macro.
   * - apply while playing
     - Allowed. Every active copy changes at one edge A, and each setting first acts at its own
       stage (specification, Applies). A new FTW changes the slope from one group on and never
       the phase. PHASE acts at the next start. A change of MOD.PM while playing is allowed and
       the output follows the reference model, so firmware changes PM between runs for a clean
       start.
   * - MODE write while not idle
     - ERROR, no change, no side effect (see `Mode select`_).
   * - second synchronized apply while one is pending
     - The whole pending set is replaced. It becomes active at the first qualifying ``dac_sync``
       counted from the second capture. APPLY_PENDING drops during the capture and is 1 again
       two core cycles later.
   * - immediate apply while one is pending
     - The staged set becomes active at C + 2 and the pending set is discarded, so the apply
       written last wins. APPLY_PENDING clears at C.
   * - core_rst_n with an apply pending
     - The pending set is cleared and the active settings return to their reset values.
   * - hresetn with an apply pending, or with an apply in flight
     - A pending set is kept and activates as usual. An apply whose transfer had not yet raised
       its request when hresetn asserts is dropped with no effect. An apply whose request is up
       completes in the core with the whole staged set, because the staging registers do not
       clear while a request is up. If the request is still up when hresetn ends,
       CORE_BUSY reads 1 until the acknowledge and LATE_DONE is then set. If it completes during
       hresetn, LATE_DONE is not set. Either way the staging registers clear once the request has
       dropped.
   * - RUN = 1 written while draining
     - The engine is armed at once. A ``dac_sync`` registered before the drain ends is ignored,
       and the next one starts playback (specification, Run control).
   * - RUN = 0 written while draining
     - The drain goes on. An armed engine is disarmed.
   * - RUN = 1 written while playing or armed
     - No change.
   * - RUN = 0 written while idle
     - No change.
   * - fill and playback on one half
     - Cannot meet. The fill writes only a half that is neither ready nor owned by the
       sequencer, and the sequencer reads only a ready half that it owns until it swaps away.
       A released half becomes free to fill at the next edge.
   * - s_aresetn during a fill
     - The half being filled is dropped and refilled from word 0 of the next block. Ready and
       playing halves are kept.
   * - COUNTERS read and an underflow or framing error in the core cycle of the read
     - The read returns the counts from before that cycle, and the event is the first count of
       the next read.
   * - hresetn with a COUNTERS read in flight
     - A read whose request was raised completes in the core and clears the counts. If it
       completes during hresetn, LATE_DONE is not set and the first COUNTERS read after hresetn
       lacks those counts (see `COUNTERS`_).
   * - core access after a time-out
     - ERROR after one wait state, no effect, until the outstanding request completes (see
       `Core accesses`_). A COUNTERS read refused this way clears nothing.
   * - staging write after a time-out or after hresetn with a request up
     - ERROR, no effect, until the outstanding request completes.
   * - W1C of LATE_DONE in the cycle that sets it
     - The bit stays set.
