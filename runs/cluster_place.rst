Cluster placement with the real core views
==========================================

With the placed core's LEF (248 um wide) and slow Liberty view, the cluster's
placement ended at a worst setup slack of -1266 ps, and timing repair took all
its changes back. The run before it, with a 206 um stand-in core, had reached
-28 ps on the same netlist.

Cause
-----

The worst paths were not limited by a core pin. The clock-to-output arcs of the
core view were 105 ps to 185 ps, all pins lay on the spine edge on M4 and M6,
and clocks were ideal. The paths were long wires instead. The failing-path
table of that run gives, for the worst one (``u_book_merge`` count to
``book_data[23]``), 61.5 um between its registers but 1108 um of wire, with 22
buffers. Detours of 4 to 100 times were typical of the 209 listed paths.

The spine was 30.5 um wide and held the stations, merges, hops and the book
merge at 64% of its area once the repair buffers were in. The unit regions
matched register names only, so the gates between the registers (named by
synthesis) belonged to no region and were placed in the 9.8 um channels
between the pairs and under the notch, up to 100 um from the spine. The
legalizer then moved repair buffers by up to 160 um. The gates of the book
merge's worst path stood in the channel between pairs 2 and 3, from x = 105 um
to x = 348 um. The repair's own estimate reached +11 ps, but the full timing
after legalization read -1441 ps, so the repair was taken back.

The trial global route of that run put 25% of the die over capacity, up to
3869% at (279.3, 638.4) um. That is the dead-end channel under the notch,
where the order pins enter from the notch's south face and the ingress region
reached 24 um into the channel.

Fix
---

* The spine is 42.048 um wide (its derivation is in the bus plan).
* Rows are kept only in the spine and in the band, with the channel under the
  band west of the notch. The channels between pairs and the channel under the
  notch carry wires alone, so no cell can be placed far from the spine.
* The unit regions are gone. A first run that kept them (with the new rows)
  left 3,250 um2 outside all regions for 2,830 um2 of unassigned gates and
  ended at -8245 ps. Without regions the cells follow their nets, and the
  pins at the head, the foot and the core edges anchor the units.
* Each top scan chain now threads six whole core chains, since the core has
  twelve.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (spine 30.5 um)
     - after, placed core view
     - after, core view with its tree
   * - worst setup slack
     - -1266.3 ps
     - -63.2 ps
     - -277.2 ps
   * - total negative slack
     - -374561 ps
     - -265 ps
     - -2892 ps
   * - failing endpoints
     - 2390
     - 8 (core ``rst_n``)
     - 16 (core ``rst_n`` and core ``scan_in[0]``)
   * - buffers from repair_design
     - 8794
     - 1443
     - 1939
   * - largest legalization move
     - 159.8 um
     - 26.3 um
     - 37.6 um
   * - trial global route
     - 25% of the die over capacity
     - no overflow
     - no overflow

The remaining failures come from the core view, not from the top. The core's
``rst_n`` has a setup time of 768 ps in the placed view and 551 ps to 560 ps in
the view with the core's tree, so a station register next to the pin cannot
meet it. The core must register ``rst_n`` at its boundary, as the plan has it.
The path from the entry lockup latch into each core's ``scan_in[0]`` misses by
67 ps in func mode, where ``scan_en`` is left free; it is a shift path and was
not checked in the shift mode.

The column "core view with its tree" used views written from the core's
database after its clock tree, since the placed view has no insertion delay
and puts 5.6 pF on the core's ``clk`` pin. With that view the placement sets a
latency of minus the core's insertion delay (250 ps) on each core's clock
pin, which is what the clock tree later builds. That run also loads the fast
corner, for the hold repair of the later stages.
