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
     - 821
   * - pair 0 to pair 1
     - 263
     - 3 x 131
     - 1 x 98
     - 25
     - 780
   * - pair 1 to pair 2
     - 263
     - 2 x 131
     - 2 x 98
     - 17
     - 739
   * - pair 2 to pair 3
     - 263
     - 1 x 131
     - 3 x 98
     - 9
     - 698

The bundle is 8 order valids, 165 bits of order data, 8 order credits, the
``cfg_`` request (8 valids, write, 6 address and 32 data bits), its response
(valid and 32 bits), the reset and the error flag. The book merge's own
reset copy runs the whole spine beside the bundle, one more signal at every
cut. A report link is 129 data bits, a valid and a credit, and an update link
96 data bits, a valid and a credit. Scan counts two wires for each chain that turns south of the cut, and
``scan_en``. The head cut counts the whole bundle, because the ingress
registers may stand on either side of it.

The through signals use M5 and M7, and M3 is left to the cells. M5 gives
20.8 tracks a micron and M7 15.6; the supply straps take 6% of M5 and 11% of
M7. At 60% of what is left, the spine carries 20.1 signals a micron, so 821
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

The placer puts each unit where its nets pull it, and no region holds it. The
bus plan is read from the routed database of the cluster (``make bus-query``
runs ``scripts/bus_query.tcl`` on ``final.odb``). Every data input of a bus's
registers, and every core input pin that the bus drives, is traced back
through buffers and inverters to the cell that launches it. A station's place
is the mean place of the registers or core pins that the bus ends at there.
The stage spacing is the distance along x and y between consecutive points of
a traced path (launching cell, repeaters, end point), and the longest stage
is usually the one from a station to the far core's pins. The repeaters are
counted once for each bus, with their three most common cells. The worst flat
slack is taken over the slow, fast and typical corners in both modes from the
flat timing (Bus plan: flat timing), for credits and scan from the port groups
of ``make flat-groups``, and for the clock it is the worst of the whole
cluster. Report link 0 and update link 3 have no hops, since their pairs stand
next to the arbiter and the book merge.

.. generated block buses

