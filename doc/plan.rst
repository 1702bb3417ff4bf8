===============================
Ratnapura-AWG specification
===============================

Design
======

Ratnapura-AWG is the phase-modulation engine of one RF channel in the baseband ASIC of a vector
signal generator. The ASIC carries two of them. Modulation samples (16-bit frequency or phase
offsets) stream in from the waveform fabric, are held in a ping-pong playback memory, are played
out by a segment sequencer, interpolated by four and applied to a 48-bit carrier accumulator.
Four sine lanes turn four phases per core cycle into 14-bit samples, and an equalizer corrects
the converter's sinc roll-off and group delay. The converter itself sits outside the block.

The block is flat (level ``awg``, top module ``awg_top``) in ASAP7. It closes at SS (0.63 V,
100 C) with OCV, and hold is also met at FF. The core runs at 1.125 GHz in F1 and at 983.04 MHz
in F2, giving 4.5 GS/s and 3.93216 GS/s at the converter.

Data flow::

    s_axis --> stream_rx (FIFO) --> fill --> playback_mem (8 x 256x64)
                                                  |
                    sequencer (table 256x32) -----+  one sample address per cycle
                                                  v
                                        interp (x4 polyphase)
                                                  v
                                  accum (prefix sums, 48-bit loop)
                                                  v
                                        sine_lane x4  -->  equalizer  -->  dac_data[55:0]

The SRAMs are read every core cycle at the address of the sample being played, so every sample
sees the same read-to-port latency. One half of the memory fills while the other plays. The fill
half is only written and the playing half only read, so no single-port macro is ever asked for
both in one cycle.

Units
=====

Every unit is a module of its own, at full size from the first synthesis. Instance names are fixed
because the flow and the constraints find cells by them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Module
     - Clock
     - Job
   * - (top)
     - ``awg_top``
     - all
     - ports, clock and reset structure, test muxes
   * - ``u_clock_mux``
     - ``awg_core_clock_mux``
     - clk_a, clk_b, scan_clk
     - glitch-free core clock switch with scan bypass, stopped-clock detectors
   * - ``u_s_clock_bypass``, ``u_h_clock_bypass``
     - ``awg_clock_bypass``
     - s_clk, hclk
     - hand the stream and AHB clock roots to scan_clk in S
   * - ``u_*_reset_sync``
     - ``awg_reset_sync``
     - each domain
     - asynchronous assertion and synchronous release, with a second output asserted at the
       first edge, both released while ``test_mode`` is 1
   * - ``u_stream_rx``
     - ``awg_stream_rx``
     - s_clk, core_clk
     - AXI4-Stream receiver and a 16 x 65-bit asynchronous FIFO with Gray pointers
   * - ``u_fill``
     - ``awg_fill``
     - core_clk
     - writes stream blocks into the free half and marks it ready
   * - ``u_playback_mem``
     - ``awg_playback_mem``
     - core_clk
     - eight ``fakeram_256x64`` behind ``awg_sram_256x64`` (``g_bank[b].u_sram.u_ram``), bank and
       lane read mux
   * - ``u_sequencer``
     - ``awg_sequencer``
     - core_clk
     - run control, segment table (``fakeram7_256x32`` behind ``awg_sram_256x32``), sample
       addresses
   * - ``u_interp``
     - ``awg_interp``
     - core_clk
     - PM unwrap, four-phase polyphase interpolator
   * - ``u_accum``
     - ``awg_accum``
     - core_clk
     - frequency offsets, prefix sums, the 48-bit loop, four lane phases
   * - ``g_lane[k].u_lane``
     - ``awg_sine_lane``
     - core_clk
     - phase offset, dither, truncation, quarter fold, piecewise-parabolic sine
   * - ``u_equalizer``
     - ``awg_equalizer``
     - core_clk
     - 4-parallel FIR of ``EQ_TAPS`` taps and the output registers
   * - ``u_regs``
     - ``awg_regs``
     - hclk
     - AHB-Lite slave, staging registers, mode select, core access crossing
   * - ``u_core_cfg``
     - ``awg_core_cfg``
     - core_clk
     - active and pending copies of the settings, ``dac_sync`` port register

Wrappers keep kit cells out of the functional RTL: ``awg_clock_gate`` (ICG with test enable),
``awg_sync`` (two-flop synchronizer), ``awg_reset_sync``, ``awg_clock_bypass`` and the two SRAM
wrappers. Every functional flop is rising-edge with a synchronous reset or none, because the
kit's scan flops have no asynchronous reset. Only the reset synchronizers and the clock mux's own
flops use asynchronous set or reset, and they are not on scan chains.

The equalizer length is the sizing parameter ``EQ_TAPS`` (3 to 6, planned 4) on ``awg_top`` and
``awg_equalizer``. Throughput does not depend on it. It moves the cell count by about 5,000 a tap
and is set after the first synthesis to come nearest to the planned 50,000 instances.

Pipeline and latency
====================

Stage edges are counted from E0, the core edge at which an SRAM captures a sample's read address.
A group is one input sample n and its four output samples 4n to 4n+3. Latency runs from E0 to the
edge that drives the group onto ``dac_data``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14

   * - Edge
     - Stage
     - Cycles
   * - E1
     - bank mux, first stage at each channel mouth: macro and lane select, 16 bits a channel
     - 2
   * - E2
     - sample register: channel select gives x[n]
     -
   * - E3
     - interpolator input (FM sample or unwrapped PM phase), history shift, MOD read
     - 3
   * - E4
     - interpolator partial sums
     -
   * - E5
     - interpolator outputs y_k, k = 0..3
     -
   * - E6
     - frequency offsets f_k and partial sums, FTW multiples read
     - 2
   * - E7
     - prefix sums s_k
     -
   * - E8
     - loop P and lane phases theta_k
     - 1
   * - E9
     - phase offset, dither, truncation to 16 bits
     - 1
   * - E10
     - quarter fold and segment select
     - 1
   * - E11 to E13
     - parabolic sine magnitude
     - 3
   * - E14
     - sign
     - 1
   * - E15 to E17
     - equalizer, coefficients read at E15
     - 3
   * - E18
     - output register: ``dac_data``, ``dac_valid``
     - 1
   * -
     - total (limit 24)
     - 18

