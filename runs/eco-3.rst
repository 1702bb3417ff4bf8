eco-3: the cell round with the wires beside new cells rerouted (try d)
=====================================================================

Tries b and c of runs/eco-2.rst left 173 to 176 router violations, mostly metal spacing on M1 and
M2, and then a pin without an access point (DRT-1231) on a flop that no edit touched. Try d
(51a2bd0) widens the set of nets whose wires are destroyed before the incremental route:

- every net with a shape on M1 to M3 within 0.2 um of a new or moved cell, or in the row above or
  below it, is rerouted, since such a wire can lie on the site where a filler stood or block the
  access to a pin of the new cell or of its neighbours;
- leaf nets of the clock trees among them are counted apart, because their new wires change the
  trees' delays a little;
- every rerouted net is checked for guides after the incremental global route;
- each route try keeps the router's report of every pass (``-drc_report_iter_step 1``), so that the
  violations that remain can be placed.

On build-2's final layout with the 60 S-mode hold buffers of try b, the selection gave 436 nets
beside the new buffers, 42 of them clock leaves.

Result
------

None. The route session of try d was started on a copy of build-2's layout and was stopped before
it ended, and that copy and its logs were lost when the machine was replaced. No count of router
violations was read from it, so this try neither shows nor rules out that the wider selection
routes clean.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets rerouted
     - Router violations
   * - b (eco-2)
     - 125
     - 223, 173, then DRT-1231
   * - c (eco-2)
     - 404
     - 779, 176, 159, then DRT-1231
   * - d
     - those of the new buffers and 436 beside them
     - not read (run stopped, outputs lost)

Not checked
-----------

- Try d has not reached a routed database, so the cell round is still not shown to route clean,
  and ``ECO_CELL_MODES`` stays empty by default. The ECO of every later build swaps thresholds only.
- build-2's layout, on which the hold miss stood, was not rebuilt. build-3 and later builds have no
  hold miss after routing in any mode, so the cell round has no miss to repair there.
