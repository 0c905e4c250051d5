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

.. list-table:: Buses on the routed cluster, run T16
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
     - station 0 (265, 618); core 0 pins (247, 574); core 1 pins (290, 574)
     - 651: 222 BUFx2_R, 185 INVx1_R, 91 BUFx4_R
     - 18 / 96
     - none
     - 110.5 (SS func)
     - 17.4 (FF func)
   * - order bundle, pair 1
     - station 1 (276, 498); core 2 pins (247, 414); core 3 pins (290, 414)
     - 652: 226 BUFx3_R, 148 INVx1_R, 85 INVx2_R
     - 34 / 108
     - none
     - 161.6 (SS func)
     - 20.7 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 294); core 4 pins (247, 255); core 5 pins (290, 255)
     - 656: 268 BUFx3_R, 126 INVx1_R, 55 INVx2_R
     - 35 / 118
     - none
     - 112.4 (SS func)
     - 16.2 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 103); core 6 pins (247, 95); core 7 pins (290, 95)
     - 497: 127 BUFx3_R, 121 INVx2_R, 70 INVx1_R
     - 31 / 112
     - none
     - 95.4 (SS func)
     - 21.3 (FF func)
   * - order credits, pair 0
     - station 0 (247, 581)
     - 6: 3 BUFx2_L, 3 BUFx2_R
     - 28 / 59
     - none
     - 235.4 (SS func)
     - 109.4 (FF func)
   * - order credits, pair 1
     - station 1 (252, 505)
     - 1: 1 BUFx4_R
     - 12 / 33
     - none
     - 287.9 (SS func)
     - 103.7 (FF func)
   * - order credits, pair 2
     - station 2 (256, 479)
     - 0
     - 28 / 48
     - none
     - 136.0 (SS func)
     - 196.9 (FF func)
   * - order credits, pair 3
     - station 3 (258, 420)
     - 1: 1 BUFx3_R
     - 50 / 82
     - none
     - 95.4 (SS func)
     - 210.8 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (245, 554); core 0 pins (247, 501); core 1 pins (290, 501)
     - 280: 73 BUFx2_R, 56 INVx1_R, 50 BUFx3_R
     - 30 / 125
     - none
     - 46.0 (SS func)
     - 19.7 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (250, 404); core 2 pins (247, 341); core 3 pins (290, 341)
     - 209: 79 BUFx3_R, 56 INVx1_R, 20 BUFx2_R
     - 32 / 115
     - none
     - 82.3 (SS func)
     - 14.2 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 225); core 4 pins (247, 182); core 5 pins (290, 182)
     - 220: 88 BUFx3_R, 39 INVx1_R, 28 INVx2_R
     - 34 / 106
     - none
     - 84.1 (SS func)
     - 21.5 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 37); core 6 pins (247, 22); core 7 pins (290, 22)
     - 188: 63 BUFx2_R, 52 INVx1_R, 35 BUFx3_R
     - 26 / 101
     - none
     - 166.0 (SS func)
     - 21.9 (FF func)
   * - report link, pair 0
     - arbiter (263, 621); pair merge (262, 609); merge input 1 (286, 541); merge input 0 (251, 540)
     - 765: 363 BUFx2_R, 253 INVx1_R, 140 BUFx4_R
     - 5 / 58
     - none
     - 13.4 (SS func)
     - 18.3 (FF func)
   * - report link, pair 1
     - arbiter (264, 585); report hop 0 (264, 559); pair merge (263, 532); merge input 0 (253, 416); merge input 1 (286, 383)
     - 886: 336 INVx1_R, 287 BUFx2_R, 123 BUFx4_R
     - 15 / 136
     - none
     - 63.8 (SS func)
     - 13.8 (FF func)
   * - report link, pair 2
     - arbiter (255, 614); report hop 0 (257, 585); report hop 1 (257, 558); pair merge (261, 523); merge input 0 (251, 375); merge input 1 (284, 350)
     - 1832: 578 BUFx2_R, 461 INVx1_R, 366 BUFx4_R
     - 22 / 120
     - none
     - 58.3 (SS func)
     - 19.1 (FF func)
   * - report link, pair 3
     - arbiter (243, 612); report hop 0 (247, 596); report hop 1 (248, 574); report hop 2 (250, 556); pair merge (259, 503); merge input 1 (282, 292); merge input 0 (251, 282)
     - 2159: 570 INVx1_R, 512 BUFx2_R, 420 BUFx3_R
     - 21 / 127
     - none
     - 49.1 (SS func)
     - 16.1 (FF func)
   * - update link, pair 0
     - merge input 1 (283, 429); merge input 0 (254, 382); pair merge (274, 272); update hop 1 (276, 232); update hop 2 (277, 224); update hop 3 (278, 199); book merge (280, 191)
     - 996: 441 INVx1_R, 224 BUFx2_R, 224 BUFx3_R
     - 20 / 110
     - none
     - 61.3 (SS func)
     - 16.2 (FF func)
   * - update link, pair 1
     - merge input 0 (251, 353); merge input 1 (284, 351); pair merge (260, 266); update hop 2 (258, 226); update hop 3 (258, 206); book merge (256, 195)
     - 642: 377 INVx1_R, 167 BUFx2_R, 80 BUFx3_R
     - 16 / 109
     - none
     - 107.6 (SS func)
     - 17.2 (FF func)
   * - update link, pair 2
     - merge input 1 (284, 267); merge input 0 (251, 261); pair merge (265, 234); update hop 3 (266, 212); book merge (267, 198)
     - 289: 288 INVx1_R, 1 BUFx2_R
     - 9 / 40
     - none
     - 156.6 (SS func)
     - 21.4 (FF func)
   * - update link, pair 3
     - book merge (268, 158); pair merge (267, 122); merge input 0 (251, 113); merge input 1 (285, 113)
     - 308: 184 INVx1_R, 112 BUFx2_R, 8 INVx2_R
     - 8 / 53
     - none
     - 136.8 (SS func)
     - 21.4 (FF func)
   * - reset, pair 0
     - station 0 (261, 527); core 0 pins (247, 514); core 1 pins (290, 514)
     - 9: 3 INVx1_R, 3 BUFx3_R, 1 BUFx4_R
     - 27 / 97
     - none
     - 97.9 (SS func)
     - 17.4 (FF func)
   * - reset, pair 1
     - core 2 pins (247, 354); core 3 pins (290, 354); station 1 (264, 344)
     - 9: 4 BUFx3_SL, 2 INVx1_R, 2 BUFx6f_SL
     - 27 / 84
     - none
     - 86.9 (SS func)
     - 29.3 (FF func)
   * - reset, pair 2
     - station 2 (262, 212); core 4 pins (247, 195); core 5 pins (290, 195)
     - 9: 3 BUFx3_SL, 2 INVx1_R, 1 BUFx2_R
     - 19 / 71
     - none
     - 105.0 (SS func)
     - 18.8 (FF func)
   * - reset, pair 3
     - station 3 (254, 83); core 6 pins (247, 35); core 7 pins (290, 35)
     - 6: 2 INVx1_R, 1 INVx2_SL, 1 BUFx5_SL
     - 37 / 88
     - none
     - 131.6 (SS func)
     - 24.1 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 378); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 22: 21 BUFx2_R, 1 BUFx4_R
     - 6 / 74
     - none
     - 119.7 (SS func)
     - 37.7 (FF func)
   * - clock core drivers
     - x 249, y 554 to 75
     - 8: 8 BUFx24_L
     - 101 / 198
     - none
     - 13.4 (SS func)
     - 2.6 (FF func)
   * - clock north branch
     - x 269, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 80
     - none
     - 13.4 (SS func)
     - 2.6 (FF func)
   * - clock south branch
     - x 268, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 13.4 (SS func)
     - 2.6 (FF func)
   * - clock taps
     - x 271, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 13.4 (SS func)
     - 2.6 (FF func)
   * - clock trunk
     - x 269, y 674 to 336
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 13.4 (SS func)
     - 2.6 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T16 (``final.odb`` fcb4c95a6d7e) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T16 (mm)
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
     - 1.15
     - 5.14
     - 3.75
     - 6.10
     - 3.86
     - 3.73
   * - order bundle, pair 1
     - 0.00
     - 1.12
     - 10.63
     - 4.98
     - 12.74
     - 6.94
     - 9.83
   * - order bundle, pair 2
     - 0.00
     - 1.10
     - 15.51
     - 4.31
     - 13.37
     - 7.69
     - 9.83
   * - order bundle, pair 3
     - 0.00
     - 0.97
     - 8.95
     - 4.37
     - 9.35
     - 6.47
     - 6.53
   * - order credits, pair 0
     - 0.00
     - 0.01
     - 0.13
     - 0.06
     - 0.22
     - 0.07
     - 0.04
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.04
     - 0.01
     - 0.00
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.09
     - 0.00
     - 0.00
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.08
     - 0.00
     - 0.04
   * - ``cfg_`` chain, pair 0
     - 0.00
     - 0.62
     - 3.87
     - 2.56
     - 3.88
     - 4.23
     - 2.70
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.34
     - 4.81
     - 1.41
     - 4.53
     - 2.93
     - 2.24
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.36
     - 5.60
     - 1.61
     - 5.02
     - 2.98
     - 3.48
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.61
     - 2.66
     - 1.28
     - 3.27
     - 1.74
     - 2.04
   * - report link, pair 0
     - 0.00
     - 0.65
     - 2.37
     - 0.68
     - 2.61
     - 0.47
     - 0.18
   * - report link, pair 1
     - 0.00
     - 1.01
     - 6.04
     - 1.73
     - 11.88
     - 1.18
     - 4.47
   * - report link, pair 2
     - 0.00
     - 1.88
     - 18.52
     - 3.43
     - 24.95
     - 2.17
     - 17.36
   * - report link, pair 3
     - 0.00
     - 2.23
     - 22.62
     - 4.22
     - 39.43
     - 2.71
     - 27.02
   * - update link, pair 0
     - 0.00
     - 1.05
     - 16.39
     - 1.89
     - 21.40
     - 1.17
     - 11.72
   * - update link, pair 1
     - 0.00
     - 0.75
     - 8.00
     - 1.75
     - 12.13
     - 0.98
     - 4.72
   * - update link, pair 2
     - 0.00
     - 0.41
     - 3.12
     - 0.60
     - 3.48
     - 0.54
     - 0.17
   * - update link, pair 3
     - 0.00
     - 0.24
     - 1.34
     - 0.29
     - 2.12
     - 0.62
     - 0.86
   * - reset, pair 0
     - 0.00
     - 0.03
     - 0.16
     - 0.14
     - 0.10
     - 0.08
     - 0.03
   * - reset, pair 1
     - 0.00
     - 0.03
     - 0.06
     - 0.03
     - 0.16
     - 0.04
     - 0.04
   * - reset, pair 2
     - 0.00
     - 0.03
     - 0.06
     - 0.06
     - 0.18
     - 0.04
     - 0.07
   * - reset, pair 3
     - 0.00
     - 0.02
     - 0.05
     - 0.04
     - 0.08
     - 0.02
     - 0.31
   * - scan
     - 0.00
     - 0.05
     - 0.22
     - 0.17
     - 0.50
     - 0.08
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
     - 0.01
     - 0.01
     - 0.07
     - 0.26
   * - clock south branch
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.07
     - 0.27
   * - clock taps
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.09
     - 0.07
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T16 (``final.odb`` fcb4c95a6d7e) and its flat timing.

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
