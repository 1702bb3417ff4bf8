scan-hold-1: every register timed in scan mode
==============================================

build-2 missed hold in S at FF by 2.0 ps on seven endpoints that the flow never saw. Sign-off's
report (build-2, timing/S/FF/hold.rpt)::

   Startpoint: u_regs.phase_high[4]_reg (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_core_cfg.pending_set[91]_reg (rising edge-triggered flip-flop clocked by scan_clk)
   ...
   0.1985   data arrival time
   -0.0020  slack (VIOLATED)

Cause
-----

In S, ``s.sdc`` holds ``scan_en`` at 1 by case analysis. ``scan_en`` is also the test enable (SE)
of every clock gate, and OpenSTA passes no rising edge through an ICG whose SE is held at 1. The
registers behind the gates (the core's pending, active and multiple sets, the command and response
registers and the register file's staging words) therefore had no clock in the flow's scan-mode
session, and its hold repair had nothing to repair there. Sign-off times them. The functional paths
into the pending set come from the register file's staging words on the AHB tree, which in F1 and
F2 are crossings but in S are single-clock paths on scan_clk.

We counted the registers whose data input has no setup requirement, on build-2's clock tree
database, with each mode's constraints:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Registers without a requirement
     - Which
   * - f1.sdc, f2.sdc
     - 6 of 5,736
     - the first stages of the six reset synchronizers, whose D is tied high
   * - s.sdc
     - 946
     - the six above and 940 behind clock gates
   * - s_flow.sdc
     - 6
     - the six above

So F1 and F2 have no such blind spot: every clock gate's enable there is a logic signal, and none
is constant by case analysis.

Fix
---

``constraints/s_flow.sdc`` is the flow's own scan-mode constraint file. It sources ``s.sdc``, lifts
the case analysis on the ``scan_en`` port and holds the SE pins of the scan flops at 1 instead.
The shift paths are timed exactly as before, the clock gates' SE is no longer constant, and every
gated register gets its clock edge. Sign-off still reads ``s.sdc``. The scan-mode session after the
clock tree (``flow/hold_mode.tcl``) reads ``s_flow.sdc`` and stops on any register left without a
requirement (``check_registers_timed`` in ``flow/common.tcl``), and so does the F1 session of the
tree stage.

The check was seen to fail once, on build-2's tree with ``s.sdc``::

   timed: 4796 of 5736 registers have a setup requirement in S
   Error: 940 registers untimed in S, e.g. mod_dither_reg mod_pm_reg u_accum.ftw_multiple_e6[0][0]_reg ...

and to pass with ``s_flow.sdc`` (5,736 of 5,736). On the same database the flow's S report now
shows the path that sign-off failed, with placement-estimated wires::

   Startpoint: u_regs.phase_high[4]_reg (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_core_cfg.pending_set[91]_reg (rising edge-triggered flip-flop clocked by scan_clk)
   Corner: fast
   ...
   -6.35   slack (VIOLATED)

That is 4.4 ps worse than sign-off's -2.0 ps on the routed layout, the usual gap between the
flow's estimate and extraction.

Result
------

In build-3 (a5d42b5) the scan-mode session timed all 5,735 registers and repaired hold with its
20 ps margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - build-2
     - build-3
   * - registers timed in the flow's S session
     - 4,796 of 5,736
     - 5,735 of 5,735
   * - S hold endpoints below the margin before repair
     - 332
     - 1,459
   * - hold buffers added in S
     - 437
     - 1,789
   * - worst S hold after repair, flow estimate at FF
     - +20.0 ps
     - +19.1 ps

Sign-off on build-3's layout (``signoff run`` at a5d42b5, repeated with ``--record`` at 51a2bd0)
passes hold in S at every corner, and the row for it in signoff/pending was removed:

.. list-table::
   :header-rows: 1

   * - Hold in S (ps)
     - build-2
     - build-3
   * - SS
     - +5.8
     - +13.8
   * - TT
     - +7.0
     - +12.8
   * - FF
     - -2.0 (7 endpoints)
     - +9.7 (``scan_in[15]`` to ``u_regs.core_write_data[19]_reg/SI``)

The 1,352 extra hold buffers are the price of timing the gated registers' data inputs, which the
scan flops ignore during shift but sign-off checks all the same. Setup in S keeps +578 ps.