.. list-table:: Buses on the routed cluster, run T21
   :header-rows: 1
   :widths: 12 34 18 10 8 9 9

   * - bus
     - stations, mean place x, y (um)
     - repeaters and cells
     - stage spacing, mean / longest (um)
     - feedthroughs
     - worst flat setup (ps)
     - worst flat hold (ps)
   * - order bundle, pair 0
     - station 0 (266, 613); core 0 pins (247, 574); core 1 pins (290, 574)
     - 706: 282 BUFx2_R, 193 INVx1_R, 82 BUFx4_R
     - 16 / 88
     - none
     - 204.8 (SS func)
     - 16.8 (FF func)
   * - order bundle, pair 1
     - station 1 (276, 499); core 2 pins (247, 414); core 3 pins (290, 414)
     - 647: 217 BUFx3_R, 174 INVx1_R, 87 BUFx2_R
     - 33 / 108
     - none
     - 113.5 (SS func)
     - 13.9 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 297); core 4 pins (247, 255); core 5 pins (290, 255)
     - 688: 269 BUFx3_R, 154 INVx1_R, 82 BUFx2_R
     - 34 / 109
     - none
     - 68.3 (SS func)
     - 19.7 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 105); core 6 pins (247, 95); core 7 pins (290, 95)
     - 541: 152 BUFx3_R, 144 INVx2_R, 84 BUFx2_R
     - 30 / 110
     - none
     - 152.8 (SS func)
     - 21.8 (FF func)
   * - order credits, pair 0
     - station 0 (252, 539)
     - 0
     - 11 / 34
     - none
     - 379.1 (SS func)
     - 87.7 (FF func)
   * - order credits, pair 1
     - station 1 (251, 496)
     - 3: 2 BUFx2_R, 1 BUFx3_R
     - 20 / 85
     - none
     - 271.2 (SS func)
     - 108.2 (FF func)
   * - order credits, pair 2
     - station 2 (252, 435)
     - 1: 1 BUFx2_R
     - 20 / 75
     - none
     - 68.3 (SS func)
     - 234.9 (FF func)
   * - order credits, pair 3
     - station 3 (256, 331)
     - 0
     - 9 / 11
     - none
     - 163.8 (SS func)
     - 202.6 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (239, 590); core 0 pins (247, 501); core 1 pins (290, 501)
     - 263: 55 BUFx4_R, 53 BUFx3_R, 42 BUFx2_R
     - 34 / 139
     - none
     - 99.4 (SS func)
     - 17.2 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (249, 426); core 2 pins (247, 341); core 3 pins (290, 341)
     - 283: 96 BUFx3_R, 58 INVx1_R, 31 BUFx2_R
     - 37 / 112
     - none
     - 52.5 (SS func)
     - 21.9 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 201); core 4 pins (247, 182); core 5 pins (290, 182)
     - 217: 74 BUFx3_R, 39 INVx1_R, 31 BUFx2_R
     - 32 / 113
     - none
     - 97.2 (SS func)
     - 19.6 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (251, 64); core 6 pins (247, 22); core 7 pins (290, 22)
     - 176: 43 INVx1_R, 40 BUFx3_R, 31 BUFx2_R
     - 30 / 110
     - none
     - 102.6 (SS func)
     - 21.5 (FF func)
   * - report link, pair 0
     - arbiter (259, 617); pair merge (258, 611); merge input 0 (250, 560); merge input 1 (286, 539)
     - 574: 191 INVx1_R, 174 BUFx2_R, 77 BUFx4_R
     - 8 / 63
     - none
     - 86.5 (SS func)
     - 14.2 (FF func)
   * - report link, pair 1
     - arbiter (258, 595); report hop 0 (258, 565); pair merge (261, 544); merge input 0 (250, 422); merge input 1 (286, 399)
     - 1116: 503 BUFx2_R, 343 INVx1_R, 158 BUFx4_R
     - 16 / 135
     - none
     - 92.0 (SS func)
     - 14.4 (FF func)
   * - report link, pair 2
     - arbiter (252, 584); report hop 0 (253, 563); report hop 1 (253, 550); pair merge (255, 520); merge input 0 (251, 349); merge input 1 (284, 340)
     - 1780: 632 BUFx2_R, 461 INVx1_R, 336 BUFx4_R
     - 18 / 112
     - none
     - 85.6 (SS func)
     - 14.9 (FF func)
   * - report link, pair 3
     - arbiter (262, 611); report hop 0 (261, 597); report hop 1 (261, 569); report hop 2 (261, 555); pair merge (266, 505); merge input 1 (284, 278); merge input 0 (251, 273)
     - 1875: 587 INVx1_R, 479 BUFx2_R, 253 BUFx3_R
     - 22 / 120
     - none
     - 85.8 (SS func)
     - 14.2 (FF func)
   * - update link, pair 0
     - merge input 1 (285, 467); merge input 0 (253, 452); pair merge (273, 327); update hop 1 (276, 227); update hop 2 (277, 215); update hop 3 (278, 193); book merge (280, 185)
     - 969: 465 INVx1_R, 195 BUFx2_R, 137 BUFx3_R
     - 18 / 115
     - none
     - 92.5 (SS func)
     - 17.8 (FF func)
   * - update link, pair 1
     - merge input 1 (284, 371); merge input 0 (252, 361); pair merge (259, 249); update hop 2 (258, 218); update hop 3 (258, 199); book merge (257, 189)
     - 707: 358 INVx1_R, 236 BUFx2_R, 50 BUFx4_R
     - 14 / 100
     - none
     - 119.8 (SS func)
     - 19.8 (FF func)
   * - update link, pair 2
     - merge input 1 (285, 268); merge input 0 (252, 260); pair merge (265, 227); update hop 3 (266, 210); book merge (267, 196)
     - 506: 288 INVx1_R, 152 BUFx2_R, 65 BUFx4_R
     - 7 / 45
     - none
     - 130.2 (SS func)
     - 21.5 (FF func)
   * - update link, pair 3
     - book merge (267, 149); pair merge (266, 122); merge input 0 (250, 113); merge input 1 (285, 113)
     - 322: 192 INVx1_R, 79 BUFx2_R, 51 BUFx4_R
     - 7 / 46
     - none
     - 147.1 (SS func)
     - 20.2 (FF func)
   * - reset, pair 0
     - station 0 (255, 536); core 0 pins (247, 514); core 1 pins (290, 514)
     - 7: 3 BUFx3_R, 2 INVx1_R, 1 INVx1_L
     - 22 / 65
     - none
     - 205.1 (SS func)
     - 34.9 (FF func)
   * - reset, pair 1
     - core 2 pins (247, 354); core 3 pins (290, 354); station 1 (263, 350)
     - 7: 2 INVx1_R, 2 BUFx12f_L, 1 INVx6_L
     - 32 / 100
     - none
     - 146.8 (SS func)
     - 37.3 (FF func)
   * - reset, pair 2
     - station 2 (258, 206); core 4 pins (247, 195); core 5 pins (290, 195)
     - 7: 3 BUFx3_R, 2 INVx1_R, 1 INVx11_R
     - 30 / 87
     - none
     - 107.1 (SS func)
     - 35.4 (FF func)
   * - reset, pair 3
     - station 3 (254, 111); core 6 pins (247, 35); core 7 pins (290, 35)
     - 8: 3 INVx1_R, 1 BUFx5_R, 1 BUFx4_R
     - 23 / 82
     - none
     - 102.6 (SS func)
     - 19.4 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 378); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 18: 17 BUFx2_R, 1 BUFx4_R
     - 6 / 85
     - none
     - 31.3 (SS func)
     - 77.3 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 12.0 (SS func)
     - 6.8 (FF func)
   * - clock north branch
     - x 268, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 80
     - none
     - 12.0 (SS func)
     - 6.8 (FF func)
   * - clock south branch
     - x 269, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 12.0 (SS func)
     - 6.8 (FF func)
   * - clock taps
     - x 271, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 12.0 (SS func)
     - 6.8 (FF func)
   * - clock trunk
     - x 269, y 674 to 337
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 12.0 (SS func)
     - 6.8 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T21 (``final.odb`` 17e87a2f61f3) and its flat timing.

