router-1: the tree's spacing rule on a routed database, and the ECO's route
===========================================================================

A router pass over the unchanged final layout of build-5 gives 165 metal spacing markers on M1 and
M2, between the supply rails and the root nets of the gated clock trees, although the
detailed-route stage ended with none (runs/eco-4.rst). They stopped every cell-adding ECO round so
far. We traced them to the clock tree's non-default rules, checked the places with sign-off's drc,
and wrote the ECO's route stage (``eco/route.tcl``) and a control pass (``eco/control.tcl``) around
what we found.

The rule on the root nets
-------------------------

``flow/cts.tcl`` passes no ``-apply_ndr`` to ``clock_tree_synthesis``, so the tree builder gives each
of the 26 clock nets it builds a rule of its own on the root level (``CTS_NDR_0`` to
``CTS_NDR_25``, 70 nets: the gate output, such as ``u_core_cfg.pending_clock``, its root buffer's
net ``clknet_0_u_core_cfg.pending_clock``, and the delay chains of ``clk_a`` and ``hclk``). Each
rule keeps the default width and doubles the spacing on every layer. ``core_clk`` carries the
trunk's own rule from ``flow/cts.tcl``.

.. list-table::
   :header-rows: 1

   * - Layers
     - Width (nm)
     - LEF spacing (nm)
     - Rule spacing (nm)
   * - M1 to M3
     - 18
     - 18
     - 36
   * - M4, M5
     - 24
     - 24
     - 48
   * - M6, M7
     - 32
     - 32
     - 64

The database records the rule on each wire path. On ``clknet_0_u_core_cfg.pending_clock`` 34 of
35 paths on M3 and every path above carry it, but only 4 of 36 on M2 and none of 17 on M1. The
router tapers a rule net to the default rule where it reaches a pin, and those paths are written
without the rule.

Where the markers are
---------------------

We read the report of eco-4's control pass (build-5's ``6_final.odb``, rules as the tree wrote
them) against the 1.0 database:

- every one of the 165 markers names exactly one net with a tree rule, and lies within 5 nm of a
  pin of that net;
- the shape of that net nearest each marker is on a tapered path: 94 are V1 or V2 landings on M2,
  22 are M2 wires and 49 are V1 landings on M1;
- 139 are against the rails (VDD 71, VSS 68): 97 on M2 at 27 nm, where the wire runs on the track
  next to the rail, and 42 on M1 at 18 to 25 nm. 18 are against signal nets at 18 nm, and 8 against
  shapes of the cell whose pin it is (boxes of 7 to 18 nm). The LEF's spacing on M1 and M2 is
  18 nm, the rule's 36 nm.

So the markers are the rule's doubled spacing, applied to the shapes that the route stage had
tapered to the default rule.

Router settings
---------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Route stage (``flow/drt.tcl``)
     - eco-4 control and ``flow/eco_route.tcl``
   * - Input
     - ``5_grt.odb``, guides and no wires
     - ``6_final.odb``, wires and the same guides (499,692)
   * - Passes
     - up to 64 (clean after 8)
     - 1, and 10 a try
   * - Fillers
     - none yet
     - removed
   * - Threads
     - 8
     - 8 (``eco/route.tcl``: 4)
   * - Layers
     - ``set_routing_layers -signal M2-M7 -clock M6-M7``
     - the same

``flow/common.tcl`` sets only the thread count and reads the Liberty views. The one difference
that matters is the input. The stage routes every wire itself and checks each tapered path
against the default rule. A session that reads a routed database holds every shape of a rule net
to the rule, tapered or not: after its first pass the control had exactly the stage's wires
(286,599 um, 561,243 vias) and 165 markers on them. The database marks a tapered path only by
the missing rule, and since these rules keep the default width, its shapes look the same as the
rest. The router's source was not read, so how it reads the rule back is inferred from the
markers.

Sign-off's drc at the places
----------------------------

Sign-off's routing check held the rule nets to the LEF's spacing and passed on build-5. The drc
check draws 52 of the die's 260 windows (20 by 13, 9.6 by 9.9 um), and we drew others with
``signoff run signoff/awg.toml --only drc --seed N`` on a copy of build-5's ``7_eco`` layout. The
165 places lie in 28 windows.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows holding places
     - Places in them
     - Result
   * - 1
     - 6
     - 29
     - fail: ``rule/M6.W.3``, 2 markers on the ``core_clk`` trunk, none at the places
   * - 2
     - 12
     - 89
     - fail: ``rule/M6.W.3``, 4 markers on the ``core_clk`` trunk, none at the places
   * - 3, 4
     - not known
     - not known
     - stopped at about 60%, to free memory for the route

Each draw took 31 minutes. Seeds 1 and 2 together checked 16 of the 28 windows and 113 of the 165 places. The kit's deck
gave no M1 or M2 marker within 50 nm of any of them, judged or stock. The only markers that near
were stock via rules on V2, V4 and V5. The other 12 windows were not checked.

With the LEF's spacing met at every place and no deck marker at the 113 places drawn, the
markers break no rule of the LEF or the kit. They break only the tree's own spacing rule, on
paths that the route stage tapered, so the ECO leaves those wires as they are.

