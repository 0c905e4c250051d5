Cluster routing
===============

The cluster routes on M1 to M7, with M8 and M9 left to the supply mesh. Global
routing runs on M2 to M7 (clocks on M4 to M7), repairs on the routes' wires
and routes the moved cells again; the detailed router then takes M1 to M7.
From run T8 on it takes M2 to M7, since its M1 wires across the cells' pin
stubs broke V0.M1.AUX.3 ("Cluster V0 width at the router's M1").

Global route
------------

With the 42 um spine and no rows in the channels, the global route has no
overflow on any layer, before and after the repair.

.. code-block:: text

   M3             2679702        650365           24.27%             0 /  0 /  0
   M5             1920957        456593           23.77%             0 /  0 /  0
   M7             8526687        347859            4.08%             0 /  0 /  0
   Total         18612103       2198542           11.81%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (249.7, 599.6) (251.9, 601.9) um: 139% of what
   detailed routing can fill; 1.3% of the die is above 100%.

The tightest spots lie at the head of the spine, beside the corner of core 0.
Before the fix the trial route of the placement stage put 25% of the die over
capacity, up to 3869% at the notch's inner corner (see "Cluster placement
with the real core views", section Cause).

Pins against the notch
----------------------

The first detailed routes ended with 780 violations, all between the pins on
the notch's faces and the notch, plus 3 between publisher pins and M5 supply
straps. The router treats the notch of the die as an obstruction, so a pin
that touches it is a short and an end-of-line fault, and no wire can mend it.

.. code-block:: text

   [WARNING DRT-9950] 780 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: ord_data[0]). No wire mends
   them.

The pins on the two notch faces now stand 0.096 um back from the notch, since
the router counts the notch as wide metal, which wants 0.072 um. An inset of
0.064 um still left 390 spacing faults. Pins on M5 and M6 also skip the tracks
under the supply straps. The reports on the west face now step 0.112 um, since
skipping the M6 straps at the former 0.144 um ran the last pins past the face.

.. list-table::
   :header-rows: 1

   * - run
     - violations after detailed routing
   * - pins touching the notch
     - 783 (780 at the notch, 3 at straps)
   * - pins 0.064 um back, straps skipped
     - 390 (metal spacing to the notch)
   * - pins 0.096 um back, straps skipped
     - 0

After fill (fill and decap cells of each Vt, since a gap takes the implant of
its neighbours) the router's check finds no violation, and the antenna check
none. Detailed routing took 2 to 4 minutes with 4 threads until the sizing
pass below came in; with it, the router needed 15 minutes to reach no
violation.

Timing
------

The final timing reads the SPEF of the extraction back into the session, once
for each corner. The extraction left in the session timed the clock tree
about 260 ps short (a register at 393 ps where the SPEF gives 653 ps) and
showed hold misses of 86 ps that the SPEF does not.

Hold is repaired at the slow and the fast corner. The hold buffers of the
fast corner took the room of some setup paths: without more, six top
endpoints missed by up to 21 ps at the end (the ``cfg_wdata`` hop from station
0 to station 1, a report of core 6 into its merge, three arbiter registers
behind ``rpt0_ready`` and an update of core 0 into its merge). A last setup
repair after the hold repair at global route, by sizing and pin swaps alone so
that no hold buffer is taken out, wins that back. A run with the slow corner
alone met setup on every top register (+17.0 ps at the end) with 9,848 hold
buffers, but left the fast corner unchecked.

.. list-table:: Worst slack, propagated clocks after the tree
   :header-rows: 1

   * - stage
     - setup, all
     - setup, top registers
     - hold
   * - placement (ideal clocks)
     - -277.2 ps
     - met
     - not repaired
   * - clock tree
     - -99.0 ps
     - met
     - +6.9 ps
   * - global route
     - -108.0 ps
     - met
     - -1.9 ps
   * - final, extracted, slow
     - -97.2 ps
     - met
     - +19.9 ps
   * - final, extracted, fast
     - +175.3 ps
     - met
     - +2.1 ps

The eight cores' ``rst_n`` inputs are the only failing endpoints at every
stage (-64 ps to -97 ps at the end), as "Cluster placement with the real core
views" explains in its section Results.

At the end 98% of the ``clk`` registers see 754 ps to 803 ps (the mean is
775.0 ps); the latest are the report-link registers of pair 3's merge (up to
848 ps), whose clock gate stands far from them, so that its own tree has a
122 ps stage on a long wire. The 486 port registers lie within 21.9 ps
(756.2 ps to 778.1 ps), against a window of 42.5 ps. ``mgmt_clk`` reaches its
86 registers in 132.5 ps to 135.9 ps.

The cluster has 101,143 cells besides fill and taps: 30,980 hold buffers and
1,704 clock pads among them.

Shift mode
----------

The final layout was also timed with the shift-mode constraints, outside the
flow. All their hold misses (-401 ps at the slow corner) came from ``scan_en``
launched on ``mgmt_clk`` and captured by ``clk`` registers, a pairing of two
asynchronous clocks through the input delay that each clock's registers have
on their own. The shift constraints now cut the pairings of ``scan_en`` across
the two clocks. With that, the shift mode of the final layout meets setup
(+52.2 ps) and hold (+19.9 ps slow, +2.1 ps fast).
