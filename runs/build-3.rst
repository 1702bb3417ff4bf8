build-3: S hold closed, a slew miss on three scan_out nets
==========================================================

One ``make signoff THREADS=8`` in a fresh clone of a5d42b5 (HOME unset, empty build folder),
started at 07:57 and ended at 10:33, 2 h 36 min. It was the first build with the flow's own
scan-mode constraints (runs/scan-hold-1.rst), LVT flops chosen by slack after the tree
(runs/margin-1.rst) and the register file without ``STATUS.LATE_REFUSED``. Detailed routing shared
the machine with other routing runs and took 67 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - F1 setup at SS (ps)
     - Hold (ps)
     - Note
   * - synthesis
     -
     -
     - 52,189 cells
   * - placement
     - -9.4 (TNS -93.4)
     -
     - worst: the coefficient-set select into the equalizer
   * - clock tree, F1
     - +0.8
     - +9.8
     - 777 scan flops to LVT
   * - clock tree, S
     - +577.0
     - +19.1
     - 1,789 hold buffers, 5,735 of 5,735 registers timed
   * - global route
     - -4.0 (TNS -4.2)
     - +10.9
     - 0 overflow
   * - detailed route
     -
     -
     - 0 violations after 8 passes
   * - final, extracted
     - +2.6
     - +29.8 (SS)
     -
   * - ECO, one threshold swap
     - +6.8
     - +4.7 (FF)
     -

Sign-off gave 25 passes and failed three checks::

   FAIL  electrical   16 of 19 items passed, 424 s
           fail slew/F1/SS: 1 pins over; worst scan_out_buffer_11/Y 0.344 ns (at most 0.32)
   FAIL  slack        63 of 64 items passed, 426 s
           fail pending/hold/S/FF: nothing fails under the pending row awg:slack:hold/S/FF: remove the row
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 1882, recorded as 1886 (within 0.02)

* Slack passed in every mode and corner, hold in S included, so the pending row went.
* The slew miss is the scan_out port net of chain 11. Its buffer stands at the chain's last flop
  near the north edge, 184 um of wire from its port on the south edge. The global-route stage had
  found it and two others (334 ps) and buffered them, and its timing repair then took the
  repeaters off again, since the scan_out budget makes those nets setup critical in F1. A second
  ``repair_design`` after the timing repair (528753c) found nothing, because the nets' parasitics
  were not renewed until the incremental route. The stage now sizes up a scan_out port driver
  within 10% of the limit (00feeb1), which took the slew of the four such drivers to 82 to 105 ps
  on this database.
* The record check compared with build-1's row, and the removal of ``late_refused`` had taken
  four endpoints out of the exceptions. We ran the command again on this layout with
  ``--record`` (at 51a2bd0), and runs/signoff.csv now holds build-3's figures.

The project's own checks passed, 8 of 8: insertion 265.1 ps (F1) and 263.1 ps (F2) at SS, skew
46.0 ps, SLVT 7.11%, 16 chains shift, no unknown control output after reset in the RTL or the
netlist, outline ratio 1.5002 with 54.29% starting utilization, and the mux bench's shortest
phase 444.4 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - build-2
     - build-3
   * - setup F1 / F2 / S at SS (ps)
     - +3.0 / +68.7 / +590.0
     - +6.8 / +131.3 / +578.4
   * - hold F1 / F2 at FF (ps)
     - +7.1 / +7.1
     - +4.7 / +4.4
   * - hold S at SS / TT / FF (ps)
     - +5.8 / +7.0 / -2.0
     - +13.8 / +12.8 / +9.7
   * - insertion F1 / F2, skew (ps)
     - 267.8 / 266.1, 55.6
     - 265.1 / 263.1, 46.0
   * - power, workload in F1 at SS (mW)
     - 86.1
     - 86.2