No stage depends on the mode, so the latency is 18 cycles in F1 and in F2. Markers and the
second channel are aligned to it. The six spare cycles are kept for timing fixes that need a
register. A stage added anywhere must also be added to the model and to this table.

Every stage is sized for at most 600 ps of logic at SS (see `Stage budget`_). Long paths are cut
in the RTL before the floorplan is frozen.

Datapath arithmetic
===================

The arithmetic below is bit-exact. The Python reference model implements it and is the authority
where a question remains. All sums wrap at the stated width. ``sext_n`` is sign extension to n
bits and ``>>>`` is an arithmetic shift.

Groups that carry no read (idle, or after the drain) are invalid and carry zero samples at every
stage, so the interpolator, unwrap and equalizer histories are clear when a run starts. Zero-feed
groups during an underflow are valid groups with sample value 0.

Addressing
----------

A sample address has 13 bits: half, then the 12-bit offset o within the half.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Bits
   * - half
     - address[12], banks 0 to 3 for half 0 and 4 to 7 for half 1
   * - bank within the half
     - o[11:10]
   * - row
     - o[9:2]
   * - lane within the 64-bit word
     - o[1:0], sample at word bits [16*lane+15 : 16*lane]

Word w (0 to 1,023) of a stream block is written to bank w[9:8] of the fill half, row w[7:0].
Sample k of a word is ``s_axis_tdata[16k+15:16k]``, so its offset is o = 4w + k.

Segments
--------

A segment table entry has 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - start
     - [11:0]
     - first sample offset in the half
   * - length
     - [23:12]
     - number of samples minus one
   * - repeat
     - [30:24]
     - number of plays minus one
   * - last
     - [31]
     - last entry of the pass

Entry i plays the offsets (start + j) mod 4,096 for j = 0 to L-1, where
L = max(length + 1, 16). The shortest segment is 16 samples, and a shorter length is played as
16. The segment is played repeat + 1 times, then entry i + 1 follows (the index wraps from 255
to 0). After an entry with last set, the pass of the half ends and entry 0 follows. Offsets wrap
within the half, so a read never reaches the half being filled. The sequencer prefetches the next
entry from the table while the current segment plays.

Interpolator
------------

The interpolator input in[n] has 26 bits.

* FM: in[n] = sext_26(x[n]).
* PM: d[n] = (x[n] - x[n-1]) mod 2^16, read as signed 16 bits, and
  u[n] = (u[n-1] + sext_26(d[n])) mod 2^26. At the first valid group after invalid ones,
  x[-1] = 0 and u[-1] = 0. in[n] = u[n].

Each step of a PM sample is thus taken the short way round, so a step through 180 degrees is
interpolated along the shorter arc.

For phase k = 0..3 and tap j = 0..7, with history entries before the start equal to 0::

    acc_k = sum_j c[k][j] * sext_27(in[n-j])   mod 2^27
    y_k   = ((acc_k + 512) mod 2^27) >>> 10    bits [26:10], 17-bit signed

The coefficients are the polyphase parts c[k][j] = h[4j + k] of a fourth-band (Nyquist) lowpass
prototype h. It is 31 taps long and symmetric about tap 15, and is stored as 32 taps with tap 31
zero. Every fourth tap from the centre is zero, so phase 3 passes in[n-3] unchanged and needs no
adder. The other taps are a constrained least-squares fit with the passband up to 1/16 of the
output rate and the stopband from 3/16. Every phase sums to exactly 1,024, so the DC gain is one,
and each coefficient has at most three nonzero signed digits, so that it is built from shifts and
adds. The table generator (``make tables``) writes the values into the model and the RTL package,
and its response figures are under `Verification`_.

FM uses y_k as a 17-bit signed value. PM uses y_k[15:0] as a phase modulo one turn.

Accumulator
-----------

::

    f_k     = (sext_48(y_k) << FM_SHIFT) mod 2^48       in FM,  0 in PM     (FM_SHIFT 0..31)
    s_k     = ((k+1)*FTW + f_0 + ... + f_k) mod 2^48
    P      <= valid at E7 ? (P + s_3) mod 2^48 : PHASE
    theta_k = (P + s_k) mod 2^48,  k = 0..3,  from the same P, registered at E8

The multiples FTW, 2FTW, 3FTW and 4FTW are computed in ``awg_core_cfg`` when FTW is applied, so
the prefix sums need no multiplier. The loop is one 48-bit carry-lookahead add and a 2:1 mux,
closed in one cycle, which keeps frequency hops phase-continuous. Lanes 0 to 2 add beside the
loop from the same P, and lane 3 takes the loop's own sum.

P holds PHASE while no valid group reaches the loop. The first group of a run therefore sees
P = PHASE, and every start from the same settings gives the same output whatever ran before.

Sine lane
---------

