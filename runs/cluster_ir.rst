Cluster static drop at the cores
================================

Each core takes its supply from the top over the top's M7 straps (0.544 um
wide, 10.8 um pitch for each rail), which land with V6 cuts on the core's own
M6 straps (28 for each rail). The M7 straps are fed from the M8 and M9 mesh
(1.6 um straps, 40 um pitch for each rail), and the mesh from the bumps where
its M8 and M9 straps cross, 215 on VDD and 231 on VSS. The static drop limit
is 3% of the 0.7 V supply for each rail, of which the top has 2.0% and the
core 1.0%.

The sign-off analysis of run T6 read VDD 7.98% and VSS 4.92%, and its worst
nodes were the cores' supply terminals, where it draws each core's whole
110.3 mW at one node. This record shows where that node comes from, and
measures the drop where the current really enters the cores.

Run T7 is run T6 rebuilt from the floorplan with the abstract below, on the
same netlist and the same core views. The flow's router reports no
violations, and its own timing is setup +3.7 ps and hold +5.0 ps. No whole
sign-off run was made on it.

The core's abstract
-------------------

The routed core's DEF gives each supply port shapes on four layers: the M6
straps, and the ends of some M1 and M2 rails and of the M5 straps at the
outline. The abstract copied them all, so the top saw supply pins on layers
it never lands on. ``flow/core/views.tcl`` now sources
``flow/core/supply_pins.tcl`` before it writes the LEF, which keeps the M6
shapes alone. The obstructions are unchanged.

.. list-table::
   :header-rows: 1

   * - pin shapes of each rail
     - M1
     - M2
     - M5
     - M6
   * - T6 abstract, VDD and VSS
     - 34 and 34
     - 34 and 34
     - 72 and 78
     - 56 and 56
   * - T7 abstract, VDD and VSS
     - none
     - none
     - none
     - 56 and 56

Landings
--------

A query of T6's and T7's databases counted, for each core and rail, the
crossings of the top's straps with the core's M6 straps and the cuts at each.
M8 runs east to west like M6, so the M8 straps do not cross the cores' straps.
They reach them through the M7 straps, and every crossing has its cuts, in
both runs.

.. list-table::
   :header-rows: 1

   * - for each core and rail
     - crossings
     - with cuts
   * - M7 over the core's M6 straps (23 by 28)
     - 644
     - 644 (V6)
   * - M8 over M7 inside the core's outline, VDD
     - 69 or 92
     - all (V7)
   * - M8 over M7 inside the core's outline, VSS
     - 92
     - 92 (V7)

``flow/cluster/pdn.tcl`` misses no cut, and was not changed. The VDD counts
show the weak point, though. VDD's M8 straps lie at y = 30 + 40k um, so only
three of them cross each core of pairs 0 and 1. The next one passes 0.3 um
above the outline (at y = 470 um over u_core2, whose top edge is at 468.86 um),
where the core's M7 straps end. The upper 39 um of those cores is fed from
one end, over M7 alone. Each rail of VSS has four M8 straps on every core.

Sign-off drop
-------------

``signoff run signoff/mce_cluster.toml --only ir`` on each run, at the bumps
of ``signoff/mce_cluster.power.toml``. The bumps of T7 are those of T6.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - core node, from the core's west edge and bottom edge
   * - T6
     - 7.9841%, 55.9 mV at u_core1
     - 4.9151%, 34.4 mV at u_core7
     - VDD 53.574 um and 81.939 um, VSS 55.297 um and 81.532 um, on M1
   * - T7
     - 7.9841%, 55.9 mV at u_core1
     - 4.9151%, 34.4 mV at u_core7
     - VDD 61.821 um and 73.797 um, VSS 61.821 um and 73.413 um, on M1

The node moved with the pin shapes and is still reported on M1, a layer on
which the abstract of T7 has no pin at all. The voltage of each of the
sixteen core nodes is the same in both runs to the microvolt. The node's place
therefore does not come from the design, and where it is drawn does not change
what the analysis reads. The command still draws each core's whole power at
one node.

Drop at the landings
--------------------

``make ir-top`` now has two parts. The first, as before, takes the top's own
cells from the sign-off run's voltages. The second,
``flow/cluster/ir_landings.tcl``, loads the routed cluster in the router and
puts a small M6 pin under each of the V6 cuts on a core's straps. It spreads
the core's power, 110.3 mW from the ``power_mw`` figure of the core's own
sign-off report, evenly over that core's 644 landings for each rail. It gives
the top's cells their power from the sign-off power run, and solves each rail
fed at the same bumps. Resistances are the kit's (``setRC.tcl``, per micron
times the layer's width, and per cut), with M8 and M9 at M7's value per
square. ``scripts/ir_top.py`` then holds the worst landing of each rail to
2.0%, and that drop plus the core's own worst drop from its sign-off run
(VDD 0.281%, VSS 0.333%) to 3%. A missing file or figure, a core report
whose power differs from the run's, or a landing without a voltage fails.

.. list-table::
   :header-rows: 1

   * - run T7, ``make ir-top``
     - VDD
     - VSS
   * - top's cells, sign-off voltages (at most 2.0%)
     - 0.802%, pass
     - 1.173%, pass
   * - top's grid at the landings (at most 2.0%)
     - 5.349% at u_core2 (2.80, 465.80), **fail**
     - 1.827% at u_core4 (239.60, 230.27), pass
   * - with the core's own drop (at most 3%)
     - 5.630%, **fail**
     - 2.160%, pass

T6 gives the same landing figures, since its grid is the same. In the same
solution, the top's cells see VDD 1.10% and VSS 1.39% on both runs. OpenROAD's own
analysis of T6, set up in the same way from its DEF, read VDD 4.44% (at
u_core3, also at its upper edge) and VSS 1.82% at the landings. With each
core's power at its own terminal instead, the router's analysis of T6 read
VDD 5.10% and VSS 2.11%, against the sign-off's 7.98% and 4.92%. The two
analyses thus differ where a whole core is drawn at one node, and agree on
the landings within a point.

``make ir-top-bad`` feeds the check four bad inputs, and each fails: a top
cell at 2.86%, a VDD landing at 2.29% and a VSS landing at 1.90% with a core
drop of 1.5% (3.40% in all), a core report without its VSS drop, and a run
folder without its list of landings.

Grid trials
-----------

The landing analysis was run on trial floorplans of T7 with changed grids,
with the cores' power alone, since no cell is placed at that stage.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD at the landings
     - VSS at the landings
   * - as built
     - 5.349%
     - 1.827%
   * - the cores' grid over their outlines (``-grid_over_boundary``)
     - 5.349%
     - 1.827%
   * - M8 offset 4 um, four straps of each rail on every core
     - 3.467%
     - 2.412%
   * - M8 at 20 um pitch
     - 2.530%
     - 2.216%
   * - M8 at 20 um pitch, the cores' M7 straps 1.088 um wide
     - 1.900%
     - 1.580%

Only the last meets the top's 2.0% on both rails, with 0.1 points to spare
on VDD. None of these grids has been built or routed.

Not checked
-----------

The landing figures come from the router's analysis, not from sign-off, and
assume each core draws its power evenly over its landings. The core's own
drop is added as its worst figure, though its worst node and the top's worst
landing need not coincide. Current density in the landings and the cuts was
not judged. T7 had the ir check alone. Its DRC, LVS, timing and the other
checks of a whole run were not made, and the grid trials were not routed.
