signoff-final1-full: every sign-off check on the routed copy
=============================================================

Before the first full build from a clean checkout we ran the whole sign-off command on final-1,
the routed copy of place-3 that signoff-final1 had judged in part, to find every kind of miss
while the new build was still running::

   signoff run signoff/awg.toml -D stage=../backend/run2/6_final --out build/signoff/diag2 -j 6

It took 35 minutes at six cores. The scripts were those of 327a5ef, so final-1 has no scan-mode
hold repair and no ECO. Timing through the SRAMs rests on their typical-only views, and power and
IR drop on the SRAM power given in the limits, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
     - pass
   * - placement, macros, grid, drc, lvs, parasitics, corners, clocks, electrical
     - pass
   * - sdc, constrained, exceptions, goals
     - pass
   * - power, ir
     - pass: 85.84 mW on the workload in F1 at SS; drop 0.95% on VDD, 1.94% on VSS (limit 3%)
   * - slack
     - fail: setup -4.9 ps at F1/SS; hold -2.2 to -8.0 ps on scan_in[10] in F1 and F2;
       -24.5 to -32.7 ps in S
   * - routing
     - fail: the three Rect Only markers on the core_clk trunk at M5
   * - rtl
     - fail: 18 registers differ and 1,654 have no proved partner
   * - record
     - error: runs/signoff.csv has no row yet
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable

::

   FAIL  rtl          4 of 6 items passed, 2014 s
           fail outputs: 1 of 92 outputs differ from the RTL: s_axis_tready
           fail registers: 1672 of 6353 registers' next states differ from the RTL: hreadyout, hresp, u_regs.access_core, ...
           note: 189 registers of the RTL have no partner: u_interp.g_sum[1].u_reduce.g_level[0].row[81], ...,
                 u_playback_mem.g_channel[1].lane_select[0], u_playback_mem.g_channel[2].lane_select[0] and 184 more
           note: 7 registers of the final netlist have no partner: u_regs.bus_state[2]_reg, u_regs.wait_count[0], ...

The rtl check
-------------

The netlist had passed equivalence against the synthesized netlist and the bench on both netlists,
so the miss lay in how synthesis had renamed state, not in its function. Two Yosys steps removed
registers that the check pairs by name:

- The FSM pass re-encoded the AHB bus state (bus_state gained a third bit) and renamed the wait
  counter, so 18 registers of the register file differed, and hreadyout and hresp with them.
- opt_merge merged registers with equal inputs: the per-channel copies of the bank mux's lane
  select (which the RTL makes to share out a load of 128 bits), the top bits of the stream FIFO's
  binary and Gray pointers, and equal rows of the interpolator's adder trees. Every register fed
  by one of them then had no proved partner, which reached s_axis_tready.

The synthesis script now marks every register keep before generic synthesis, runs it with
-nofsm, and removes the mark after mapping, so that registers that nothing reads are still
swept (f59d631). A check of the keep mark alone, without removing it afterwards, had left 75 such
registers in the netlist (low bits of the parabola and of the lane phases). The new synthesis
has 52,460 instances and 5,702 flops against 52,309 and 5,676, and fits the same outline at 54.4%.
On its floorplan database the check passes::

   signoff run signoff/awg.toml -D stage=../../sfbuild/flow/floorplan --only rtl --out build/signoff/rtlfix -j 4
   PASS  rtl          7 of 7 items passed, 237 s
           note: not a full proof: 3 of 18917 compare points rest on 20000 random cycles
                 (u_interp.saved_rows_e4[134], u_interp.saved_rows_e4[242], u_interp.saved_rows_e4[350])

Slack in S
----------

The S-mode misses are the five bits of the stream FIFO's write pointer into their synchronizer,
and a few like them. In S the stream tree and the core tree both carry scan_clk, the stream tree
arrives about 80 ps earlier at FF, and the scan flops keep their data-pin hold checks while
scan_en is 1. The flow now repairs hold in S after the clock tree and in a first ECO round
(c2793f6, 94a09d6).
