place-1: scan_en left unbuffered
================================

The first run through detailed placement (F1 at SS, ideal clocks, the SDC's derates and
uncertainty) ended at -237.9 ps on a single endpoint, the chip enable of bank 7. Every other
endpoint was within 20 ps of zero after repair.

::

   Fanout     Cap    Slew   Delay    Time   Description
        1    1.36 8478.00   10.53  150.11 v _95042_/Y (AOI21x1_ASAP7_75t_SL)
                  8478.00    0.07  150.19 v place6420/A (BUFx6f_ASAP7_75t_SL)
        1   17.50  391.59  872.14 1022.33 v place6420/Y (BUFx6f_ASAP7_75t_SL)
                   298.56   27.76 1050.09 v u_playback_mem.g_bank[7].u_sram.u_ram/ce_in (fakeram_256x64)
                                  -237.87   slack (VIOLATED)

Cause
-----

The AOI21 gate forms ``macro_enable = chip_enable & ~scan_en`` in the SRAM wrapper. ``report_dcalc``
gives 17.8 ps of output slew for the arc on the path, so the 8,478 ps at its output comes from
its other input, ``scan_en``. That net still had all of its 5,695 loads: every mode holds
``scan_en`` by case analysis, and ``repair_design`` leaves a constant net alone. OpenSTA then
carries the slew of the unbuffered net through the gate although the arc itself is disabled.

Fix
---

``flow/place.tcl`` lifts the case analysis on ``scan_en`` for ``repair_design`` alone and sets it
again before timing repair. The net is now a buffer tree, which the chip needs in any case for
scan shift, and the SRAM enables see ordinary slews.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Loads on scan_en
   * - place-1
     - -237.9
     - -324.9
     - 5,695
   * - place-2
     - -19.3
     - -89.3
     - 10

In the same change global placement lost its routability mode. It had inflated no cell (``GPL-1012
Total routability artificial inflation: 0.00``), and the placement with timing mode alone gave the
same slack at global placement (-150.2 ps, TNS -27.45 ns).

Not checked here: hold, F2 and S (the flow times F1 only), and routing.
