=================
Integration notes
=================

Ratnapura-AWG is one flat block (``awg``) that is placed twice in the ASIC, once for each RF
channel. The two copies take the same PLLs, the converter's ``dac_sync`` and the AHB fabric, and each
has its own stream and converter lanes. These notes say what the chip must provide around each
copy. Ports, registers and timing at the ports are in the Ratnapura-AWG interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Pin
     - Source
     - Frequency
     - Notes
   * - clk_a
     - PLL A
     - 1.125 GHz
     - core clock in F1, common to both copies
   * - clk_b
     - PLL B
     - 983.04 MHz
     - core clock in F2, common to both copies
   * - s_clk
     - waveform fabric
     - 500 MHz
     - stream port
   * - hclk
     - AHB fabric
     - 250 MHz
     - register file
   * - scan_clk
     - test pin
     - 200 MHz
     - only with ``test_mode`` = 1

All five are asynchronous to each other, and the block crosses between them itself. The clock
pins sit at the north centre of the block. The core clock mux is inside the block, so the chip
routes clk_a and clk_b as plain clocks. Both PLLs should run whenever the block is used, although
the block tolerates a dead PLL (see `Resets`_).

The core tree inside the block has at most 350 ps of insertion delay from either clock pin, with
at most 80 ps of skew. Both copies must run in the same mode, so that their outputs share one
period.

Converter clock
---------------

The converter's capture clock must arrive 200 ps after the block's clk_a or clk_b pin, in both
modes and at every corner. The port budgets of 65% of the core period are counted from that
clock, and its retiming flops sit beyond the analog guard band. Any error in the 200 ps offset
comes straight out of the port margins, which are about 20 ps in F1 at the insertion limit
(Ratnapura-AWG specification, Converter port). A converter clock that arrives early costs setup
on ``dac_data`` and hold on ``dac_sync``. One that arrives late costs hold on ``dac_data`` and
setup on ``dac_sync``.

Second channel and dac_sync
===========================

The two copies are aligned by ``dac_sync`` alone.

* ``dac_sync`` is a single-cycle pulse from the converter, launched on its capture clock. It must
  reach both copies within the port timing, so that both register the same pulse on the same
  core edge. It is not synchronized inside the block.
* An armed copy starts playback at the first registered pulse, and its first output leaves the
  port 20 core cycles later. Every sample leaves 18 cycles after its SRAM read, in F1 and F2.
  Markers are aligned to these figures.
* For a hop on the same cycle, firmware sets ``CTRL.SYNC_APPLY`` in both copies, writes the
  staged settings, writes APPLY in both, and checks ``STATUS.APPLY_PENDING`` in both before the
  converter sends the next pulse. Both sets then become active two edges after that pulse.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Domain
     - Alone, it does
   * - core_rst_n
     - core
     - stops playback and clears the datapath, fill and core settings. The mode select and the
       staging registers are kept.
   * - s_aresetn
     - stream
     - clears the receiver. The half being filled is dropped and playback goes on.
   * - hresetn
     - AHB
     - clears the register file. Playback goes on with its active settings.

All three are active low, asserted asynchronously and released synchronously inside the block.
The chip may assert any one of them alone at any time.

Power-up. With clk_a and hclk running, the chip asserts hresetn and core_rst_n together, which
is the block's init, for at least 8 hclk cycles. The init resets the mode select to F1 and starts
core_clk on clk_a. s_aresetn is asserted with them. The three may then be released in any order.

Dead PLL. If the selected PLL stops, ``STATUS.CLK_A_STOPPED`` or ``CLK_B_STOPPED`` rises. The
chip asserts core_rst_n, firmware writes ``MODE`` to the other clock, and core_rst_n is released
on that clock. hresetn need not be asserted.

Scan. ``test_mode`` is 1 only in S and is held static. The reset synchronizers hold every domain
released while it is 1, and scan_clk drives the core, stream and AHB roots.

Stream source
=============

The block expects the stream source to do the following.

* Send samples in blocks of 1,024 words (4,096 samples), with ``s_axis_tlast`` on the last word.
* After every reset of the stream side (s_aresetn or core_rst_n), send one framing word with
  ``tlast`` before the first block. Its data is not used, because the block discards words up to
  and including the first ``tlast`` it sees.
* Hold each word until ``s_axis_tready`` is high. ``tready`` stays low while either reset is
  asserted and while no half of the playback memory is free.
* Average at least one word every four core cycles (281.25 Mword/s in F1, 245.76 Mword/s in F2,
  56% and 49% of the s_clk word rate) when playback runs straight through both halves, or
  playback underflows.

The chip must therefore tell the stream source about a core_rst_n as well as about s_aresetn.

AHB
===

The block decodes a 4 KB window (``haddr[11:0]``) and takes word accesses only. An access that
needs the core can hold ``hreadyout`` low for 64 wait states (256 ns) and then end with the
two-cycle ERROR if the core did not answer. The interconnect and the firmware's bus timeouts
must allow for this.

Power
=====

The block's supply pins are its M7 straps for VDD and VSS, one pair about every 10.8 um across
the block. Inside, M5 and M6 straps and the M1 and M2 rails carry the supply down, with M5 straps
across the SRAMs' M4 pins. The block's own limit is 3% of the supply (18.9 mV at SS) on each
rail, counted from its M7 pins down. The drop in the chip's grid above those pins adds to it and
must fit in the chip's own share. The chip should therefore connect its upper grid to the M7
straps along their whole length, because an M7 strap fed only at the block edge would drop far
more than the block's own limit.

The nine SRAMs take 4 mW each. The cells' power comes from the workload run (see runs/).

Hand-off
========

The block is handed over as its routed database, GDS, LEF, Liberty, netlist, SPEF and one set of
constraints for each mode (F1, F2 and S). Every timing exception in the constraints carries a
written reason. The crossings inside the block are bounded by max-delay exceptions rather than
cut, and chip-level timing must keep them.
