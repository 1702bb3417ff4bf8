synth-eq3: equalizer length at the first synthesis
==================================================

The plan sizes the block at about 50,000 instances after synthesis and leaves ``EQ_TAPS`` (3 to 6)
to be set from the first synthesis of the whole RTL. We synthesized the full design twice with
``flow/synth.tcl`` (Kogge-Stone adders, ABC mapping for delay at 888.889 ps, LVT and RVT logic,
RVT flops) and changed nothing but the parameter.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - Cells
     - Flops
     - Area with macros (um2)
   * - 4
     - 56,929
     - 5,751
     - 13,237.6
   * - 3
     - 50,693
     - 5,506
     - 12,467.0

Each tap costs about 6,200 cells, a little more than the plan's 5,000. Three taps come within 700
cells of the plan and four overshoot it by 6,900, so we set ``EQ_TAPS = 3`` in ``flow/config.mk``.
The throughput does not depend on the tap count.

From Yosys' statistics of the two runs::

   EQ_TAPS 4:    56929 1.32E+04 cells
   EQ_TAPS 3:    50693 1.25E+04 cells

Outline
-------

With three taps the floorplan stage counted 7,018 um2 of cells once every functional flop is
priced as its scan flop, and 5,969 um2 of macros. At 54% and 3:2 this gives 189.94 by 126.62 um,
which we rounded to the site grid as 189.972 by 126.63 um (3,518 sites by 469 rows). The outline
has stayed fixed since. The RTL has changed after this run, and the synthesis of place-1 gave
52,309 cells and 54.3% at the same outline.
