signoff-build1: make signoff on the clean build
===============================================

The last start of build-1 (runs/build-1.rst) made the ECO's layout and ran ``make signoff``'s
sign-off command and the project's own checks on it, at 4a986fa::

   signoff run signoff/awg.toml -D stage=7_eco -j 8
   make own-checks OWN_STAGE=7_eco

The command took about 30 minutes at eight cores. Timing through the SRAMs rests on their
typical-only views, and power and IR drop on the SRAM power given in the limits, so those figures
are estimates. The lock check had nothing to compare in the clean clone, which has no lock folder
beside it.

::

   FAIL  electrical   18 of 19 items passed, 478 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  slack        60 of 63 items passed, 480 s
           fail hold/S/SS: -0.004101 ns (at least 0), scan_in[5] to u_equalizer.saved_rows_e15[505]_reg/SI; 1 of 12067 endpoints miss
           fail hold/S/TT: -0.001798 ns (at least 0), scan_in[5] to u_equalizer.saved_rows_e15[505]_reg/SI; 1 of 12067 endpoints miss
           fail hold/S/FF: -0.002007 ns (at least 0), u_regs.phase_high[4]_reg/QN to u_core_cfg.pending_set[91]_reg/D; 7 of 12067 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for awg: run once with --record, and commit it
   SIGNOFF FAIL awg (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed

Every other check passed: size, structure, design, equiv, rtl, placement, crossings, lvs, drc,
parasitics, corners, grid, routing, power, ir, bench, coverage, mutants, gatesim, macros, clocks,
constrained, sdc, exceptions and goals.

.. list-table:: Slack from the command (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - F1
     - +4.4
     - +141.8
     - +143.6
     - +17.0
     - +11.0
     - +3.1
   * - F2
     - +67.7
     - +181.0
     - +183.2
     - +17.0
     - +11.0
     - +3.1
   * - S
     - +587.2
     - +680.9
     - +730.6
     - -4.1
     - -1.8
     - -2.0

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - IR drop, worst rail (VSS), at SS
     - 12.2 mV, 1.94% (limit 3%)
   * - power on the workload, F1 at SS
     - 86.1 mW, of which the command counts 64.5 mW in the nine SRAMs
   * - cells placed, logic cells, synthesized cells
     - 57,210, 48,186, 52,451
   * - cell area, macro area, core, die
     - 7,732.9, 5,969.0, 24,056.2 and 24,744.7 um2 (utilization 57.2%)
   * - registers at ports, spread against the mean clock
     - 60.9 ps
   * - latency, F1 and F2; sustained rate
     - 18 cycles in both; 4.0 samples a cycle

The own checks (``make own-checks``) on the same layout: the scan shift simulation passed through
all 16 chains (5,702 scan flops, longest 360), the four-state reset simulation found no unknown
control output on the RTL or the final netlist (9,079 samples each), SLVT is 8.71% of cells,
the outline and the starting utilization (54.37% on the first database with scan flops) pass,
and the clock mux bench passes. The clock check reads::

   clock: F1 insertion delay 269.1 ps (limit 350), skew 56.5 ps (limit 80)
   clock: F2 insertion delay 267.2 ps (limit 350), skew 56.5 ps (limit 80)

Each own check was also given one bad input (``make own-checks-faults`` on the same layout), and
each failed on it for the reason planted::

   scan: ERROR chain 10 is tied to 0 after 25 flops
   reset: unknown: dac_valid = z at 200050 ps
   slvt: SLVT share 100.00% (limit 28%)
   clock: F1 misses the clock tree targets
   outline: die 192.132 x 192.132 um, ratio 1.0000 (-33.33% against 1.5, tolerance 1%)
   ERROR at 35.518370 ns: low phase of 6.9 ps
   own-checks-faults: 6 caught, 0 not caught

Causes and fixes
----------------

- S-mode hold. The scan-mode repair after the clock tree used a 10 ps margin on estimated wires.
  After routing, one scan input and seven AHB-to-core paths (single-clock paths in S, where both
  trees carry scan_clk) miss by 2 to 4 ps. The ECO swaps thresholds only and adds no buffers
  (runs/eco-1.rst). The margin is 20 ps from 2cd91cd.
- Port buffers. The scan_out gates added in c2793f6 drive their ports directly. From 2cd91cd the
  stitch puts a buffer after each gate. Neither fix has reached a build yet.
- Record. runs/signoff.csv did not exist. A second run of the command on the same layout with
  ``--record`` (``--out build/signoff/record``) gave the same 25 passes and the same failing
  items, and wrote the 18 figures of runs/signoff.csv, which later runs are held to.
