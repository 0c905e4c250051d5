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

.. list-table:: Buses on the routed cluster, run T13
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
     - station 0 (258, 624); core 0 pins (247, 574); core 1 pins (290, 574)
     - 445: 180 INVx1_R, 88 BUFx3_R, 47 BUFx4_R
     - 24 / 98
     - none
     - 104.0 (SS func)
     - 9.2 (FF func)
   * - order bundle, pair 1
     - station 1 (280, 496); core 2 pins (247, 414); core 3 pins (290, 414)
     - 660: 236 BUFx3_R, 159 INVx1_R, 92 BUFx4_R
     - 35 / 110
     - none
     - 123.0 (SS func)
     - 18.3 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 294); core 4 pins (247, 255); core 5 pins (290, 255)
     - 641: 261 BUFx3_R, 131 INVx1_R, 58 BUFx4_R
     - 35 / 119
     - none
     - 91.7 (SS func)
     - 19.8 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 103); core 6 pins (247, 95); core 7 pins (290, 95)
     - 501: 138 INVx2_R, 124 BUFx3_R, 56 INVx1_R
     - 31 / 119
     - none
     - 117.2 (SS func)
     - 21.6 (FF func)
   * - order credits, pair 0
     - station 0 (238, 568)
     - 4: 4 BUFx2_R
     - 19 / 87
     - none
     - 246.4 (SS func)
     - 145.3 (FF func)
   * - order credits, pair 1
     - station 1 (254, 507)
     - 3: 2 BUFx3_R, 1 BUFx4_R
     - 34 / 91
     - none
     - 323.6 (SS func)
     - 103.7 (FF func)
   * - order credits, pair 2
     - station 2 (261, 440)
     - 0
     - 23 / 52
     - none
     - 91.7 (SS func)
     - 208.0 (FF func)
   * - order credits, pair 3
     - station 3 (263, 400)
     - 0
     - 22 / 35
     - none
     - 117.2 (SS func)
     - 216.9 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (242, 555); core 0 pins (247, 501); core 1 pins (290, 501)
     - 227: 46 BUFx2_R, 45 INVx1_R, 31 BUFx3_R
     - 32 / 108
     - none
     - 69.3 (SS func)
     - 21.3 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (251, 408); core 2 pins (247, 341); core 3 pins (290, 341)
     - 217: 55 BUFx3_R, 45 INVx1_R, 29 BUFx2_R
     - 35 / 107
     - none
     - 100.9 (SS func)
     - 21.7 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 216); core 4 pins (247, 182); core 5 pins (290, 182)
     - 214: 75 BUFx3_R, 56 INVx1_R, 24 BUFx2_R
     - 32 / 115
     - none
     - 85.5 (SS func)
     - 20.7 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 66); core 6 pins (247, 22); core 7 pins (290, 22)
     - 212: 74 BUFx3_R, 69 INVx1_R, 44 BUFx2_R
     - 30 / 109
     - none
     - 179.5 (SS func)
     - 21.8 (FF func)
   * - report link, pair 0
     - arbiter (257, 626); pair merge (256, 617); merge input 0 (251, 539); merge input 1 (286, 538)
     - 663: 258 BUFx2_R, 257 INVx1_R, 148 BUFx4_R
     - 5 / 47
     - none
     - 88.7 (SS func)
     - 13.5 (FF func)
   * - report link, pair 1
     - arbiter (258, 598); report hop 0 (258, 569); pair merge (260, 540); merge input 1 (285, 411); merge input 0 (250, 394)
     - 738: 348 INVx1_R, 200 BUFx2_R, 113 BUFx4_R
     - 17 / 105
     - none
     - 69.8 (SS func)
     - 11.0 (FF func)
   * - report link, pair 2
     - arbiter (264, 614); report hop 0 (264, 588); report hop 1 (264, 553); pair merge (267, 513); merge input 0 (254, 381); merge input 1 (285, 296)
     - 1589: 525 BUFx2_R, 449 INVx1_R, 307 BUFx4_R
     - 21 / 114
     - none
     - 60.6 (SS func)
     - 13.3 (FF func)
   * - report link, pair 3
     - arbiter (242, 599); report hop 0 (245, 585); report hop 1 (247, 566); report hop 2 (249, 549); pair merge (259, 465); merge input 0 (252, 284); merge input 1 (283, 256)
     - 2593: 834 BUFx2_R, 544 INVx1_R, 512 BUFx4_R
     - 15 / 120
     - none
     - 55.7 (SS func)
     - 10.7 (FF func)
   * - update link, pair 0
     - merge input 1 (284, 385); merge input 0 (254, 373); pair merge (270, 272); update hop 1 (270, 232); update hop 2 (269, 216); update hop 3 (268, 190); book merge (268, 182)
     - 1068: 458 INVx1_R, 247 BUFx3_R, 153 BUFx2_R
     - 22 / 110
     - none
     - 50.7 (SS func)
     - 17.3 (FF func)
   * - update link, pair 1
     - merge input 1 (286, 425); merge input 0 (254, 419); pair merge (262, 262); update hop 2 (263, 229); update hop 3 (263, 208); book merge (263, 195)
     - 445: 372 INVx1_R, 57 BUFx2_R, 12 INVx2_R
     - 11 / 87
     - none
     - 110.6 (SS func)
     - 18.2 (FF func)
   * - update link, pair 2
     - merge input 1 (284, 269); merge input 0 (251, 266); pair merge (271, 231); update hop 3 (272, 210); book merge (273, 194)
     - 430: 286 INVx1_R, 102 BUFx2_R, 40 BUFx4_R
     - 7 / 37
     - none
     - 114.0 (SS func)
     - 22.0 (FF func)
   * - update link, pair 3
     - book merge (268, 156); pair merge (268, 123); merge input 1 (285, 113); merge input 0 (250, 113)
     - 192: 192 INVx1_R
     - 9 / 48
     - none
     - 157.2 (SS func)
     - 19.2 (FF func)
   * - reset, pair 0
     - core 0 pins (247, 514); core 1 pins (290, 514); station 0 (263, 506)
     - 10: 3 BUFx3_R, 2 INVx1_R, 2 BUFx2_R
     - 26 / 90
     - none
     - 151.2 (SS func)
     - 28.3 (FF func)
   * - reset, pair 1
     - station 1 (260, 359); core 2 pins (247, 354); core 3 pins (290, 354)
     - 9: 5 BUFx3_R, 1 INVx2_R, 1 INVx1_R
     - 28 / 88
     - none
     - 131.3 (SS func)
     - 26.5 (FF func)
   * - reset, pair 2
     - station 2 (265, 221); core 4 pins (247, 195); core 5 pins (290, 195)
     - 7: 3 INVx1_R, 3 BUFx3_R, 1 BUFx2_R
     - 20 / 76
     - none
     - 134.9 (SS func)
     - 29.6 (FF func)
   * - reset, pair 3
     - station 3 (255, 109); core 6 pins (247, 35); core 7 pins (290, 35)
     - 8: 3 INVx1_R, 2 BUFx3_R, 2 BUFx4_R
     - 35 / 94
     - none
     - 167.5 (SS func)
     - 33.1 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 378); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 25: 23 BUFx2_R, 1 BUFx4_R, 1 BUFx3_R
     - 7 / 86
     - none
     - 39.8 (SS func)
     - 48.8 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 6.6 (SS func)
     - 6.2 (FF func)
   * - clock north branch
     - x 269, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 81
     - none
     - 6.6 (SS func)
     - 6.2 (FF func)
   * - clock south branch
     - x 269, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 6.6 (SS func)
     - 6.2 (FF func)
   * - clock taps
     - x 270, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 6.6 (SS func)
     - 6.2 (FF func)
   * - clock trunk
     - x 269, y 674 to 336
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 6.6 (SS func)
     - 6.2 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T13 (``final.odb`` 5c29b158fc1d) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T13 (mm)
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
     - 1.14
     - 5.18
     - 3.96
     - 7.70
     - 3.93
     - 3.59
   * - order bundle, pair 1
     - 0.00
     - 1.27
     - 12.02
     - 5.36
     - 13.58
     - 7.00
     - 8.46
   * - order bundle, pair 2
     - 0.00
     - 0.92
     - 14.69
     - 4.07
     - 12.64
     - 7.42
     - 9.51
   * - order bundle, pair 3
     - 0.00
     - 0.85
     - 9.57
     - 4.29
     - 8.63
     - 6.45
     - 6.50
   * - order credits, pair 0
     - 0.00
     - 0.03
     - 0.05
     - 0.04
     - 0.02
     - 0.07
     - 0.04
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.11
     - 0.01
     - 0.16
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.06
     - 0.00
     - 0.00
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.03
     - 0.00
     - 0.00
   * - ``cfg_`` chain, pair 0
     - 0.00
     - 0.68
     - 4.42
     - 2.27
     - 3.77
     - 3.47
     - 2.29
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.40
     - 5.45
     - 1.39
     - 4.80
     - 2.83
     - 2.60
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.28
     - 5.14
     - 1.22
     - 4.95
     - 2.39
     - 2.00
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.28
     - 3.36
     - 1.71
     - 4.67
     - 1.67
     - 1.64
   * - report link, pair 0
     - 0.00
     - 0.60
     - 2.36
     - 0.85
     - 1.97
     - 0.54
     - 0.03
   * - report link, pair 1
     - 0.00
     - 1.00
     - 6.51
     - 1.62
     - 12.15
     - 0.95
     - 4.14
   * - report link, pair 2
     - 0.00
     - 1.50
     - 12.88
     - 2.22
     - 25.89
     - 1.65
     - 17.33
   * - report link, pair 3
     - 0.00
     - 2.56
     - 20.60
     - 3.87
     - 39.13
     - 2.50
     - 23.88
   * - update link, pair 0
     - 0.00
     - 1.21
     - 19.51
     - 2.24
     - 20.84
     - 1.17
     - 13.27
   * - update link, pair 1
     - 0.00
     - 0.57
     - 3.85
     - 0.97
     - 7.68
     - 0.55
     - 1.30
   * - update link, pair 2
     - 0.00
     - 0.43
     - 2.83
     - 0.67
     - 3.35
     - 0.43
     - 0.18
   * - update link, pair 3
     - 0.00
     - 0.22
     - 1.11
     - 0.25
     - 2.87
     - 0.54
     - 0.24
   * - reset, pair 0
     - 0.00
     - 0.04
     - 0.13
     - 0.07
     - 0.11
     - 0.08
     - 0.07
   * - reset, pair 1
     - 0.00
     - 0.02
     - 0.10
     - 0.04
     - 0.14
     - 0.02
     - 0.09
   * - reset, pair 2
     - 0.00
     - 0.03
     - 0.08
     - 0.05
     - 0.09
     - 0.02
     - 0.07
   * - reset, pair 3
     - 0.00
     - 0.04
     - 0.12
     - 0.04
     - 0.11
     - 0.02
     - 0.10
   * - scan
     - 0.00
     - 0.07
     - 0.16
     - 0.17
     - 0.50
     - 0.14
     - 0.20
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
     - 0.01
     - 0.01
     - 0.07
     - 0.26
   * - clock south branch
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.08
     - 0.27
   * - clock taps
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.02
     - 0.08
     - 0.03
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T13 (``final.odb`` 5c29b158fc1d) and its flat timing.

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