.. end of generated block buses

The clock rows give the buffers that the clock tree step places by script:
the root and the trunk down the middle of the spine to the split, the north
and south branches, the tap of the band, of each pair and of the foot, and one
driver for each core's ``clk`` pin. Below the taps, the tree builder adds its
own buffers, which are not listed.

Layers
------

The wire of each bus by layer is the routed length of every net on its traced
paths, read from the DEF of the same database. A net shared by two buses, such
as a station output that drives the next station and both cores of its pair,
counts in each.

.. generated block layers

.. list-table:: Wire of each bus by layer, run T21 (mm)
   :header-rows: 1

   * - bus
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - order bundle, pair 0
     - 0.00
     - 0.90
     - 5.55
     - 3.20
     - 6.27
     - 3.37
     - 3.09
   * - order bundle, pair 1
     - 0.00
     - 1.06
     - 11.96
     - 4.89
     - 12.10
     - 6.44
     - 8.79
   * - order bundle, pair 2
     - 0.00
     - 1.13
     - 14.90
     - 4.41
     - 12.60
     - 7.57
     - 10.08
   * - order bundle, pair 3
     - 0.00
     - 0.89
     - 10.32
     - 4.52
     - 8.57
     - 6.52
     - 6.29
   * - order credits, pair 0
     - 0.00
     - 0.01
     - 0.04
     - 0.01
     - 0.04
     - 0.00
     - 0.00
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.05
     - 0.01
     - 0.07
     - 0.00
     - 0.05
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.03
     - 0.00
     - 0.05
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
   * - ``cfg_`` chain, pair 0
     - 0.00
     - 0.74
     - 4.76
     - 2.45
     - 3.23
     - 2.98
     - 2.59
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.55
     - 7.17
     - 2.09
     - 5.81
     - 3.42
     - 3.65
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.34
     - 4.97
     - 1.40
     - 5.03
     - 2.75
     - 2.06
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.18
     - 3.85
     - 1.51
     - 3.80
     - 1.85
     - 1.15
   * - report link, pair 0
     - 0.00
     - 0.67
     - 2.66
     - 1.12
     - 3.96
     - 0.70
     - 0.30
   * - report link, pair 1
     - 0.00
     - 1.21
     - 7.50
     - 1.99
     - 12.95
     - 1.48
     - 6.34
   * - report link, pair 2
     - 0.00
     - 1.85
     - 17.62
     - 2.87
     - 21.68
     - 2.17
     - 15.70
   * - report link, pair 3
     - 0.00
     - 1.62
     - 20.93
     - 2.77
     - 41.49
     - 1.69
     - 26.16
   * - update link, pair 0
     - 0.00
     - 1.01
     - 12.77
     - 1.47
     - 19.03
     - 1.01
     - 10.38
   * - update link, pair 1
     - 0.00
     - 0.75
     - 6.43
     - 1.68
     - 11.36
     - 1.08
     - 4.14
   * - update link, pair 2
     - 0.00
     - 0.44
     - 3.13
     - 0.53
     - 3.06
     - 0.55
     - 0.28
   * - update link, pair 3
     - 0.00
     - 0.26
     - 1.33
     - 0.23
     - 2.06
     - 0.57
     - 0.25
   * - reset, pair 0
     - 0.00
     - 0.02
     - 0.09
     - 0.06
     - 0.05
     - 0.02
     - 0.01
   * - reset, pair 1
     - 0.00
     - 0.03
     - 0.12
     - 0.04
     - 0.10
     - 0.06
     - 0.08
   * - reset, pair 2
     - 0.00
     - 0.03
     - 0.06
     - 0.06
     - 0.21
     - 0.01
     - 0.06
   * - reset, pair 3
     - 0.00
     - 0.02
     - 0.10
     - 0.06
     - 0.13
     - 0.02
     - 0.14
   * - scan
     - 0.00
     - 0.05
     - 0.12
     - 0.21
     - 0.50
     - 0.10
     - 0.15
   * - clock core drivers
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.00
   * - clock north branch
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.07
     - 0.26
   * - clock south branch
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.07
     - 0.27
   * - clock taps
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.02
     - 0.07
     - 0.02
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.43

Written by ``scripts/bus_table.py`` from the routed cluster of run T21 (``final.odb`` 17e87a2f61f3) and its flat timing.

.. end of generated block layers

The through signals run on M3, M5 and M7 along the spine and reach the cores'
pins on M4 and M6.

Feedthroughs
------------

No bus has a feedthrough. The query counts every net that joins a core output
to another core's input or to a cluster port without a cell of the top
between, and finds none. Each core's pins are its own ports, and every signal
between the band, the pairs and the foot runs in the spine, which is sized for
the widest cut above. The router may use M7 over the cores, the only layer
that the top has there, and such wire counts in the table above, not as a
feedthrough.
