build-4: the first SIGNOFF PASS
===============================

A fresh clone of ea98a10 (HOME unset, empty build folder) ran ``make final THREADS=8`` from
09:00. The commits that size up the scan_out port drivers at global route (528753c, 00feeb1) were
pulled during the run, and make rebuilt from the global-route stage. The clone was then brought
to 9f73d6a (the ECO cell round's wider reroute, off by default, the hand-off views and build-3's
record), and ``make eco views`` and ``make signoff THREADS=8`` ran on the same layout. The sign-off
run took 30 minutes. The build shared the machine with other runs and was paused for 26 minutes
while they held its memory, so its run time is not a figure for a clean build.

Sign-off gave::

   SIGNOFF PASS awg: 30 passed

Lock, frozen, antenna and levels had nothing to judge in that clone. The record check passed
against runs/signoff.csv, which holds build-3's figures, the rebuilt views were equal to the
committed ones (4 of 4), and the faults check caught 3 of 3 planted faults, with the fourth
marked for the release run. The project's own checks passed, 8 of 8, and so did the read-back of
the views.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - build-3
     - build-4
   * - setup F1 / F2 / S at SS (ps)
     - +6.8 / +131.3 / +578.4
     - +7.6 / +132.1 / +578.2
   * - hold F1 / F2 at FF (ps)
     - +4.7 / +4.4
     - +4.3 / +4.2
   * - hold S at SS / TT / FF (ps)
     - +13.8 / +12.8 / +9.7
     - +16.5 / +11.2 / +9.2
   * - converter port F1, output setup at SS / hold at FF (ps)
     -
     - +34.1 / +5.7
   * - worst slew (ps, limit 320)
     - 344 (scan_out_buffer_11)
     - 306.6
   * - insertion F1 / F2, skew (ps)
     - 265.1 / 263.1, 46.0
     - 266.0 / 264.0, 46.6
   * - IR drop at SS, VSS / VDD
     -
     - 1.94% (12.2 mV) / 0.95%
   * - power, workload in F1 at SS (mW)
     - 86.2
     - 86.2

The stage figures were placement -9.4 ps, clock tree +0.8 ps, global route -4.0 ps with no
overflow, detailed route with no violation, +1.8 ps after extraction and +7.6 ps after the
threshold swaps (F1 setup at SS, the flow's own timing).

Not kept
--------

The machine that held build-4 was replaced before the release run on its layout had ended, and
its databases, logs and sign-off reports went with it. The figures above are those read from its
report at the time. The release was built again from a clean checkout (runs/release-1.0.rst).
