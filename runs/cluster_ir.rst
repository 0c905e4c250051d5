Cluster static drop at the cores
================================

Each core takes its supply from the top over the top's M7 straps (0.544 um
wide, 10.8 um pitch for each rail), which land with V6 cuts on the core's own
M6 straps (28 for each rail). The M7 straps are fed from the M8 and M9 mesh,
and the mesh from the bumps, 215 on VDD and 231 on VSS, each rail's 40 um
apart. Since run T10 the mesh has three straps of each rail on M8 and on M9 in
every 40 um bump period (1.6 um wide, 13.333 um apart for each rail). Runs T6
and T7 had one (40 um pitch). The static drop limit is 3% of the 0.7 V supply
for each rail, of which the top has 2.0% and the core 1.0%.

The sign-off analysis of run T6 read VDD 7.98% and VSS 4.92%, and its worst
nodes were the cores' supply terminals, where it draws each core's whole
110.3 mW at one node. This record shows where that node comes from, and
measures the drop where the current really enters the cores.

Run T7 is run T6 rebuilt from the floorplan with the abstract below, on the
same netlist and the same core views. Run T10 is run T7 rebuilt from the
floorplan with the mesh of ``flow/cluster/pdn.tcl`` below, on the same
netlist, core views and bumps.

.. list-table:: The flow's own figures
   :header-rows: 1

   * - run
     - router violations
     - signal nets without wires
     - setup slack
     - hold slack
   * - T7
     - 0
     - not counted
     - +3.7 ps
     - +5.0 ps
   * - T10
     - 0
     - 0 of 107,507
     - +10.9 ps
     - +4.3 ps (fast corner), +24.7 ps (slow)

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

A query of each run's database counted, for each core and rail, the
crossings of the top's straps with the core's M6 straps and the cuts at each.
M8 runs east to west like M6, so the M8 straps do not cross the cores' straps.
They reach them through the M7 straps, and every crossing has its cuts, in
all three runs.

.. list-table::
   :header-rows: 1

   * - for each core and rail
     - T6 and T7
     - T10
   * - M7 over the core's M6 straps (23 by 28), with V6 cuts
     - 644
     - 644
   * - M8 over M7 inside the core's outline, VDD, with V7 cuts
     - 69 or 92
     - 253 or 276
   * - M8 over M7 inside the core's outline, VSS, with V7 cuts
     - 92
     - 253

In T6 and T7, VDD's M8 straps lie at y = 30 + 40k um, so only three of them
cross each core of pairs 0 and 1. The next one passes 0.3 um above the
outline (at y = 470 um over u_core2, whose top edge is at 468.86 um), where
the core's M7 straps end. The upper 39 um of those cores is fed from one end,
over M7 alone. In T10 each rail has eleven M8 straps across every core, and
VDD a twelfth on the top edge of u_core4 and u_core6.

Sign-off drop
-------------

``signoff run signoff/mce_cluster.toml --only ir`` on each run (``--only
ir,grid`` on T10), at the bumps of ``signoff/mce_cluster.power.toml``. The
bumps of T7 and T10 are those of T6. On T10 the grid check passed all seven of
its items: both rails are fed and no pin or shape of either is cut off.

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
   * - T10
     - 5.0296%, 35.2 mV at u_core3
     - 3.6747%, 25.7 mV at u_core1
     - as in T7
   * - T13 (whole run)
     - 5.0894%, 35.6 mV at u_core3
     - 3.7184%, 26.0 mV at u_core1
     - VDD and VSS 61.822 um in from the outer edge, on M1

The node moved with the pin shapes and is still reported on M1, a layer on
which the abstract of T7 has no pin at all. The voltage of each of the
sixteen core nodes is the same in both runs to the microvolt. The node's place
therefore does not come from the design, and where it is drawn does not change
what the analysis reads. The command still draws each core's whole power at
one node. On T10's denser mesh the same nodes read VDD 5.03% and VSS 3.67%,
against 7.98% and 4.92% on T7, and they remain the worst nodes of both rails.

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

   * - ``make ir-top``
     - T7, VDD
     - T7, VSS
     - T10, VDD
     - T10, VSS
   * - top's cells, sign-off voltages (at most 2.0%)
     - 0.802%, pass
     - 1.173%, pass
     - 1.108%, pass
     - 0.837%, pass
   * - top's grid at the landings (at most 2.0%)
     - 5.349% at u_core2 (2.80, 465.80), **fail**
     - 1.827% at u_core4 (239.60, 230.27), pass
     - 1.745% at u_core6 (2.80, 6.30), pass
     - 0.950% at u_core0 (228.80, 479.17), pass
   * - with the core's own drop (at most 3%)
     - 5.630%, **fail**
     - 2.160%, pass
     - 2.027%, pass
     - 1.283%, pass

The final cluster, T13 on the core views of C9 (111.6 mW a core), was
checked the same way after its whole sign-off run, whose ir check read the
one-node draws above and stayed open on its 'tool:' rows. ``make ir-top``
read the top's cells at VDD 1.121% and VSS 0.861%, and the landings at VDD
1.766% at u_core6 (2.80, 6.30) and VSS 0.960% at u_core0 (228.80, 479.17).
With the core's own 0.346% and 0.321%, that is 2.112% and 1.282%, and every
figure passes.

The routed T10 reads at its landings what its floorplan read with the cores'
power alone, to within 0.004 points, so the top's cells hardly load the
cores' landings. The worst top cell of VDD in T10 is an end cap at the band's
west end, at (0.05, 632.61) um, in the sign-off solution that draws each core
at one node.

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
folder without its list of landings. It gave the same result when run again
with T10.

