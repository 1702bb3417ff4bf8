signoff-final1: first sign-off checks on the routed copy
========================================================

We ran part of the sign-off command on the final layout of route-1 (final-1, a routed copy of
place-3 that stayed in a scratch folder of the build), to learn which misses the next full run
will show::

   signoff run signoff/awg.toml -D stage=../backend/run2/6_final \
       --only corners,parasitics,slack,clocks,placement,macros,routing -j 8

Parasitics are extracted by the command itself. Paths through the SRAMs rest on their typical-only
views, so every slack below is an estimate.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, parasitics, corners
     - pass
   * - clocks (built tree, clock-pin slew, registers on port paths near the mean)
     - pass, 27 of 27
   * - slack, setup
     - F1/SS -4.9 ps on 5 of 12,031 endpoints (lane 1 into the equalizer); F2 and S pass
   * - slack, hold in F1 and F2
     - -2.2 to -8.0 ps at TT, FF and F2/SS on one endpoint, scan_in[10] into its first flop
   * - slack, hold in S
     - -24.5 to -32.7 ps on 8 to 10 endpoints, among them the stream FIFO's Gray pointer into its
       synchronizer
   * - routing
     - three Rect Only markers on core_clk at M5 (112.95, 77.92), as route-1 found

::

   fail setup/F1/SS: -0.004936 ns (at least 0), g_lane[1].u_lane.sample[5]_reg/QN to u_equalizer.saved_rows_e15[76]_reg/D; 5 of 12031 endpoints miss, by 0.01095 ns in all
   fail hold/F1/FF: -0.007381 ns (at least 0), scan_in[10] to u_equalizer.upper_e16[0][2]_reg/SI; 1 of 11753 endpoints miss, by 0.007381 ns in all
   fail hold/S/FF: -0.032735 ns (at least 0), u_stream_rx.write_gray[2]_reg/QN to u_stream_rx.u_write_gray_sync.stage1[2]_reg/D; 9 of 12015 endpoints miss, by 0.1985 ns in all

Diagnosis
---------

- The flow repairs hold in F1 only. In S every domain runs on scan_clk, so the crossings become
  ordinary single-clock paths that keep their hold checks, and nothing repaired them. Hold repair
  must cover S as well, or the ECO stage must repair S on the routed database.
- The scan_in hold miss comes from the port budget counted from the mean clock arrival: the first
  flop of chain 10 sits early on the tree. A delay cell at that input, repaired in every mode,
  clears it.
- The setup miss is the lane-to-equalizer stage at 5 ps, inside what the ECO stage is for.

Not run here: function, logic, power, IR drop, DRC, LVS, electrical and the constraint checks on
this layout. The layout itself comes from scripts that have changed since (the trunk rule of
e7dde9c and the SDC reading of 0e142a5), so the next full run must start from place-4 with the
committed scripts.
