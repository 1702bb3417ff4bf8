eco-1: a rerouted ECO that did not converge, and the threshold-swap ECO
======================================================================

The ECO stage was first written as a rerouted round for each mode: repair in S for hold between
trees, then repair in F1 for setup and hold, each with new buffers, legalization of the new cells
alone, the wires of every touched net destroyed, an incremental global route and a detailed
route. We tried it on final-1 (the routed copy of place-3) at four and six threads, before the
clean build reached its ECO.

.. list-table::
   :header-rows: 1

   * - Try
     - What the round did
     - Router
   * - a (F1)
     - extracted the layout in the session, then 5 setup endpoints (6 Vt swaps) and 19 hold
       endpoints (20 buffers), 61 nets to reroute
     - 593,389 violations 30% into the first pass, 21 GB; stopped
   * - b (S)
     - read the SPEF written after the database, 12 hold endpoints (29 buffers), 49 nets
     - 231 violations after the first pass, 176 after the second (metal spacing, 60 on M1 and
       116 on M2), 22 minutes a pass; stopped in the third
   * - c (S)
     - as b, with the nets of every cell within a micron of a changed one (230 nets)
     - 612 violations 80% into the first pass; stopped

The first try lost the router's patches: extraction drops them from the block, as the final stage
had already shown, so the router found violations on every net. The stage now reads the SPEF
that the stage before wrote after its database. The second and third tries show a different
fault that we have not found: the rerouted nets end in spacing violations that later passes do
not clear, more of them the more nets are rerouted, and every pass walks the whole die. Left as it
was, the stage would have run its 64 passes for hours.

The ECO now only swaps cells for another threshold flavour of the same footprint
(``repair_timing -sequence vt_swap``). No pin moves, so the routing, the fill and the SPEF of the
final stage stand, and the script stops if any cell has moved, changed its footprint or been
added. Hold cannot be repaired this way, so hold in S rests on the repair after the clock tree.

On the final layout of the clean build (F1, flow's own extraction, SS and FF)::

   worst slack max -23.16
   tns max -45.93
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: 1 cells swapped to another flavour, no cell moved or added
   worst slack max 0.77
   worst slack min 3.17

That trial ran with no setup margin. The committed stage asks for 5 ps
(``ECO_SETUP_MARGIN_PS``) for the gap between the flow's extraction and sign-off's. Without its
global router opened around the swaps, ``repair_timing`` crashed in the router's callback
(``grt::GlobalRouter::addDirtyNet``, signal 11).
