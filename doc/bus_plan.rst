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

.. list-table:: Buses on the routed cluster, run T23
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
     - station 0 (266, 618); core 0 pins (247, 574); core 1 pins (290, 574)
     - 517: 180 INVx1_R, 146 BUFx2_R, 72 BUFx3_R
     - 21 / 89
     - none
     - 115.3 (SS func)
     - 21.6 (FF func)
   * - order bundle, pair 1
     - station 1 (282, 481); core 2 pins (247, 414); core 3 pins (290, 414)
     - 616: 213 BUFx3_R, 138 INVx1_R, 90 INVx2_R
     - 34 / 110
     - none
     - 146.4 (SS func)
     - 18.5 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 287); core 4 pins (247, 255); core 5 pins (290, 255)
     - 638: 230 BUFx3_R, 136 INVx1_R, 68 INVx2_R
     - 33 / 110
     - none
     - 107.8 (SS func)
     - 21.8 (FF func)
   * - order bundle, pair 3
     - station 3 (285, 107); core 6 pins (247, 95); core 7 pins (290, 95)
     - 510: 147 BUFx3_R, 127 INVx2_R, 72 INVx1_R
     - 31 / 112
     - none
     - 133.2 (SS func)
     - 21.2 (FF func)
   * - order credits, pair 0
     - station 0 (245, 565)
     - 1: 1 BUFx3_R
     - 30 / 66
     - none
     - 309.6 (SS func)
     - 119.1 (FF func)
   * - order credits, pair 1
     - station 1 (253, 472)
     - 0
     - 14 / 34
     - none
     - 287.0 (SS func)
     - 126.3 (FF func)
   * - order credits, pair 2
     - station 2 (260, 439)
     - 1: 1 BUFx3_R
     - 63 / 88
     - none
     - 107.8 (SS func)
     - 178.9 (FF func)
   * - order credits, pair 3
     - station 3 (263, 288)
     - 0
     - 11 / 18
     - none
     - 232.8 (SS func)
     - 139.2 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (247, 550); core 0 pins (247, 501); core 1 pins (290, 501)
     - 207: 58 INVx1_R, 48 BUFx3_R, 33 BUFx2_R
     - 33 / 108
     - none
     - 143.1 (SS func)
     - 19.0 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (250, 411); core 2 pins (247, 341); core 3 pins (290, 341)
     - 223: 75 BUFx3_R, 56 INVx1_R, 27 BUFx2_R
     - 34 / 100
     - none
     - 144.4 (SS func)
     - 21.8 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (251, 224); core 4 pins (247, 182); core 5 pins (290, 182)
     - 215: 76 BUFx3_R, 59 INVx1_R, 23 BUFx4_R
     - 32 / 114
     - none
     - 124.7 (SS func)
     - 21.0 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 37); core 6 pins (247, 22); core 7 pins (290, 22)
     - 195: 71 INVx1_R, 56 BUFx3_R, 40 BUFx2_R
     - 25 / 111
     - none
     - 203.3 (SS func)
     - 21.5 (FF func)
   * - report link, pair 0
     - arbiter (259, 623); pair merge (258, 611); merge input 0 (251, 542); merge input 1 (286, 538)
     - 487: 257 INVx1_R, 126 BUFx2_R, 103 BUFx4_R
     - 7 / 65
     - none
     - 126.7 (SS func)
     - 9.1 (FF func)
   * - report link, pair 1
     - arbiter (260, 612); report hop 0 (261, 559); pair merge (263, 503); merge input 0 (250, 416); merge input 1 (286, 394)
     - 674: 352 INVx1_R, 195 BUFx2_R, 41 BUFx3_R
     - 22 / 109
     - none
     - 89.8 (SS func)
     - 9.3 (FF func)
   * - report link, pair 2
     - arbiter (246, 607); report hop 0 (249, 583); report hop 1 (251, 553); pair merge (256, 532); merge input 0 (252, 337); merge input 1 (284, 314)
     - 1496: 496 BUFx2_R, 457 INVx1_R, 228 BUFx4_R
     - 18 / 115
     - none
     - 26.1 (SS func)
     - 11.8 (FF func)
   * - report link, pair 3
     - arbiter (265, 604); report hop 0 (266, 586); report hop 1 (267, 568); report hop 2 (269, 548); pair merge (270, 473); merge input 0 (252, 323); merge input 1 (284, 294)
     - 1824: 582 INVx1_R, 325 BUFx2_R, 316 BUFx3_R
     - 25 / 112
     - none
     - 33.8 (SS func)
     - 7.8 (FF func)
   * - update link, pair 0
     - merge input 0 (253, 431); merge input 1 (284, 421); pair merge (272, 307); update hop 1 (274, 225); update hop 2 (276, 215); update hop 3 (277, 195); book merge (280, 185)
     - 1124: 468 INVx1_R, 333 BUFx2_R, 252 BUFx3_R
     - 18 / 116
     - none
     - 92.7 (SS func)
     - 20.8 (FF func)
   * - update link, pair 1
     - merge input 1 (283, 362); merge input 0 (253, 354); pair merge (259, 254); update hop 2 (258, 218); update hop 3 (257, 198); book merge (256, 188)
     - 573: 374 INVx1_R, 121 BUFx2_R, 55 BUFx3_R
     - 16 / 100
     - none
     - 138.6 (SS func)
     - 19.6 (FF func)
   * - update link, pair 2
     - merge input 1 (284, 268); merge input 0 (251, 264); pair merge (266, 233); update hop 3 (266, 207); book merge (267, 195)
     - 405: 288 INVx1_R, 65 BUFx2_R, 51 BUFx4_R
     - 8 / 36
     - none
     - 136.4 (SS func)
     - 22.6 (FF func)
   * - update link, pair 3
     - book merge (267, 151); pair merge (267, 119); merge input 1 (284, 113); merge input 0 (250, 113)
     - 410: 192 INVx1_R, 152 BUFx2_R, 66 BUFx4_R
     - 6 / 48
     - none
     - 178.1 (SS func)
     - 18.0 (FF func)
   * - reset, pair 0
     - station 0 (264, 517); core 0 pins (247, 514); core 1 pins (290, 514)
     - 8: 2 INVx1_R, 1 INVx2_L, 1 BUFx2_L
     - 23 / 93
     - none
     - 108.2 (SS func)
     - 19.0 (FF func)
   * - reset, pair 1
     - core 2 pins (247, 354); core 3 pins (290, 354); station 1 (262, 351)
     - 6: 2 INVx1_R, 2 BUFx2_SL, 1 INVx3_SL
     - 30 / 87
     - none
     - 225.4 (SS func)
     - 24.0 (FF func)
   * - reset, pair 2
     - station 2 (261, 224); core 4 pins (247, 195); core 5 pins (290, 195)
     - 7: 3 BUFx3_R, 2 INVx1_R, 1 INVx4_R
     - 27 / 90
     - none
     - 232.7 (SS func)
     - 31.6 (FF func)
   * - reset, pair 3
     - station 3 (256, 168); core 6 pins (247, 35); core 7 pins (290, 35)
     - 10: 2 INVx1_R, 2 BUFx3_R, 2 BUFx3_SL
     - 26 / 97
     - none
     - 204.9 (SS func)
     - 43.2 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 378); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 19: 14 BUFx2_R, 4 BUFx4_R, 1 BUFx3_R
     - 7 / 97
     - none
     - 104.6 (SS func)
     - 32.7 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 19.0 (SS func)
     - 6.1 (FF func)
   * - clock north branch
     - x 269, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 80
     - none
     - 19.0 (SS func)
     - 6.1 (FF func)
   * - clock south branch
     - x 269, y 286 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 19.0 (SS func)
     - 6.1 (FF func)
   * - clock taps
     - x 271, y 659 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 19.0 (SS func)
     - 6.1 (FF func)
   * - clock trunk
     - x 269, y 674 to 337
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 19.0 (SS func)
     - 6.1 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T23 (``final.odb`` 8ddc02391309) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T23 (mm)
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
     - 0.93
     - 4.32
     - 3.42
     - 6.40
     - 3.43
     - 3.05
   * - order bundle, pair 1
     - 0.00
     - 1.01
     - 11.30
     - 4.73
     - 12.50
     - 6.77
     - 8.70
   * - order bundle, pair 2
     - 0.00
     - 0.99
     - 13.90
     - 4.12
     - 12.35
     - 7.65
     - 9.20
   * - order bundle, pair 3
     - 0.00
     - 0.87
     - 9.21
     - 4.37
     - 8.97
     - 6.42
     - 6.11
   * - order credits, pair 0
     - 0.00
     - 0.01
     - 0.06
     - 0.03
     - 0.10
     - 0.04
     - 0.05
   * - order credits, pair 1
     - 0.00
     - 0.01
     - 0.01
     - 0.02
     - 0.03
     - 0.01
     - 0.00
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.13
     - 0.01
     - 0.17
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
   * - ``cfg_`` chain, pair 0
     - 0.00
     - 0.70
     - 4.31
     - 2.45
     - 3.62
     - 3.04
     - 1.87
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.34
     - 5.73
     - 1.48
     - 4.55
     - 2.71
     - 2.52
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.29
     - 5.40
     - 1.20
     - 5.56
     - 2.65
     - 2.00
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.41
     - 2.95
     - 1.30
     - 3.35
     - 1.89
     - 1.69
   * - report link, pair 0
     - 0.00
     - 0.55
     - 2.28
     - 0.61
     - 3.09
     - 0.60
     - 0.15
   * - report link, pair 1
     - 0.00
     - 0.83
     - 7.35
     - 1.65
     - 13.43
     - 1.20
     - 6.27
   * - report link, pair 2
     - 0.00
     - 1.67
     - 14.70
     - 2.97
     - 22.31
     - 2.07
     - 15.58
   * - report link, pair 3
     - 0.00
     - 1.61
     - 23.45
     - 2.44
     - 41.01
     - 1.85
     - 26.18
   * - update link, pair 0
     - 0.00
     - 1.09
     - 13.67
     - 1.51
     - 18.33
     - 0.98
     - 13.71
   * - update link, pair 1
     - 0.00
     - 0.66
     - 7.42
     - 1.44
     - 11.02
     - 0.83
     - 5.42
   * - update link, pair 2
     - 0.00
     - 0.42
     - 2.72
     - 0.56
     - 3.18
     - 0.59
     - 0.21
   * - update link, pair 3
     - 0.00
     - 0.31
     - 1.12
     - 0.24
     - 2.40
     - 0.55
     - 0.42
   * - reset, pair 0
     - 0.00
     - 0.04
     - 0.14
     - 0.14
     - 0.06
     - 0.01
     - 0.01
   * - reset, pair 1
     - 0.00
     - 0.01
     - 0.02
     - 0.03
     - 0.14
     - 0.04
     - 0.12
   * - reset, pair 2
     - 0.00
     - 0.02
     - 0.04
     - 0.07
     - 0.13
     - 0.01
     - 0.12
   * - reset, pair 3
     - 0.00
     - 0.01
     - 0.05
     - 0.05
     - 0.26
     - 0.03
     - 0.19
   * - scan
     - 0.00
     - 0.04
     - 0.12
     - 0.20
     - 0.56
     - 0.12
     - 0.21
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
     - 0.00
     - 0.00
     - 0.07
     - 0.27
   * - clock taps
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.11
     - 0.05
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T23 (``final.odb`` 8ddc02391309) and its flat timing.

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
