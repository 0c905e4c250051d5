Bus plan
========

Every long link of the top runs in the spine, the 42.048 um wide strip between
the two columns of cores. The order bus and the ``cfg_`` chain run south from
the ingress through one station register stage a pair, the report links of
pairs 1 to 3 run north through one hop a station to the arbiter in the band,
and the update links of pairs 0 to 2 run south through one hop a station to
the book merge at the foot. Each core's ports face the spine on M4 and M6, so
no top wire crosses a core below M7.

Spine width
-----------

The spine's width is the larger of two figures: the width that the widest
cut's signals need on the vertical layers, and the width that the spine's
cells need at a routable density.

.. list-table:: Signals across the spine
   :header-rows: 1

   * - cut
     - order and ``cfg_`` bundle
     - report links
     - update links
     - scan
     - total
   * - head (band to pair 0)
     - 263
     - 4 x 131
     - 0
     - 33
     - 820
   * - pair 0 to pair 1
     - 263
     - 3 x 131
     - 1 x 98
     - 25
     - 779
   * - pair 1 to pair 2
     - 263
     - 2 x 131
     - 2 x 98
     - 17
     - 738
   * - pair 2 to pair 3
     - 263
     - 1 x 131
     - 3 x 98
     - 9
     - 697

The bundle is 8 order valids, 165 bits of order data, 8 order credits, the
``cfg_`` request (8 valids, write, 6 address and 32 data bits), its response
(valid and 32 bits), the reset and the error flag. A report link is 129 data
bits, a valid and a credit, and an update link 96 data bits, a valid and a
credit. Scan counts two wires for each chain that turns south of the cut, and
``scan_en``. The head cut counts the whole bundle, because the ingress
registers may stand on either side of it.

The through signals use M5 and M7, and M3 is left to the cells. M5 gives
20.8 tracks a micron and M7 15.6; the supply straps take 6% of M5 and 11% of
M7. At 60% of what is left, the spine carries 20.1 signals a micron, so 820
signals need 40.8 um. The spine's cells (stations, hops, merges, book merge,
their gates and repair buffers) come to about 10,800 um2, which at a density
of 0.5 over the 628 um of the columns needs 34.4 um. The larger figure,
rounded up to the 0.576 um grid and to whole sites across the die, gives
42.048 um. The figures are constants of ``floorplan.py``, which derives the
width from them.

The channels between pairs stay at 9.792 um and have no rows, nor has the
channel under the notch, so they carry wires alone. With the spine at this
width the global route has no overflow on any layer. The tightest gcell is at
139% of what detailed routing can fill, and 1.3% of the die is over 100%.

Stations
--------

The placer puts each unit where its nets pull it; no region holds it. The
table gives the mean place of each bus's capture registers, its worst setup
slack and the buffers and inverters on its worst path, on the final layout
with extracted wires and propagated clocks at the slow corner, after hold
repair at the slow and the fast corner.

.. list-table:: Buses on the final layout
   :header-rows: 1

   * - bus
     - capture registers
     - place x, y (um)
     - worst slack (ps)
     - buffers on the worst path
   * - order, station 0
     - 173
     - 266, 617
     - 260
     - 7
   * - order, station 1
     - 171
     - 279, 504
     - 187
     - 3
   * - order, station 2
     - 169
     - 287, 285
     - 113
     - 5
   * - order, station 3
     - 167
     - 288, 96
     - 134
     - 4
   * - ``cfg_``, stations 0 to 3
     - 74 to 80
     - 234 to 252, 66 to 594
     - 57 to 157
     - 1 to 5
   * - order credits, stations 0 to 3
     - 2 to 8
     - 245 to 258, 256 to 547
     - 183 to 285
     - 2 to 9
   * - report link 1, hop 0
     - 132
     - 264, 549
     - 314
     - 6
   * - report link 2, hops 1 and 0
     - 132 each
     - 270, 536 and 269, 545
     - 154 and 352
     - 10 and 6
   * - report link 3, hops 2 to 0
     - 132 each
     - 248, 513 to 560
     - 147 to 271
     - 3 to 10
   * - update link 0, hops 1 to 3
     - 99 each
     - 274 to 277, 218 to 241
     - 231 to 469
     - 4 to 9
   * - update link 1, hops 2 and 3
     - 99 each
     - 267, 244 and 234
     - 453 and 383
     - 5 and 7
   * - update link 2, hop 3
     - 99
     - 268, 224
     - 423
     - 7
   * - pair merges 0 to 3
     - 227 each
     - 263 to 271, 312 to 463
     - 31 to 83
     - 3 to 13
   * - arbiter
     - 3771
     - 258, 611
     - 38
     - 8
   * - book merge
     - 2089
     - 271, 189
     - 87
     - 2
   * - ingress
     - 987
     - 270, 648
     - 33
     - 11
   * - egress
     - 268
     - 276, 653
     - 59
     - 9

Every bus meets the clock. The spine's buses proper (order, report and update
links) keep 110 ps or more; the tightest are the arbiter, the ingress and the
merges' inputs from the cores. The hops do not stand at their own station's
pair: the placer keeps the hops of one link together near the middle of their
path, since a hop register has no other load. The longest register-to-register
hop is the order bus from station 1 to station 2 (218 um), with 113 ps to
spare.

Layers
------

The wire of each bus by layer comes from the routed layout (the report
``6_final_bus_layers.txt``, which follows each bus's nets through buffers and
inverters from its registers). Along the spine the buses run on M3, M5 and M7
in about equal parts, and into the cores' pins on M4 and M6. The order bus
around stations 1 and 2 has the most M7.

.. list-table:: Wire of the spine's buses on the final layout (mm)
   :header-rows: 1

   * - bus, by its registers
     - M3
     - M4
     - M5
     - M6
     - M7
   * - order, station 0
     - 4.2
     - 1.8
     - 3.9
     - 2.1
     - 2.4
   * - order, station 1
     - 11.8
     - 4.1
     - 11.4
     - 6.9
     - 9.2
   * - order, station 2
     - 10.8
     - 3.3
     - 11.4
     - 7.4
     - 9.9
   * - order, station 3
     - 5.0
     - 4.2
     - 6.7
     - 2.6
     - 6.2
   * - report link 1
     - 2.7
     - 0.9
     - 2.2
     - 0.1
     - 1.2
   * - report link 2
     - 3.7
     - 1.4
     - 3.3
     - 0.2
     - 2.8
   * - report link 3
     - 6.8
     - 3.1
     - 6.6
     - 1.0
     - 3.2
   * - update link 0
     - 4.5
     - 0.8
     - 2.5
     - 0.0
     - 0.3
   * - update link 1
     - 2.9
     - 0.9
     - 3.5
     - 0.2
     - 1.7
   * - update link 2
     - 1.4
     - 0.2
     - 1.9
     - 0.0
     - 0.5

No bus crosses a core and no feedthrough is needed. The router may use M7
over the cores, the only layer the top has there.

Open points
-----------

The cores' ``rst_n`` inputs miss by 64 ps to 96 ps, because their setup time
in the core view (551 ps to 560 ps) leaves no room for the wire from the
station; the record "Cluster placement with the real core views" gives the
cause. The book merge lies at y = 189 um, not at the spine's foot, because its
pair buffers pull it north; its ports at the foot still meet the publisher
budget.
