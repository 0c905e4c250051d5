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

.. list-table:: Buses on the routed cluster, run T6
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
     - station 0 (262, 615); core 0 pins (247, 574); core 1 pins (290, 574)
     - 427: 166 INVx1_R, 93 BUFx2_R, 53 BUFx3_R
     - 21 / 85
     - none
     - 111.3 (SS func)
     - 11.1 (FF func)
   * - order bundle, pair 1
     - station 1 (277, 527); core 2 pins (247, 414); core 3 pins (290, 414)
     - 595: 178 BUFx3_R, 91 INVx1_R, 76 INVx2_R
     - 37 / 103
     - none
     - 121.2 (SS func)
     - 15.8 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 308); core 4 pins (247, 255); core 5 pins (290, 255)
     - 677: 241 BUFx3_R, 87 INVx1_R, 69 INVx2_R
     - 38 / 109
     - none
     - 121.2 (SS func)
     - 14.6 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 104); core 6 pins (247, 95); core 7 pins (290, 95)
     - 531: 136 INVx2_R, 107 BUFx3_R, 66 BUFx2_R
     - 32 / 116
     - none
     - 124.6 (SS func)
     - 13.0 (FF func)
   * - order credits, pair 0
     - station 0 (224, 604)
     - 5: 3 BUFx3_R, 1 BUFx2_SL, 1 BUFx2_R
     - 52 / 98
     - none
     - 218.8 (SS func)
     - 136.7 (FF func)
   * - order credits, pair 1
     - station 1 (252, 519)
     - 1: 1 BUFx2_R
     - 27 / 69
     - none
     - 275.9 (SS func)
     - 98.9 (FF func)
   * - order credits, pair 2
     - station 2 (257, 495)
     - 2: 1 BUFx3_R, 1 BUFx2_R
     - 32 / 88
     - none
     - 206.4 (SS func)
     - 183.5 (FF func)
   * - order credits, pair 3
     - station 3 (259, 410)
     - 0
     - 1 / 1
     - none
     - 153.8 (SS func)
     - 185.7 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (225, 600); core 0 pins (247, 501); core 1 pins (290, 501)
     - 244: 68 BUFx3_R, 48 BUFx2_R, 47 INVx1_R
     - 37 / 127
     - none
     - 110.7 (SS func)
     - 14.9 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (250, 464); core 2 pins (247, 341); core 3 pins (290, 341)
     - 268: 109 BUFx3_R, 41 BUFx3_SL, 26 INVx1_R
     - 44 / 119
     - none
     - 109.4 (SS func)
     - 12.3 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 229); core 4 pins (247, 182); core 5 pins (290, 182)
     - 257: 115 BUFx3_R, 43 INVx1_R, 23 INVx1_L
     - 39 / 115
     - none
     - 62.4 (SS func)
     - 10.3 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 57); core 6 pins (247, 22); core 7 pins (290, 22)
     - 193: 62 BUFx3_R, 59 INVx1_R, 44 BUFx2_R
     - 31 / 108
     - none
     - 127.6 (SS func)
     - 14.9 (FF func)
   * - report link, pair 0
     - arbiter (260, 611); pair merge (258, 607); merge input 0 (250, 551); merge input 1 (286, 549)
     - 624: 263 BUFx2_R, 249 INVx1_R, 101 BUFx4_R
     - 8 / 58
     - none
     - 55.2 (SS func)
     - 16.7 (FF func)
   * - report link, pair 1
     - arbiter (255, 585); report hop 0 (255, 562); pair merge (255, 539); merge input 1 (285, 416); merge input 0 (250, 408)
     - 895: 334 INVx1_R, 231 BUFx2_R, 186 BUFx4_R
     - 17 / 108
     - none
     - 41.5 (SS func)
     - 14.5 (FF func)
   * - report link, pair 2
     - arbiter (264, 588); report hop 0 (264, 560); report hop 1 (264, 542); pair merge (267, 497); merge input 0 (251, 301); merge input 1 (286, 294)
     - 1678: 470 BUFx2_R, 423 INVx1_R, 367 BUFx4_R
     - 15 / 119
     - none
     - 87.6 (SS func)
     - 13.0 (FF func)
   * - report link, pair 3
     - arbiter (259, 607); report hop 0 (259, 592); report hop 1 (259, 564); report hop 2 (259, 552); pair merge (265, 528); merge input 0 (254, 325); merge input 1 (283, 324)
     - 2164: 584 INVx1_R, 512 BUFx2_R, 257 BUFx4_R
     - 22 / 130
     - none
     - 49.7 (SS func)
     - 10.5 (FF func)
   * - update link, pair 0
     - merge input 0 (251, 508); merge input 1 (283, 440); pair merge (266, 259); update hop 1 (263, 226); update hop 2 (260, 211); update hop 3 (259, 191); book merge (257, 184)
     - 986: 414 INVx1_R, 202 BUFx3_R, 181 BUFx2_R
     - 17 / 113
     - none
     - 100.9 (SS func)
     - 11.7 (FF func)
   * - update link, pair 1
     - merge input 1 (281, 372); merge input 0 (250, 353); pair merge (272, 234); update hop 2 (276, 218); update hop 3 (278, 195); book merge (280, 186)
     - 675: 329 INVx1_R, 156 BUFx2_R, 103 BUFx3_R
     - 12 / 98
     - none
     - 188.2 (SS func)
     - 13.1 (FF func)
   * - update link, pair 2
     - merge input 1 (285, 264); merge input 0 (250, 260); pair merge (266, 222); update hop 3 (268, 209); book merge (269, 196)
     - 436: 279 INVx1_R, 87 BUFx2_R, 61 BUFx4_R
     - 8 / 38
     - none
     - 181.9 (SS func)
     - 16.0 (FF func)
   * - update link, pair 3
     - book merge (268, 148); pair merge (267, 137); merge input 0 (250, 113); merge input 1 (285, 113)
     - 211: 192 INVx1_R, 19 BUFx2_R
     - 7 / 42
     - none
     - 169.9 (SS func)
     - 16.1 (FF func)
   * - reset, pair 0
     - station 0 (258, 531); core 0 pins (247, 514); core 1 pins (290, 514)
     - 8: 2 INVx1_R, 2 BUFx3_R, 1 INVx1_SL
     - 20 / 78
     - none
     - 135.8 (SS func)
     - 33.1 (FF func)
   * - reset, pair 1
     - core 2 pins (247, 354); core 3 pins (290, 354); station 1 (263, 348)
     - 7: 2 INVx1_R, 2 BUFx3_SL, 1 INVx1_SL
     - 32 / 80
     - none
     - 114.9 (SS func)
     - 24.9 (FF func)
   * - reset, pair 2
     - station 2 (264, 221); core 4 pins (247, 195); core 5 pins (290, 195)
     - 7: 2 INVx1_R, 1 INVx1_SL, 1 BUFx3_SL
     - 21 / 69
     - none
     - 152.5 (SS func)
     - 24.1 (FF func)
   * - reset, pair 3
     - station 3 (257, 110); core 6 pins (247, 35); core 7 pins (290, 35)
     - 8: 2 BUFx3_SL, 1 INVx1_R, 1 INVx1_L
     - 30 / 89
     - none
     - 144.9 (SS func)
     - 15.4 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (266, 375); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 18: 7 BUFx3_R, 5 BUFx2_R, 3 BUFx4_R
     - 19 / 105
     - none
     - 7.1 (SS func)
     - 50.2 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 5.0 (SS func)
     - 7.5 (FF func)
   * - clock north branch
     - x 269, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 81
     - none
     - 5.0 (SS func)
     - 7.5 (FF func)
   * - clock south branch
     - x 269, y 286 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 5.0 (SS func)
     - 7.5 (FF func)
   * - clock taps
     - x 271, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 5.0 (SS func)
     - 7.5 (FF func)
   * - clock trunk
     - x 269, y 674 to 336
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 5.0 (SS func)
     - 7.5 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T6 (``final.odb`` abe451926a36) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T6 (mm)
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
     - 0.11
     - 1.10
     - 5.26
     - 3.08
     - 5.41
     - 4.18
     - 2.78
   * - order bundle, pair 1
     - 0.20
     - 1.36
     - 11.50
     - 4.94
     - 12.55
     - 7.68
     - 8.53
   * - order bundle, pair 2
     - 0.20
     - 1.50
     - 16.35
     - 4.49
     - 14.76
     - 8.71
     - 11.62
   * - order bundle, pair 3
     - 0.09
     - 1.30
     - 10.56
     - 4.46
     - 9.28
     - 6.77
     - 7.15
   * - order credits, pair 0
     - 0.00
     - 0.05
     - 0.12
     - 0.08
     - 0.25
     - 0.17
     - 0.19
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.04
     - 0.01
     - 0.07
     - 0.00
     - 0.07
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.10
     - 0.00
     - 0.04
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``cfg_`` chain, pair 0
     - 0.50
     - 1.05
     - 3.59
     - 2.90
     - 3.44
     - 3.25
     - 2.40
   * - ``cfg_`` chain, pair 1
     - 0.53
     - 0.92
     - 6.68
     - 2.53
     - 6.37
     - 4.17
     - 3.71
   * - ``cfg_`` chain, pair 2
     - 0.21
     - 0.45
     - 6.79
     - 1.43
     - 6.14
     - 2.67
     - 3.51
   * - ``cfg_`` chain, pair 3
     - 0.02
     - 0.64
     - 4.14
     - 1.53
     - 3.48
     - 1.55
     - 1.75
   * - report link, pair 0
     - 0.04
     - 0.81
     - 4.33
     - 1.11
     - 2.75
     - 0.49
     - 0.11
   * - report link, pair 1
     - 0.19
     - 1.25
     - 8.83
     - 2.62
     - 10.56
     - 1.28
     - 7.22
   * - report link, pair 2
     - 0.07
     - 1.80
     - 13.06
     - 2.94
     - 20.78
     - 1.20
     - 15.79
   * - report link, pair 3
     - 0.02
     - 2.52
     - 19.60
     - 4.31
     - 43.92
     - 1.81
     - 31.64
   * - update link, pair 0
     - 0.25
     - 1.57
     - 12.54
     - 2.05
     - 15.03
     - 0.98
     - 12.12
   * - update link, pair 1
     - 0.24
     - 1.27
     - 10.60
     - 1.67
     - 9.39
     - 1.17
     - 2.83
   * - update link, pair 2
     - 0.02
     - 0.66
     - 4.83
     - 0.70
     - 2.09
     - 0.32
     - 0.02
   * - update link, pair 3
     - 0.00
     - 0.30
     - 2.56
     - 0.28
     - 0.99
     - 0.52
     - 0.05
   * - reset, pair 0
     - 0.00
     - 0.06
     - 0.12
     - 0.04
     - 0.04
     - 0.04
     - 0.02
   * - reset, pair 1
     - 0.00
     - 0.02
     - 0.06
     - 0.04
     - 0.12
     - 0.04
     - 0.07
   * - reset, pair 2
     - 0.00
     - 0.01
     - 0.07
     - 0.07
     - 0.10
     - 0.03
     - 0.11
   * - reset, pair 3
     - 0.00
     - 0.04
     - 0.08
     - 0.05
     - 0.15
     - 0.03
     - 0.06
   * - scan
     - 0.00
     - 0.05
     - 0.43
     - 0.25
     - 1.31
     - 0.24
     - 0.65
   * - clock core drivers
     - 0.00
     - 0.00
     - 0.00
     - 0.01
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
     - 0.05
     - 0.08
     - 0.01
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T6 (``final.odb`` abe451926a36) and its flat timing.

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
