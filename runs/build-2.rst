build-2: make signoff at 2cd91cd
================================

build-2 is one uninterrupted ``make signoff THREADS=8`` in a fresh clone of 2cd91cd, with an empty
build folder and HOME unset. It took 2 hours 44 minutes, of which detailed routing took 63
minutes. It carries the two fixes that build-1 called for: a buffer after each scan_out gate, and
a 20 ps margin for the scan-mode hold repair after the clock tree. The commits after 2cd91cd
change records, documents and a test target only, so a clean checkout of a later commit builds
the same layout.

.. list-table:: F1 at SS from the flow's own reports (estimates, typical-only SRAM views)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - -30.2
     - -43.3
     -
     - as build-1
   * - clock tree, F1 repair
     - -5.2
     - -6.6
     - +9.8
     - as build-1
   * - clock tree, S hold repair
     -
     -
     - +20.0 in S
     - 332 endpoints, 437 buffers (build-1: 12 and 36 at 10 ps)
   * - global route
     - -14.8
     - -93.8
     - +10.0
     - 0 overflow
   * - detailed route
     -
     -
     -
     - 14,026, 1,618, 966, 39, 1, 1 and 0 violations; 287,558 um of wire
   * - final (SS only)
     - -15.7
     - -20.3
     - +19.2 at SS
     -
   * - ECO
     - +3.0
     - 0
     - +7.1
     - 1 cell swapped to a faster flavour

Sign-off, ``signoff run signoff/awg.toml -D stage=7_eco -j 8`` inside ``make signoff``::

   FAIL  slack        62 of 63 items passed, 650 s
           fail hold/S/FF: -0.002034 ns (at least 0), u_regs.phase_high[4]_reg/QN to u_core_cfg.pending_set[91]_reg/D; 7 of 12067 endpoints miss, by 0.006828 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for awg: run once with --record, and commit it
   SIGNOFF FAIL awg (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed

.. list-table:: Against build-1
   :header-rows: 1

   * - Figure
     - build-1
     - build-2
   * - setup F1 / F2 / S at SS (ps)
     - +4.4 / +67.7 / +587.2
     - +3.0 / +68.7 / +590.0
   * - hold F1 and F2 at FF, SS (ps)
     - +3.1, +17.0
     - +7.1, +19.2
   * - hold S at SS / TT / FF (ps)
     - -4.1 / -1.8 / -2.0
     - +5.8 / +7.0 / -2.0
   * - electrical
     - fail (scan_out port buffers)
     - pass
   * - core_clk insertion F1 / F2, skew (ps, own check, SS extracted)
     - 269.1 / 267.2, 56.5
     - 267.8 / 266.1, 55.6
   * - SLVT share, placed cells, cell area
     - 8.71%, 57,210, 7,732.9 um2
     - 8.49%, 57,614, 7,762.0 um2
   * - IR drop (VSS), power
     - 1.94%, 86.1 mW
     - 1.94%, 86.1 mW

The electrical miss and the S-mode hold misses at SS and TT are gone. Seven endpoints still miss
hold in S at FF by up to 2.0 ps, all from the register file's staged settings into the core's
pending set, which are crossings in F1 and F2 and single-clock paths in S. The wider margin did
not reach them. The pending set is loaded through a clock gate, and the flow's timer gives a
register no clock edge behind a gate whose test enable is tied to 1 by case analysis, as it is in
S. The flow's scan-mode session therefore does not see these paths at all, while sign-off times
them. We have not fixed this yet.

The record check failed because 2cd91cd predates runs/signoff.csv (7991a25). We did not run the
command again to compare build-2 with it.