For lane k::

    w    = theta_k[47:16] + (PM ? {y_k[15:0], 16'b0} : 0) + (DITHER ? d_k : 0)   mod 2^32
    t    = w[31:16]
    sign = t[15]
    p    = t[14] ? ~t[13:0] : t[13:0]           14 bits
    seg  = p[13:10],  x = p[9:0]
    xsq  = (x * x) >> 6                         14 bits
    S    = (C0[seg] << 14) + ((C1[seg] * x) << 4) + C2[seg] * xsq
    m    = clamp((S + 2^17) >>> 18, 0, 8191)
    out  = sign ? -m : m                        14-bit signed

The dither d_k is 16 bits, zero-extended. Each lane has a 32-bit xorshift state (x ^= x << 13,
x ^= x >> 17, x ^= x << 5). d_k is state[15:0] before the step. The state steps once for every
valid group at E9 and is reloaded with its seed whenever E9 holds no valid group.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
   * - Seed
     - 32'h1D872B41
     - 32'h6C1E9A35
     - 32'h2F5BD4C7
     - 32'h5A3E08F3

The quarter wave is approximated by 16 parabolic segments with a half-LSB phase offset, as in
Lindeberg et al., A 1.5-V Direct Digital Synthesizer With Tunable Delta-Sigma Modulator in
0.13-um CMOS, Section II-C. For each segment, a0 + a1*x + a2*x^2 is the least-squares fit of
8191*sin(pi/2 * (1024*seg + x + 0.5) / 16384) over x = 0..1023.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Table
     - Format
     - Value
   * - C0
     - unsigned 17 bits
     - round(a0 * 2^4)
   * - C1
     - unsigned 14 bits
     - round(a1 * 2^14)
   * - C2
     - signed 11 bits
     - round(a2 * 2^24)

Rounding is half up. The tables are written by the same generator as the interpolator
coefficients. S fits in 34 signed bits. The model's self-check compares the lane output with
8191 sin(2 pi (t + 0.5) / 65536) for every t (see `Verification`_).

Equalizer
---------

The equalizer is an FIR over the output sample stream s[4n+k] = lane k of group n, with taps
h_0 to h_(EQ_TAPS-1) in 16-bit signed Q2.14::

    out[i] = sat14((sum_j h_j * s[i-j] + 2^13) >>> 14)        sat14 clamps to [-8192, 8191]

Samples before the start are 0. Set 0 is used when ``MODE.SELECT`` is 0 (F1) and set 1 when it
is 1 (F2). The equalizer reads the core_clk copy of the select. Firmware writes both sets from
calibration. At reset both sets are a pass-through (h_0 = 16'h4000, other taps 0).

``dac_data[14k+13:14k]`` carries out[4n+k] in two's complement, lane 0 being the earliest
sample. For invalid groups ``dac_data`` is 0 and ``dac_valid`` is 0.

Clocks and the clock mux
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Source
     - Frequency
     - Reaches
   * - clk_a
     - PLL A pin
     - 1.125 GHz
     - core registers through the mux in F1, its own mux synchronizer always
   * - clk_b
     - PLL B pin
     - 983.04 MHz
     - core registers through the mux in F2, its own mux synchronizer always
   * - s_clk
     - waveform fabric
     - 500 MHz
     - stream receiver, FIFO write side
   * - hclk
     - AHB fabric
     - 250 MHz
     - register file
   * - scan_clk
     - test pin
     - 200 MHz
     - every scan flop in S, through the bypasses

All sources are asynchronous to each other. core_clk is the output net of the mux and is not a
clock of its own in the constraints. ``dac_clk`` is a virtual clock for the converter port with
the period of the mode's core clock and no latency. The port delays are stated against the
block's clock pins and already hold the converter's 200 ps (see `Converter port`_).

The mux ends in one AND-OR kit cell, ``u_clock_mux/u_final_gate`` (``AO222x2_ASAP7_75t_SL``):

.. list-table::
   :header-rows: 1

   * - Input pair
     - Clock
     - Enable
   * - A1, A2
     - clk_a
     - enable_a AND NOT test_mode
   * - B1, B2
     - clk_b
     - enable_b AND NOT test_mode
   * - C1, C2
     - scan_clk
     - test_mode

Both functional enables are gated by NOT ``test_mode`` on the enable nets at the final gate,
independent of any flop. In scan mode no functional clock can reach core_clk, whatever state the
mux flops hold after a shift.

enable_a and enable_b come from negative-edge synchronizers that interlock the two clocks.
enable_a rises only after enable_b has fallen and the reverse, and each enable changes only while
its own clock is low. Every high and low phase of core_clk is therefore at least the shorter half
period of the two sources, 444.4 ps. The requirement is 444 ps, and the clock mux bench checks it
over at least 1,000 switches each way at random phase.

The select (``select_b``, 1 for clk_b) is ``MODE.SELECT``, a register in the hclk domain inside
``awg_regs``. It is reset only by the block's init, which is hresetn and core_rst_n asserted
together. Neither reset alone changes it, and core_rst_n does not reach the mux. Holding the
select in hclk means firmware can still move it when the selected PLL has died.

Each clock has a stopped-clock detector clocked by the other clock. The watched clock toggles a
flop, and if the watcher sees no change for 16 of its own cycles the watched clock is reported
stopped (``clk_a_stopped``, ``clk_b_stopped``). After the init, a clock that does not run is
reported stopped at the 16th edge of the other clock. The enable chain of a stopped clock is then
cleared asynchronously, which is safe because that clock is not running, so a switch away from a
dead PLL completes. The flag clears once the clock toggles again. The mux's enable flops are
initialised only by the init, synchronously at the falling edge of their own clock, or
asynchronously when that clock is reported stopped. The init selects clk_a, and the mux
moves to it through the interlock, so core_clk runs on clk_a by the time the init ends.

The init holds both detectors cleared, so they cannot release a clk_b that stopped just before
the init or has not started since power-up. The init therefore clears the clk_b chain itself.
An eight-stage shift register on clk_a (``init_age``), cleared while the init is released,
clears the chain asynchronously at the init's eighth clk_a edge, at least 6.2 ns after the
init begins. The init drops the clk_b request, so a running clk_b empties its chain within
three of its falling edges (3.1 ns), and the clear only ever meets a chain that is already
empty or a clk_b without edges. core_clk then rises on clk_a at the tenth clk_a edge of the
init, or the eleventh if the first stage misses the edge after the init begins. The shortest
init, 8 hclk cycles, holds 36 clk_a edges, so the core reset acts well inside it.

The mux and every clock buffer on the core tree are SLVT. The clock gates take SE from
``scan_en``. No ICG enable is ever held by case analysis.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mode
     - Constraints
     - Settings
   * - F1
     - ``constraints/f1.sdc``
     - ``MODE.SELECT`` 0, core on clk_a, ``test_mode`` 0. The clk_b pair of the final gate is
       stopped by case analysis on its input B2.
   * - F2
     - ``constraints/f2.sdc``
     - ``MODE.SELECT`` 1, core on clk_b, ``test_mode`` 0. The clk_a pair is stopped on A2.
   * - S
     - ``constraints/s.sdc``
     - ``test_mode`` and ``scan_en`` 1. scan_clk drives the core root through the final gate and
       the s_clk and hclk roots through the bypasses. 16 chains from ``scan_in`` to ``scan_out``.

The three files share one file of common settings. The mode changes only with the datapath
flushed. A write of ``MODE`` is a core access that the core accepts only when it is idle (not
armed, not playing, drained), and otherwise answers ERROR with no change. The one exception is a
dead PLL, described under `Resets`_.

In S the reset synchronizers hold their domains released, and every SRAM is disabled while
``scan_en`` is 1 because address and write strobe toggle at random during the shift.
``scan_out`` is tied low in the RTL and driven by the chains that the flow stitches. The flow
gates each ``scan_out`` with ``scan_en``, so the port is low in F1 and F2, where five chains end on
flops without reset.

In S every tree carries scan_clk, so the functional paths between the core, stream and AHB trees,
which are crossings in F1 and F2, become single-clock paths with hold checks. The scan flops' data
pins keep their hold checks while ``scan_en`` is 1. The flow therefore repairs hold in S after the
clock tree, besides F1, with a wider margin because the ECO adds no cells.

The flow times S from its own file, ``constraints/s_flow.sdc``, which sources ``s.sdc`` and then
holds the scan flops' SE pins at 1 in place of the ``scan_en`` port. With ``scan_en`` itself held,
the clock gates' test enable would be constant, and OpenSTA passes no rising edge through an ICG
whose enable is held at 1, so the 940 registers behind the gates would go untimed in the flow
while sign-off, which reads ``s.sdc``, times them. The tree stage stops, in F1 and in S, on a register
left without a requirement (runs/scan-hold-1.rst).

Resets
======

Each clock domain has its own reset with asynchronous assertion and synchronous release. The
table says what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Clears
     - Alone, it does
   * - core_rst_n
     - datapath, sequencer (run state, armed, pending apply), fill, FIFO read side, active
       settings (to their reset values), counters
     - ``s_axis_tready`` is low (the FIFO write side is held cleared through a synchronized copy).
       AHB accesses that need the core answer ERROR with no effect, apart from one that meets
       the assertion (interface specification, Core accesses). Staging registers and
       ``MODE.SELECT`` are kept. The mux keeps running.
   * - s_aresetn
     - receiver, FIFO write side, FIFO read side (through a synchronized copy)
     - The fill controller drops the half being filled, which stays not ready and is refilled from
       word 0. Halves that are ready or playing are kept and playback goes on.
   * - hresetn
     - register file: staging, time-out state, sticky bits
     - Playback continues. The core keeps its active settings and its run state. A core request
       already raised stays up until its acknowledge, its payload is held until then, and the
       core applies the whole set. The AHB transfer itself is dropped, and the staging
       registers clear once the request has dropped.
   * - both hresetn and core_rst_n (init)
     - all of the above, ``MODE.SELECT``, the mux enables
     - core_clk restarts on clk_a.

Every reset synchronizer has two outputs with the same release, at the second edge of its clock
after the reset ends. ``sync_rst_n`` is asserted at once and ``registered_rst_n`` at the first edge
after the assertion. Logic that a reset does not clear may take that reset as a term only through
``registered_rst_n``, so that an assertion close to an edge cannot reach two registers on
different sides of that edge. The domains use them as follows.

* core_clk. The datapath, sequencer, fill half state and core configuration take core_rst_n at
  once and clear at the first core edge after the assertion, so ``dac_valid`` and ``dac_data``
  are 0 from that edge. The FIFO read side and the fill's framing take s_aresetn and core_rst_n
  together through ``registered_rst_n`` and clear one core edge later.
* s_clk. The FIFO write side and ``s_axis_tready`` take s_aresetn and core_rst_n together through
  ``registered_rst_n``. ``s_axis_tready`` is low from the first s_clk edge after the assertion,
  and the write side clears at the second.
* hclk. The register file takes hresetn through ``registered_rst_n`` and clears at the second
  hclk edge after the assertion. ``hreadyout``, ``hresp`` and the core request take
  ``sync_rst_n``, so the response is low from the first edge and no request rises at or after
  it. A request's payload is loaded with or without the reset, and the staging registers clear
  one edge later, so a request that rises carries the whole staged set. The register file takes
  core_rst_n through ``registered_rst_n`` too, so it sees the core reset from the first hclk edge
  after the assertion.

The enables of the segment table macro take no reset term. While the core is in reset the
prefetch is pending and reads entry 0, and no table write is taken.

Both sides of every crossing are cleared when either side is reset, so no half-finished
handshake survives. The one exception is a core request raised before hresetn, which stays up
until its acknowledge so that the core applies a whole set or none. A request outstanding when
core_rst_n asserts is dropped on both sides. No port accepts a transfer while the logic behind it
is in reset.

After any reset that clears the fill side (core_rst_n or s_aresetn), the fill controller
discards incoming words up to and including the next word with ``tlast``, so every half starts at
the first word of a block.

Dead PLL. When the selected clock is reported stopped and core_rst_n is asserted, a write of
``MODE`` sets the select directly in hclk and answers OKAY. The mux then completes the switch to
the other clock, and core_rst_n can be released on it.

Run control
===========

Run state lives in core_clk, in the sequencer. ``CTRL.RUN`` reads it back through a
synchronizer. Every write of ``CTRL`` reaches the core, including a write of RUN = 0.

* RUN written 1 while stopped arms the engine (``STATUS.ARMED``). A start needs RUN to go from 0
  to 1 or a write of 1 while stopped. A write of 1 while playing changes nothing.
* ``dac_sync`` is registered at the port. Let S be the first core edge that registers
  ``dac_sync`` = 1 while the engine is armed and the pipeline has drained. At S playback starts.
  The sequencer registers the first read address at S + 1, the SRAM captures it at S + 2, and
  one sample is read in every cycle after that. ``dac_valid`` rises at edge S + 20.
* A ``dac_sync`` registered while the previous run still drains is ignored, so that every start
  finds the histories clear. An armed engine waits for the next one.
* RUN written 0 while playing stops reads at once. The last SRAM capture is at the edge R at
  which the sequencer takes the write, and the pipeline then drains. The last group leaves the
  port at edge R + 18 and ``dac_valid`` falls at R + 19. The sequencer stays busy until R + 20,
  where the drain ends, and ``STATUS.IDLE`` rises after that. A ``dac_sync`` registered at or
  before R + 19 is ignored, and one registered at R + 20 can start an armed engine. RUN written 0
  while armed disarms.
* While playing, ``dac_sync`` only times synchronized applies.

The output rate never drops while running. One sample is read or one zero is fed in every cycle,
and four output samples leave the port in every cycle.

At the end of a pass of the half (the wrap after an entry with last set), the sequencer swaps to
the other half if it is ready. The old half is then released (not ready, free to fill), and entry
0 of the new half plays. The sequencer reads only a half that is marked ready and owns it until
it swaps away. It takes the halves strictly in the order 0, 1, 0, 1, which is the fill order. A
stop keeps the half that was playing, and the next start plays it again from entry 0. A stop at
the last read of a pass also keeps that half, with no swap, release or replay.

Underflow
=========

An underflow is counted when playback has no ready half to move to. The output never stops.

* At a start with no half ready, zero samples are fed at the normal timing. ``dac_valid`` still
  rises at S + 20 and the port carries the carrier alone. The sequencer waits for the half it
  expects next (half 0 after a core reset). If that half is marked ready at edge Y, the sequencer
  registers the first address of its entry 0 at Y + 1 and the SRAM captures it at Y + 2. Zero
  samples fill every cycle before, so the output has no gap.
* At the wrap after a last entry with the other half not ready, the sequencer plays its own half
  again from entry 0.

The underflow counter (16 bits, saturating) counts one for each start with no ready half and one
for each replay. It is read in ``COUNTERS`` and cleared by core_rst_n and by the core access that
serves a ``COUNTERS`` read, in the cycle in which it returns the count, and an underflow in that cycle is the first count of
the next read. Reads that clear the counts without returning them (a read that times out, or one
in flight at hresetn) are defined in the interface specification (COUNTERS).

Stream framing and fill
=======================

The stream is framed in blocks of 1,024 words, one half each (4,096 samples), with
``s_axis_tlast`` on word 1,023. The fill order after a reset is half 0, then 1, 0, 1 and so on. A
half is filled only when it is neither ready nor owned by the sequencer. Otherwise the FIFO fills
up and ``s_axis_tready`` falls. The fill writes one word per core cycle while the FIFO holds data
and the target half is writable. ``s_axis_tready`` is high when the FIFO is not full and its write
side is out of reset.

When the FIFO is empty and the target half is writable, the fill takes a word at the third or
fourth core edge after the s_clk edge that took it. The fill marks a half ready at the edge at
which it takes the half's last word, word 1,023 with ``tlast``.

A framing error is ``tlast`` on any other word, or word 1,023 without ``tlast``. The half is then
not marked ready and the framing-error counter (16 bits, saturating) counts one. The controller
refills the same half from word 0. If the offending word carried ``tlast`` the next word is word
0 at once. Otherwise the words up to and including the next ``tlast`` are discarded first. The
framing-error counter is read and cleared with the underflow counter, by core_rst_n and by each
``COUNTERS`` read (see Underflow).

A source that starts at a block boundary after a reset must first send one framing word with
``tlast`` (any data), because that word ends the discard.

Applies
=======

Settings are staged in hclk (``awg_regs``) and copied into active copies in core_clk
(``awg_core_cfg``) by an apply. One apply moves the whole set: MOD, FTW, PHASE and the
coefficients of both equalizer sets. ``MODE`` is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Setting
     - Reset value
     - First use
   * - MOD
     - FM, FM_SHIFT 0, no dither
     - read at E3 and carried with the group. The first group to use it is the one that E3
       loads at A + 1, and its first output leaves the port at A + 16.
   * - FTW
     - 0
     - multiples read at E6. The first group to use them is the one that E6 loads at A + 1, and
       it leaves the port at A + 13. The phase slope changes from that group on and the phase
       never jumps.
   * - PHASE
     - 0
     - loaded into P while no valid group reaches the loop, so it acts at the next start
   * - EQ sets 0 and 1
     - pass-through
     - read at E15. The first group to use them is the one that E15 loads at A + 1, and it
       leaves the port at A + 4.

A stage register loaded at edge X takes the settings that were active before X, so a set that
becomes active at edge A first acts on what the stages load at A + 1.

Immediate apply (``CTRL.SYNC_APPLY`` = 0). The core captures the staged set at edge C, computes
the FTW multiples and makes the whole set active at edge A = C + 2. Every active copy changes at
A. The time from the AHB write to C depends on the crossing, so the testbench aligns to A.

Synchronized apply (``CTRL.SYNC_APPLY`` = 1). The core captures the staged set into a pending
copy, acknowledges at once (the AHB access completes with OKAY) and sets
``STATUS.APPLY_PENDING``. The set becomes active at A = S + 2, where S is the first edge at least
two edges after the capture that registers ``dac_sync`` = 1. The two channels of the ASIC
therefore hop on the same cycle, whatever the timing of their own AHB writes. A second apply
while one is pending replaces the whole pending set, and S is counted from its capture.
``STATUS.APPLY_PENDING`` is set at C + 2 and clears at S + 1. An immediate apply while a set is
pending makes the staged set active at C + 2 and discards the pending one, so the apply written
last wins. core_rst_n clears a pending set, and hresetn does not.

Crossings
=========

Every crossing is a two-flop synchronizer, the Gray-coded FIFO, or a four-phase request and
acknowledge whose data is held until the acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Crossing
     - Kind
     - Bound
   * - stream FIFO pointers
     - Gray, 5 bits each way
     - smaller of the two periods
   * - stream FIFO storage
     - held data
     - destination period
   * - AHB core access (op, index, data, response)
     - request and acknowledge
     - destination period
   * - status and run state read back
     - two-flop synchronizers
     - destination period
   * - ``MODE.SELECT`` into core_clk and into the mux
     - two-flop synchronizers
     - destination period
   * - core_rst_n and stopped flags into hclk
     - two-flop synchronizers
     - destination period

Gray pointer bits are bounded by the smaller period because bits that arrive more than a pointer
step apart can form a code that was never written. Each crossing has a ``set_max_delay
-ignore_clock_latency`` and a ``set_false_path -hold`` with a written reason, and a
``[[crossing]]`` entry in the sign-off configuration.

Core accesses from AHB wait with ``hreadyout`` low for at most 64 wait states and then answer
ERROR, so a stopped core clock cannot hang the bus. The register map and the rules for accesses
that meet on one resource are in the interface specification.

Verification
============

The reference model defines every output bit. The testbench compares every group at the
converter port with case files written from the model, and checks the latency of every start.
The clock mux has a bench of its own. All eleven testbench runs (``make bench``, seed 1) and the
clock mux bench (``make mux-bench``) pass on the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Item
     - Limit
     - Result
     - Source
   * - latency in F1
     - 24 cycles, equal in F1 and F2
     - 18 cycles
     - workload run
   * - latency in F2
     - as above
     - 18 cycles
     - f2_stream run
   * - sustained rate
     - 4 samples per cycle
     - 4.0000 over about 9,900 cycles
     - workload run
   * - shortest core_clk phase
     - 444 ps
     - 444.4 ps, 1,000 switches each way
     - clock mux bench
   * - sine lane error, every t
     - 1 LSB (model check)
     - 0.568 LSB worst, 0.290 LSB rms
     - ``make model-check``
   * - interpolator passband ripple to 1/16
     - 0.1 dB (model check)
     - 0.009 dB
     - table generator
   * - interpolator stopband from 3/16
     - 50 dB (model check)
     - 56.8 dB
     - table generator

The figures under `Sizes and margins`_ are derived from the kit's data. The flow runs in runs/
have measured the clock tree, the early SRAM clocks, the stage timing and the floorplan so far,
as rows 11 to 16 of the Design review list. IR drop has not been measured.

Floorplan
=========

The core is about 190 by 127 um (3:2, wide). The outline is fixed from the first synthesis with
scan and is not changed afterwards.

* The eight playback SRAMs take the west 95 um. Four sit along the north edge (half 1, banks 4 to
  7) and four along the south edge (half 0, banks 0 to 3). In each row the macros pair up
  pins-to-pins (MY then R0), so four channels of about 10 um carry all their pins.
* Between the two rows a band of about 40 um holds the FIFO, the fill controller and the bank
  mux. Each channel's first mux stage sits at the channel mouth.
* The segment table SRAM sits on the south edge just east of the south row (MY, pins east),
  beside the sequencer at the east end of the band.
* The north centre is kept free for the clock pins and the clock mux. The mux output climbs to M6
  and M7 for a trunk to the die centre, where the tree starts, so both halves of the die are
  about equally far from the root.
* The east 95 um holds the datapath in data-flow order. The interpolator and accumulator sit at
  its west side, then the four lanes as horizontal stripes about 30 um tall, each ending in its
  14 output bits on the east edge.
* The register file sits under the AHB pins. Coefficient copies sit beside the lanes that use
  them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Interface
     - Ports
     - Pins
     - Edge
   * - core clocks
     - clk_a, clk_b, scan_clk, core_rst_n
     - 4
     - north, centre
   * - AHB-Lite
     - hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hrdata, hresp
     - 88
     - north, east of the clock pins
   * - AXI4-Stream
     - s_clk, s_aresetn, s_axis_tdata, s_axis_tvalid, s_axis_tready, s_axis_tlast
     - 69
     - west
   * - converter
     - dac_data, dac_valid, dac_sync
     - 58
     - east, lane k's bits beside lane k's stripe
   * - test
     - test_mode, scan_en, scan_in, scan_out
     - 34
     - south, east half

Power. M1 rails and M2 followpins form the platform. M5 and M6 straps spread the supply, and M7
straps carry the block's supply pins. The macros get M5 straps across their M4 supply pins.
Signals route on M1 to M7.

Sizes and margins
=================

Figures from the kit's Liberty are at SS (0.63 V, 100 C) unless FF is named. The SRAM views in
the kit are typical only, and every figure that rests on them (SRAM clock-to-output, setup, hold,
power) is an estimate. Measured results are in the run records (see runs/).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um2)
   * - 8 x ``fakeram_256x64`` (16.72 x 42.00 um)
     - 5,618
   * - 1 x ``fakeram7_256x32`` (8.36 x 42.00 um)
     - 351
   * - cells, 50,000 instances at 0.13 to 0.15 um2 (estimate)
     - 6,500 to 7,500
   * - total
     - 12,469 to 13,469
   * - core at 54% utilization
     - 23,090 to 24,940

We take 24,000 um2. At 3:2 this gives a width of sqrt(1.5 x 24,000) = 190 um and a height of
127 um, which the flow rounds to the 0.054 um site and the 0.27 um row.

The west region then checks as follows. A row of four macros with two 10 um channels is
4 x 16.72 + 2 x 10 = 87 um, which leaves room for halos inside 95 um. Two rows take 84 um of the
127 um height, so the band between them is about 40 um once the halos are paid. The table macro
with its halo ends near x = 97 um on the south edge, well clear of the clock pins at the north
centre. The east edge carries 58 pins in 127 um and the west edge 69, both at a pitch near 2 um.
The 92 north pins share about 95 um east of the centre line.

Clock insertion and skew
------------------------

The limit is 350 ps from either source pin, through the mux, with at most 80 ps of skew over
every core_clk sink, SRAM clock pins included. Both hold in F1 and in F2. The two modes share
everything from the final gate on, and their pin-to-gate nets are matched, so the two insertion
figures differ by a few ps at most.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Segment
     - Budget (ps)
     - Basis (SLVT, SS)
   * - pin to final gate, one buffer
     - 30
     - BUFx12f at 30 fF, 29 ps
   * - final gate
     - 50
     - AO222x2 at 10 fF, 50 ps
   * - trunk to the die centre, 63 um on M7
     - 40
     - BUFx24 at 40 fF, 36 ps, and the wire
   * - pin, mux and trunk
     - 120
     -
   * - three buffer levels
     - 135
     - BUFx16f at 40 fF, 34 ps, and about 10 ps of wire each
   * - leaf clock gate or driver
     - 65
     - ICGx4 at 15 to 20 fF, 37 to 43 ps, and the wire
   * - tree
     - 200
     -
   * - spare
     - 30
     -
   * - total (limit 350)
     - 350
     -

The tree fans out to about 8,000 flops (estimate until the first synthesis) and 9 SRAM clock
pins. With about 16 sinks on each leaf driver, 500 leaf drivers are needed, and three buffer
levels with a fanout of 8 reach 512 of them. In RVT or LVT the same tree does not fit in 200 ps,
so the clock network is SLVT. The leaf gates must be SLVT ICGx4 or equal. An RVT ICGx1 driving
16 flops takes about 100 ps on its own, so the clock tree step upsizes the clock gates.

SRAM clock pins are placed early. The SRAM input hold check at FF is::

    launch latency + clock-to-output + path  >=  SRAM clock latency + 50 ps (SRAM hold) + 8 ps

With an RVT launch flop (55 ps at FF, 52 ps after the 5% early derate) and a 195 ps FF insertion,
the SRAM clock must arrive at least about 20 ps (FF) or 35 ps (SS) before the earliest flop, or
some 630 SRAM inputs need hold buffers. We place the SRAM clock pins 35 to 60 ps ahead of the
flops, which leaves the flops 20 to 45 ps of the 80 ps skew. The stage that drives the SRAM
inputs pays for the early clock (889 - 27 - 118 - 50 - 60 = 634 ps for about 100 um of wire and
buffers), and the read stage gains the same amount. The SRAM hold and setup of 50 ps are from
the typical-only view, so this is an estimate.

Trunk rule
----------

The trunk carries core_clk from its driver beside the mux to the two root buffers, about 79 um on
M6 and M7. It is drawn at the default 32 nm with the doubled spacing of 64 nm (rule
``clock_trunk``). A wider trunk at twice the minimum would be an even multiple of the minimum,
which the kit forbids on M4 to M7 (``M6.W.3``, ``M7.W.3``), and the technology LEF's width table
for M6 and M7 holds only 32, 160, 288, 416 and 544 nm.

We chose the width from the trunk's delay:

* At 32 nm, M6 and M7 carry 11.9 and 12.5 ohm/um in the extraction rules, so the trunk is about
  0.96 kohm. A 64 nm wire would have about half of that.
* The trunk's wire holds about 8 fF and each root buffer (BUFx24) 2.3 fF. The Elmore delay to
  the far root is therefore at most about 9 ps at 32 nm, against 4 ps at 64 nm.
* The extraction rules give each layer one resistance per unit length whatever the width. The
  extracted trunk delay (driver output to root buffer input, F1 at SS) was 7.8 ps in release 1.2
  (runs/release-1.2.rst).
* The largest change that the narrow trunk can bring is a few ps of insertion delay, against 82 ps
  of room under the 350 ps limit and 33 ps of F1 converter output setup slack. A later core_clk
  costs the converter outputs setup slack and the dac_sync input hold slack, and gives the same
  back as output hold and input setup.

A 160 nm trunk would cut the resistance to a fifth, but it needs the tracks beside it free and
the delay does not call for it. Within two pitches of the 1.1 trunk, 1 of the 24 M6 and M7 tracks
along it is used.

Converter port
--------------

The port budget is 65% of the core period, counted from the converter's capture clock, which
arrives 200 ps after the block's clock pins. Against the block's pin an output must therefore
arrive by T + 200 - 0.65 T ps, less the setup uncertainty of 3% of T.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Output path (ps)
     - F1
     - F2
   * - period T
     - 888.9
     - 1017.3
   * - output delay 0.65 T
     - 577.8
     - 661.2
   * - required at the port, T + 200 - 0.65 T - 0.03 T
     - 484.4
     - 525.5
   * - insertion at the limit, 350 x 1.05
     - 367.5
     - 367.5
   * - LVT SDFHx4 clock-to-output into 23 fF, 92 x 1.05
     - 97.0
     - 97.0
   * - margin, LVT output flops
     - 19.9
     - 61.0
   * - margin, RVT output flops (121 x 1.05 = 127.4)
     - -10.5
     - 30.6

In F1 only LVT output flops fit, placed at the east edge and driving the pin directly. At the
planned 320 ps of insertion the LVT margin grows to 51 ps.

Hold at FF needs the output to change no earlier than 200 + 8 = 208 ps after the clock pin edge.
With the LVT flop at 49 ps (47 ps derated), the output flops' insertion must be at least 170 ps at
FF. The FF clock path is about 0.61 times the SS one, so this is about 278 ps at SS. The output
flops' insertion must therefore sit between 278 and 369 ps at SS, where 369 ps is the F1 setup
bound (484.4 - 97.0) / 1.05. The planned 320 ps is near the middle of that window.

``dac_sync`` arrives 0.65 T + 200 ps after the pin edge at the latest and 200 ps at the earliest.
In F1 setup leaves the input path 56 ps plus 0.95 times the capture flop's insertion, which is
ample. For hold, the earliest arrival of 200 ps meets a capture clock of about 205 ps at FF
(195 ps derated late) plus 8 ps of uncertainty and the flop's hold, so the input needs about
20 ps of hold delay.

Stage budget
------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - F1 stage (ps)
     - RVT flops
     - LVT flops
   * - period
     - 888.9
     - 888.9
   * - setup uncertainty, 3%
     - 26.7
     - 26.7
   * - clock-to-output at 4 fF, x 1.05
     - 117.6
     - 88.2
   * - setup
     - 40
     - 28
   * - logic, 600 x 1.05
     - 630
     - 630
   * - left for skew and clock OCV
     - 74.6
     - 116.0

Clock OCV on the part of the tree that launch and capture do not share costs up to
2 x 5% x 200 = 20 ps. With RVT flops 55 ps of skew then remains, which neighbouring flops of one
stage meet. The longest stages therefore use LVT flops, which leave 96 ps. F2 adds 124.6 ps to
every stage.

The flow picks the LVT flops itself, once the clock tree is built. Every scan flop that launches
or captures a path with less than 30 ps of setup slack in F1 at SS (``LVT_FLOP_SLACK_PS``) is
swapped for its LVT twin, with the same footprint. From the kit's Liberty at SS with 8 fF, the LVT
SDFHx1 is 15.9 ps faster from clock to output (45.9 against 61.8 ps) and needs 10.2 ps less setup
(32.5 against 42.7 ps). At FF it is 4.8 ps faster (25.0 against 29.8 ps), which the hold repair
that follows pays for. The rule takes the converter outputs too whenever their slack after the
tree is under 30 ps, as it was in build-3 for all 56 ``dac_data`` flops and ``dac_valid``. In
build-3 the rule swapped 777 of the 5,701 scan flops, most of them in the interpolator's sums, the
lanes' parabola and magnitude stages, the equalizer's rows and the accumulator's loop and lane
phases.

The SRAM read stage (E0 to E1) starts with the SRAM's 218 ps clock-to-output (229 ps derated,
typical-only view, an estimate). With the first mux stage at the channel mouth it keeps about
500 ps of its 862 ps.

IR drop
-------

The limit is 3% of 0.63 V, 18.9 mV on each rail, at SS, with 4 mW for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Source
     - Current
   * - one SRAM, 4 mW at 0.63 V
     - 6.35 mA
   * - nine SRAMs
     - 57.1 mA
   * - density over ``fakeram_256x64`` (702 um2)
     - 9.0 uA/um2
   * - density over ``fakeram7_256x32`` (351 um2)
     - 18.1 uA/um2

The cells' own current comes from the workload's activity at sign-off (see runs/). We size the
grid as if the cell area drew at the large-macro density, 9 uA/um2 (about 160 mA over 18,000
um2), which the power run must confirm. The grid as built (``flow/pdn.tcl`` with
``flow/config.mk``) has M5 straps 0.12 um wide every 5.4 um, M6 straps 0.288 um wide every 5.4 um
and M7 straps 0.544 um wide every 10.8 um. Resistances are the kit's per-length values scaled by
width. We take one cut for every via up to V5 and four V6 cuts at each M6 and M7 crossing. The
figures below were first worked out for a denser grid (M5 every 2.16 um, M6 every 4.32 um) and then
scaled to the built pitches: a rail or strap segment by its feed spacing squared and the strap
pitch that sets its current, a via by the area that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Drop per rail (mV)
     - cells, 9 uA/um2
     - table macro, 18.1 uA/um2
   * - M1 and M2 rails between M5 straps
     - 0.6
     - none
   * - vias M2 to M5 (cells), V4 onto the M4 pins (macro)
     - 1.3
     - 1.0
   * - M5 straps between M6 straps
     - 0.8
     - 1.6
   * - V5
     - 3.1
     - 6.3
   * - M6 straps between M7 straps
     - 1.0
     - 1.9
   * - V6
     - 1.1
     - 2.1
   * - total below the M7 pins
     - 7.9
     - 12.9

We count the block's share of the drop from its M7 pins down, and both totals leave at least 6 mV
of the 18.9 mV. The drop along the M7 straps and
above them is the chip's, and the two add, so the chip must feed the M7 pins along their length
(see the integration notes). The SRAM power is the specification's figure and its spread over the
macro is assumed uniform, so these totals are estimates.

SLVT share
----------

At most 28% of cells may be SLVT, for the chip's leakage budget. At 50,000 cells that is 14,000.
Synthesis maps to LVT and RVT only. The clock network (mux, bypasses and about 570 buffers and leaf
gates) stays well under 1,000 cells, or 2%. That leaves about 13,000 SLVT cells for timing
repair, where the 48-bit loop with its load mux and lane carries is the main user.
