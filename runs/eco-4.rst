eco-4: the cell round on the release layout, and the router on an unchanged layout
==================================================================================

We ran the cell round of try d (51a2bd0, unchanged at a4d8c0d) in F1 and F2 on a copy of build-5's final layout, with
``make eco ECO_CELL_MODES="F1 F2" THREADS=4`` in a clone whose build folder held copies of
build-5's stages. Hold at FF there is +4.3 ps in F1 and +4.2 ps in F2, below the round's 5 ps
margin, so the round has a few endpoints to repair and its change is small.

::

   eco_cells: F1 added 1 cells (0 delay cells on leftover endpoints), resized 1, 31 nets to route (27 beside them)
   worst slack max 8.10
   worst slack min 5.73
   eco_cells: F2 added 3 cells (0 delay cells on leftover endpoints), resized 0, 13 nets to route (7 beside them)
   worst slack min 5.55
   eco_cells: 44 nets to route

The repair sessions took 5 minutes. Pin access took 8 minutes, and each router pass then walked
the whole die, although only 44 nets had no wires::

   Completing 100% with 434 violations.
   [INFO DRT-0199]   Number of violations = 476.
   [INFO DRT-0267] cpu time = 01:53:04, elapsed time = 00:29:17, memory = 16860.80 (MB)
   Completing 100% with 178 violations.
   [INFO DRT-0199]   Number of violations = 178.

We stopped the run 6 minutes into the third pass, after 80 minutes, since the count had stopped
where tries b and c stopped (173 and 176). The router's report after the second pass places the
178 violations:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
   * - Metal spacing
     - 166
   * - End-of-line keep-out and spacing
     - 8
   * - Short
     - 4

129 are on M2 and 49 on M1. The supply rails are in 139 of them (VDD 71, VSS 68), and the roots
of the gated clock trees in most of the rest (``clknet_0_u_core_cfg.pending_clock`` 18,
``clknet_0_hclk_root_regs`` 9, ``clknet_0_u_core_cfg.multiple_clock`` 7, and others). Neither the
rails nor those clock nets were touched by the round. A control run tests whether the new cells
cause them at all.

Control run
-----------

To see which of these the round causes, we ran the router once more on build-5's final layout
with nothing changed: fillers removed as the round does, the same routing layers, one pass
(``detailed_route -droute_end_iter 1``), 8 threads, 34 minutes. The session was these lines,
run from the project's root with the flow's settings::

   source flow/common.tcl
   read_db $flow_dir/6_final.odb
   remove_fillers
   set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
   detailed_route -droute_end_iter 1 -output_drc $flow_dir/control_drc.rpt -verbose 1
 The detailed-route stage of the
same build had ended with 0 violations (its report, ``5_route_drc.rpt``, is empty). The pass over
the unchanged layout gave::

   Completing 100% with 165 violations.
   [INFO DRT-0199]   Number of violations = 165.

All 165 are metal spacing, 116 on M2 and 49 on M1, among the same nets (VDD 71, VSS 68,
``clknet_0_u_core_cfg.pending_clock`` 18, ``clknet_0_hclk_root_regs`` 9). Each of their 164
distinct places is among the 172 of the cell round's report. Only 8 of the round's violations are
its own, all on M2 between x = 153 and 175 um, where the new buffers stand: 4 end-of-line
keep-outs on two pairs of nets and 4 shorts between a rerouted net and its neighbour.

So a router started on its own finished layout finds about 165 spacing violations between the
rails and the roots of the gated clock trees that it did not report when it routed them, and no
rip-up of the nets that a round changes can clear them. That is why the count stopped at 159 to
178 in every try. A second control on the detailed-route stage's own database (before fill and
the final stage) showed the same kind, 63 violations at half of its pass, when the session was
stopped, so the final stage does not cause them either.

The next try should read the violations of an unchanged layout first and leave them out of the
round's judgement, or reroute those clock root nets as well, and judge the round by its own eight.
The root nets carry the tree's non-default rule, which is the first thing to check.

Not checked
-----------

- The cell round still has not produced a routed layout, so neither extraction nor sign-off has
  timed its buffers with wires. ``ECO_CELL_MODES`` stays empty by default.
- Whether sign-off's own DRC deck flags the 165 places was not read. Its drc check passed on the
  52 windows it drew in build-5, and its routing check passed.
- The cause inside the router (the non-default rule of the clock roots on M1 and M2, or how the
  rails are read back) was not traced.