Both draws found a real miss elsewhere. ``M6.W.3`` (an M6 shape whose vertical width is an even
multiple of the minimum) flags both ends of two short M6 pieces of the ``core_clk`` trunk, where
it drops through V5 and V6 at x = 103.4 to 103.7 um, y = 64.4 and 76.4 um. They are 100 and
256 nm long and 64 nm tall, the trunk rule's double width on a layer whose minimum is 32 nm.
Seed 1 drew the first, seed 2 both. The build-5 sign-off did not draw these windows. The ECO
does not touch the trunk, so 1.1 inherits them. Rerouting ``core_clk`` under a trunk rule whose
M6 width is no even multiple of 32 nm would clear them, at some cost in the trunk's delay.

The ECO's route
---------------

``eco/route.tcl`` reads the patched database and the patch's net list (``8_patch_nets.txt`` beside
it, or ``ECO_NETS``), and routes those nets and any other net without wires:

- each rule net that is not to be routed has its rule set aside for the session and put back
  before the database is written, so that it is held to the LEF's spacing, as sign-off holds it.
  A net to route keeps its rule;
- each net to route is made anew under its own name inside the global router's incremental mode,
  because the router does not see edits from another session, and taking pins off and on again
  does not mark a net (the first try left 8 of 16 nets without guides and stopped on the script's
  guide check);
- fillers are taken out for the route and put back under their own names and places;
- ``detailed_route`` runs up to ``ECO_ROUTE_ITERATIONS`` passes. The script stops with an error
  unless the report is empty and the last pass counts 0, and prints the count of each pass;
- the shapes of every net are compared before and after. Every net whose wiring differs counts as
  rerouted, and those that were not listed are named.

``eco/control.tcl`` is eco-4's control pass on any database with the same rule handling
(``CONTROL_RULES=kept`` leaves the tree's rules on). It prints the count, the markers by type and
layer, and how many name a rule net.

Results
-------

We ran ``eco/route.tcl`` at four threads with ``ECO_ROUTE_ITERATIONS=10`` on a copy of build-5's
``7_eco.odb`` with a stand-in change, and on the patch's ``8_patch.odb`` (123 cells added, 102 dead
gates and 93 fillers removed, 169 nets, 123 of them new)::

   eco_route: 169 nets to route, 169 from 8_patch_nets.txt and 0 unlisted without wires
   eco_route: rules of 70 untouched nets set aside for the route
   eco_route: router violations by pass: 145 14 4 1 1 0, 0 left, 61 min
   eco_route: 170 nets rerouted, 169 of them listed (169 to route, 0 of those with the same wires)
   eco_route: 1 untouched nets rerouted by the router: _02227_
   eco_route: 272826 fillers back in place, 63 min in all

Pin access took 10 minutes and the first pass 23, both over the whole die. The later passes took
under two minutes together. The peak was 19.4 GB. The one net outside the list, ``_02227_``, is a
signal net that the first pass had shorted on M2 near the new cells. No net with a tree rule was
rerouted, and the written database carries all 71 rules again.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules of untouched nets
     - First pass
     - End
   * - eco-4 control, build-5 ``6_final.odb``
     - as written
     - 165 (metal spacing, M1 49, M2 116)
     - 165 after one pass
   * - ``eco/control.tcl``, build-5 ``7_eco.odb``
     - set aside
     - 0
     - 0 after one pass, 34 minutes at four threads
   * - eco-4 cell round, 4 hold buffers
     - as written
     - 476
     - 178 after two passes, stopped
   * - stand-in, 8 buffers on counter D pins, 16 nets
     - set aside
     - 7 (M2 and M4)
     - stopped in the second pass
   * - patch, 169 nets
     - set aside
     - 145 (M2 to M4, none on M1)
     - 0 after six passes

With the rules set aside, the control over the unchanged 1.0 layout ends at 0, and the first
pass of each route walked the whole die and found none of the 165. The patch's first
pass had 2 metal spacing markers on M2 and none on M1, against 116 and 49 in the control. The 14
markers after its second pass lie between x = 106 and 121 um and y = 55 and 61 um, where the new
cells stand, and each names a net of the list: 6 against the rails on M3, 5 between
``eco_net_85`` and its neighbour ``net7649`` (spacing and end of line on M3), and 3 against other
neighbours' wires, among them the short of ``_02227_`` against the listed ``_01844_``.

Not checked
-----------

- No control pass has been run on the routed 1.1 layout. The 1.0 control with the rules kept
  (``CONTROL_RULES=kept``) was not run again; its 165 come from eco-4 on ``6_final.odb``.
- 12 of the 28 windows that hold the places were not drawn, so 52 of the 165 places rest on the
  LEF's spacing and the routing check alone.
- The ``M6.W.3`` pieces of the ``core_clk`` trunk break a kit rule in 1.0 and in 1.1.
- The stand-in route was stopped in its second pass to free the machine for the patch, so it did
  not reach 0.
- The global router starts its incremental mode without the layout's usage, so the guides of the
  nets to route ignore congestion.
- New wires are held to the LEF's spacing from the untouched rule nets, not to the rule's. A rule
  net that the router reroutes would lose the rule's spacing on its new wires. The route names
  such nets, and none was rerouted here.
- ``8_route.odb`` has been neither extracted nor signed off, and the route's effect on the
  patched paths' timing was not read.
