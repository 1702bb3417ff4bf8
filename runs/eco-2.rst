eco-2: a cell-adding ECO round on build-2's routed layout
=========================================================

The ECO now starts with a round that can add cells (stage ``7_eco_cells``), ahead of the
threshold-swap round, which reads its database and SPEF instead of the final stage's. We tried it
on a copy of build-2's ``6_final.odb`` and ``6_final.spef`` at six threads, with the scripts of
7912a8c, except that try b looked for the router's error in the log and try c split it as a Tcl
list. The round works as follows:

- One session a mode reads the routed database, the SPEF at both corners and one mode's SDC: F1
  (setup at SS by swaps and sizing, then hold at FF), F2 (hold) and S (hold). Scan mode reads
  ``s_flow.sdc``, which holds the scan flops' SE pins at 1 in place of scan_en, so that the
  registers behind the clock gates are timed. Fillers are taken out, the global router's
  incremental mode is opened, and hold endpoints that ``repair_timing`` leaves get a delay cell
  by ``insert_buffer -load_pins``.
- Only new and resized cells are legalized, with every other cell locked. The wires of every net
  whose pins changed or whose cells moved are destroyed, and the incremental global route gives
  them new guides.
- A route session runs ``detailed_route`` in bounded tries. After a pin without an access point
  (DRT-1231) or violations left at the end of a try, the wires of the nets that the router names
  are destroyed and it runs again. It fills, connects the supplies and writes the database. With
  no net left unrouted it copies the final layout and SPEF through instead.
- A session of its own extracts the routed database for the threshold round.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - What the round did
     - Result
   * - a
     - F1 setup repair with the default moves
     - stopped in the first session after 2 minutes (RSZ-0074)
   * - b
     - F1: 1 cell swapped to a faster flavour and 1 pin swap. F2: nothing. S: 60 hold buffers.
       125 nets rerouted
     - 223 router violations after the first pass, 173 after the second, then DRT-1231 in the
       third; stopped with an error after 62 minutes
   * - c
     - as b, and the nets of every cell within half a micron of a new cell in the same row
       (279 more, 404 in all)
     - 779 violations after the first pass, 176 after the second, 159 at 60% of the third, then
       DRT-1231 on the same pin; stopped with an error after 53 minutes of routing

Try a stopped in rebuffering::

   [WARNING RSZ-0075] makeBufferedNet failed for driver place10508/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_accum.loop_phase\[0\]_reg/QN'
   and net '_03572_' at grid (96045, 105165): found route to 1 pins, expected 2

The resizer builds a buffer tree from the global routes, which on a routed layout do not reach
every pin. Setup is now repaired with swaps and sizing only (``-sequence vt_swap,sizeup,swap``).
It took F1 from -15.7 ps to +6.6 ps with one swap of each kind.

In try b the repair sessions took about 2 minutes each. The S session sees the build-2 miss, as
sign-off does, and repairs it with the hold buffer of the clock tree stage (BUFx2_ASAP7_75t_R)::

   worst slack min -2.03
   eco_cells: S before, 7 hold endpoints below 0 ps
   [INFO RSZ-0046] Found 60 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   eco_cells: S added 60 cells (0 delay cells on leftover endpoints), resized 0, 120 nets to route
   worst slack min 5.02

The 60 endpoints are those below the 5 ps margin. No endpoint was left for the delay cells, so
that step has not run yet. Pin access found an access point for every pin (5.5 minutes), but
each pass of the router then walked the whole die in about 22 minutes at 19 GB, and the
violations stopped falling at the level that eco-1 met::

   [INFO DRT-0199]   Number of violations = 223.
   [INFO DRT-0199]   Number of violations = 173.
   Viol/Layer          M1     M2     M3
   Metal Spacing       47    117      1
   Short                0      3      1
   [ERROR DRT-1231] Pin u_accum.ftw_multiple_e6\[2\]\[33\]_reg/SE does not have access point

The flop whose SE pin lost its access sits among the new buffers near the core's pending set,
and no round touched its nets. The error carries only its number into Tcl, and the log was still
in its buffer when the script looked there, so the route script found no net to destroy and
stopped. It now copies the router's messages into a string (``utl::teeStringBegin``) and takes
the names from there.

The spacing violations are on M1 and M2, where the pins and their first vias are. We take them
to come from the same cause as DRT-1231: a new cell beside a routed cell blocks the access that
the router chose for that cell's pins, and the router does not rip up the wires of a net that no
round changed. Try c therefore also destroys the wires of the nets of the cells beside every new
or moved cell.

Try c changed little. The first pass ended with more violations (779, with shorts from M2 to
M4), since it routed three times as many nets, but the second fell to the same level::

   [INFO DRT-0199]   Number of violations = 779.
   [INFO DRT-0199]   Number of violations = 176.
   Viol/Layer          M1     M2     M3     M4     M6     V6     M7
   Metal Spacing       38     97      6      2      1      0      1
   [ERROR DRT-1231] Pin u_accum.ftw_multiple_e6\[2\]\[33\]_reg/SE does not have access point
   eco_cells: route try 1 stopped after 48 min: {[ERROR DRT-1231] Pin u_accum.ftw_multiple_e6\[2\]\[33\]_reg/SE does not have access point}

The message now reached the script, but the name lookup failed: the text was split as a Tcl list,
which drops the backslashes of the escaped brackets, while the database keeps them. It is now
split at white space, and on the saved database the same line gives the net of that pin
(net11216). The flop has no new cell within half a micron in its own row, so its net kept its
wires, but new buffers stand in the rows below it. Each try took about 55 minutes at 6 threads,
of which pin access was 6 and each of the first two passes 17 to 23, with a peak of 19.2 GB.

Timing
------

Flow's own figures, extracted RC for the unchanged nets and none for the new ones, so they are
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - build-2, final layout
     - try b, after the repair sessions
   * - setup F1 at SS (ps)
     - -15.7 (+3.0 after the threshold swaps)
     - +6.6
   * - hold F1 and F2 at FF (ps)
     - +7.1
     - +7.1
   * - hold S at FF (ps)
     - -2.0 on 7 endpoints
     - +5.0

Not checked
-----------

- No try reached a routed database, so neither the flow's extraction nor sign-off's slack check
  has timed the new cells with wires, and the threshold round has not run on a cell round's
  output. The sign-off command was not run, since no try produced a ``7_eco`` layout. The S-mode
  hold miss of build-2 stays open.
- The second route try, which would destroy the wires of the nets that DRT-1231 or the report of
  violations names, has not run. Neither has the extraction session.
- The delay cells for endpoints that ``repair_timing`` leaves have not been exercised.
- The copy-through path was run alone (``ECO_CELL_MODES`` empty): 16 s, and the threshold round's
  inputs are then the final stage's own files.

Because of this, ``ECO_CELL_MODES`` is empty by default, so ``make eco`` copies the final layout
through and swaps thresholds as before. The M1 spacing count did not move from pass to pass (47 in
try b, 38 in try c, 60 in eco-1), which fits shapes that no rerouting can move, such as a new
cell's pins against its neighbour's. The next try should write the router's report at every pass
(``-drc_report_iter_step 1``) to place these violations, and count the rows above and below a
new cell as beside it.