The mesh
--------

The cores stand at a pair pitch of 159.552 um, and twelve times 13.333 um is
160 um, so a strap pitch of 13.333 um for each rail puts the straps at nearly
the same place on every core. Their phase moves by 0.448 um from one pair to
the next. Three straps of each rail in the 40 um bump period also interleave
the two rails evenly, 6.667 um apart, and keep the bump rows (VSS at
y = 10 + 40k um, VDD at 30 + 40k um) on M8. The same on M9 keeps the bump
columns, so the bumps of ``signoff/mce_cluster.power.toml`` stand where they
stood. ``flow/cluster/pdn.tcl`` writes each of the two layers as three stripe
commands at the bumps' own 40 um pitch, offset by a third of the period, so
that no rounding of the pitch walks a strap off a bump.

``make bump-sources`` must not be rerun on this mesh as it stands.
``scripts/bump_sources.py`` takes the 40 um phase that holds the most M8 to
M9 cuts. On T10's DEF each rail has cuts at nine phases, and for VDD the
fullest one is not the bumps' (it gives 232 sites from x = 3.333 um). The
bump file of T6 was kept.

.. list-table:: M8 straps across each core in T10, with the distance from the
   outline to the nearest strap at the bottom and at the top
   :header-rows: 1

   * - cores
     - VDD
     - VSS
   * - u_core6 and u_core7
     - 11, 3.33 and 13.09 um
     - 11, 10.00 and 6.43 um
   * - u_core4 and u_core5
     - 11, 3.78 and 12.65 um
     - 11, 10.45 and 5.98 um
   * - u_core2 and u_core3
     - 11, 4.23 and 12.20 um
     - 11, 10.90 and 5.53 um
   * - u_core0 and u_core1
     - 11, 4.68 and 11.75 um
     - 11, 11.34 and 5.08 um

Each core draws 157.6 mA from each rail (110.3 mW at 0.7 V), 6.85 mA on each
of its 23 M7 straps, or 45.7 uA for each micron of strap. A 0.544 um strap has
0.737 ohm/um at the kit's 12.53 ohm/um for 0.032 um. Between two M8 straps
13.333 um apart it drops 0.75 mV (0.11%) at the middle, and over the longest
end fed from one side, 13.09 um at the top of u_core6, 2.9 mV (0.41%). Over
the upper 39.8 um of a core in T7 it dropped 26.7 mV (3.8%). The cores' M7
straps therefore keep their width. M7's width table in the kit's technology
LEF (0.032, 0.16, 0.288, 0.416 and 0.544 um) allows no wider wire, so the
1.088 um straps of the earlier trial were not legal wires either.

A signal wire on M7 must keep 0.072 um from a strap wider than 0.033 um, so
each 0.544 um strap takes 11 or 12 of the 0.064 um tracks. Over each core,
the straps take 518 of the 3,870 M7 tracks (13.39%) in T7 and in T10. Straps
of 1.088 um would take 908 (23.46%), and straps of 0.416 um 426 (11.01%).
M8 and M9 carry no signals, since the router's top layer is M7.

The new straps use the cuts of the old ones: V6 at a cut pitch of 0.34 by
0.08 um, V7 as the router makes it, and V8 at 0.114 um. Straps of one layer
stand 5.067 um apart, against the 1.0 um that wide M8 and M9 wires need.

Trials on the floorplan
-----------------------

The landing analysis was run on floorplan databases of T7's inputs with
changed grids, with the cores' power alone, since no cell is placed at that
stage. The first five trials were run before the mesh above was laid out.
Three of them moved the bumps onto their own M8 crossings.

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - VDD at the landings
     - VSS at the landings
   * - as built in T7
     - as built
     - 5.349%
     - 1.827%
   * - the cores' grid over their outlines (``-grid_over_boundary``)
     - as built
     - 5.349%
     - 1.827%
   * - M8 offset 4 um, four straps of each rail on every core
     - moved
     - 3.467%
     - 2.412%
   * - M8 at 20 um pitch
     - moved
     - 2.530%
     - 2.216%
   * - M8 at 20 um pitch, the cores' M7 straps 1.088 um wide
     - moved
     - 1.900%
     - 1.580%
   * - M8 with three straps of each rail in the bump period
     - as built
     - 2.196%
     - 0.969%
   * - M8 and M9 with three straps of each rail in the bump period (T10)
     - as built
     - 1.745%
     - 0.946%
   * - as T10, the cores' M7 straps 0.416 um wide
     - as built
     - 1.815%
     - 1.066%

With more M8 alone, the worst VDD landing stayed at the upper edge of
u_core2, and the landings between the bump rows read about 0.9%. That drop
was on M9, which carried each M8 strap's current 13.333 um along 40 um of
pitch to the bump. With M9 as dense as M8 the worst landing of VDD moved to
the die's lower left corner, on u_core6 at (2.8, 6.3) um. That corner is
30 um from VDD's first bump row and column, where VSS has its first bumps at
10 um.

Not checked
-----------

The landing figures come from the router's analysis, not from sign-off, and
assume each core draws its power evenly over its landings. The core's own
drop is added as its worst figure, though its worst node and the top's worst
landing need not coincide. Current density in the landings and the cuts was
not judged. T10 had sign-off's ir and grid checks alone. Its DRC, LVS,
sign-off timing and the other checks of a whole run were not made.
