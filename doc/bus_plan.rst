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

.. list-table:: Buses on the routed cluster, run T25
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
     - station 0 (267, 610); core 0 pins (247, 574); core 1 pins (290, 574)
     - 704: 240 BUFx2_R, 196 INVx1_R, 128 BUFx4_R
     - 15 / 97
     - none
     - 202.6 (SS func)
     - 18.4 (FF func)
   * - order bundle, pair 1
     - station 1 (281, 506); core 2 pins (247, 414); core 3 pins (290, 414)
     - 650: 206 BUFx3_R, 164 INVx1_R, 83 BUFx4_R
     - 33 / 108
     - none
     - 132.3 (SS func)
     - 18.9 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 300); core 4 pins (247, 255); core 5 pins (290, 255)
     - 683: 274 BUFx3_R, 146 INVx1_R, 66 BUFx4_R
     - 35 / 110
     - none
     - 124.0 (SS func)
     - 19.3 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 107); core 6 pins (247, 95); core 7 pins (290, 95)
     - 538: 155 BUFx3_R, 126 INVx2_R, 74 INVx1_R
     - 32 / 109
     - none
     - 144.4 (SS func)
     - 9.3 (FF func)
   * - order credits, pair 0
     - station 0 (254, 537)
     - 1: 1 BUFx2_R
     - 22 / 57
     - none
     - 408.9 (SS func)
     - 85.9 (FF func)
   * - order credits, pair 1
     - station 1 (252, 489)
     - 3: 1 BUFx5_R, 1 BUFx3_R, 1 BUFx4_R
     - 52 / 106
     - none
     - 315.8 (SS func)
     - 77.6 (FF func)
   * - order credits, pair 2
     - station 2 (255, 356)
     - 1: 1 BUFx2_R
     - 20 / 75
     - none
     - 228.2 (SS func)
     - 120.9 (FF func)
   * - order credits, pair 3
     - station 3 (258, 334)
     - 0
     - 2 / 3
     - none
     - 162.4 (SS func)
     - 173.4 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (221, 599); core 0 pins (247, 501); core 1 pins (290, 501)
     - 224: 58 BUFx3_R, 51 INVx1_R, 16 BUFx2_L
     - 38 / 113
     - none
     - 68.5 (SS func)
     - 9.7 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (250, 442); core 2 pins (247, 341); core 3 pins (290, 341)
     - 312: 109 BUFx3_R, 47 INVx1_R, 23 BUFx2_L
     - 41 / 115
     - none
     - 119.3 (SS func)
     - 14.4 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 227); core 4 pins (247, 182); core 5 pins (290, 182)
     - 235: 87 BUFx3_R, 47 INVx1_R, 13 BUFx2_R
     - 37 / 101
     - none
     - 134.6 (SS func)
     - 21.1 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 59); core 6 pins (247, 22); core 7 pins (290, 22)
     - 179: 55 BUFx3_R, 51 INVx1_R, 31 BUFx2_R
     - 30 / 114
     - none
     - 161.8 (SS func)
     - 21.4 (FF func)
   * - report link, pair 0
     - arbiter (258, 617); pair merge (258, 610); merge input 0 (250, 550); merge input 1 (286, 540)
     - 295: 213 INVx1_R, 35 INVx1_L, 33 BUFx2_R
     - 9 / 53
     - none
     - 64.2 (SS func)
     - 12.9 (FF func)
   * - report link, pair 1
     - arbiter (264, 586); report hop 0 (263, 563); pair merge (264, 542); merge input 0 (251, 421); merge input 1 (286, 407)
     - 1273: 444 BUFx2_R, 357 BUFx4_R, 317 INVx1_R
     - 14 / 107
     - none
     - 95.1 (SS func)
     - 15.3 (FF func)
   * - report link, pair 2
     - arbiter (258, 608); report hop 0 (258, 572); report hop 1 (258, 545); pair merge (259, 520); merge input 0 (251, 343); merge input 1 (284, 326)
     - 1560: 442 INVx1_R, 403 BUFx2_R, 312 BUFx4_R
     - 21 / 110
     - none
     - 93.2 (SS func)
     - 11.3 (FF func)
   * - report link, pair 3
     - arbiter (243, 593); report hop 0 (244, 579); report hop 1 (243, 557); report hop 2 (243, 540); pair merge (247, 502); merge input 1 (285, 233); merge input 0 (251, 226)
     - 2393: 692 BUFx2_R, 577 BUFx4_R, 536 INVx1_R
     - 17 / 120
     - none
     - 78.9 (SS func)
     - 13.5 (FF func)
   * - update link, pair 0
     - merge input 1 (284, 370); merge input 0 (253, 354); pair merge (272, 243); update hop 1 (273, 226); update hop 2 (273, 209); update hop 3 (274, 190); book merge (275, 181)
     - 926: 415 INVx1_R, 198 BUFx3_R, 42 BUFx2_R
     - 23 / 110
     - none
     - 49.2 (SS func)
     - 14.7 (FF func)
   * - update link, pair 1
     - merge input 0 (250, 430); merge input 1 (286, 429); pair merge (271, 246); update hop 2 (272, 222); update hop 3 (272, 203); book merge (272, 195)
     - 629: 337 INVx1_R, 120 BUFx2_R, 39 BUFx4_R
     - 12 / 111
     - none
     - 143.5 (SS func)
     - 17.1 (FF func)
   * - update link, pair 2
     - merge input 0 (250, 270); merge input 1 (285, 265); pair merge (258, 220); update hop 3 (257, 201); book merge (256, 186)
     - 434: 228 INVx1_R, 108 BUFx2_R, 51 INVx1_L
     - 8 / 39
     - none
     - 134.4 (SS func)
     - 16.3 (FF func)
   * - update link, pair 3
     - book merge (266, 147); pair merge (266, 134); merge input 1 (285, 113); merge input 0 (251, 113)
     - 192: 181 INVx1_R, 11 INVx1_L
     - 8 / 39
     - none
     - 169.0 (SS func)
     - 17.7 (FF func)
   * - reset, pair 0
     - station 0 (261, 526); core 0 pins (247, 514); core 1 pins (290, 514)
     - 8: 3 BUFx2_SL, 2 INVx1_R, 1 INVx1_L
     - 16 / 89
     - none
     - 210.8 (SS func)
     - 26.2 (FF func)
   * - reset, pair 1
     - core 2 pins (247, 354); core 3 pins (290, 354); station 1 (263, 350)
     - 5: 2 INVx1_R, 1 INVx11_L, 1 BUFx12f_R
     - 40 / 97
     - none
     - 161.4 (SS func)
     - 27.6 (FF func)
   * - reset, pair 2
     - station 2 (261, 208); core 4 pins (247, 195); core 5 pins (290, 195)
     - 7: 2 INVx1_R, 2 BUFx3_R, 1 INVx1_SL
     - 23 / 93
     - none
     - 167.0 (SS func)
     - 20.3 (FF func)
   * - reset, pair 3
     - station 3 (252, 108); core 6 pins (247, 35); core 7 pins (290, 35)
     - 7: 2 INVx1_R, 1 INVx2_L, 1 BUFx12f_R
     - 29 / 90
     - none
     - 191.0 (SS func)
     - 32.6 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 378); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 25: 21 BUFx2_R, 3 BUFx4_R, 1 BUFx3_R
     - 6 / 92
     - none
     - 84.9 (SS func)
     - 36.0 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 13.6 (SS func)
     - 6.0 (FF func)
   * - clock north branch
     - x 269, y 658 to 394
     - 5: 5 BUFx16f_L
     - 67 / 80
     - none
     - 13.6 (SS func)
     - 6.0 (FF func)
   * - clock south branch
     - x 269, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 13.6 (SS func)
     - 6.0 (FF func)
   * - clock taps
     - x 271, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 13.6 (SS func)
     - 6.0 (FF func)
   * - clock trunk
     - x 269, y 674 to 337
     - 6: 6 BUFx16f_L
     - 68 / 69
     - none
     - 13.6 (SS func)
     - 6.0 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T25 (``final.odb`` 84d180c580dc) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T25 (mm)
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
     - 0.96
     - 4.11
     - 3.24
     - 6.08
     - 3.15
     - 3.31
   * - order bundle, pair 1
     - 0.00
     - 0.96
     - 9.66
     - 4.51
     - 13.00
     - 6.51
     - 9.79
   * - order bundle, pair 2
     - 0.00
     - 0.92
     - 12.70
     - 3.74
     - 14.49
     - 7.72
     - 11.50
   * - order bundle, pair 3
     - 0.00
     - 0.96
     - 10.81
     - 4.18
     - 9.15
     - 6.43
     - 5.85
   * - order credits, pair 0
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.15
     - 0.00
     - 0.00
   * - order credits, pair 1
     - 0.00
     - 0.01
     - 0.25
     - 0.03
     - 0.18
     - 0.02
     - 0.02
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.01
     - 0.00
     - 0.06
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``cfg_`` chain, pair 0
     - 0.00
     - 0.98
     - 4.56
     - 2.91
     - 3.56
     - 2.76
     - 2.72
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.88
     - 8.16
     - 3.07
     - 6.16
     - 3.96
     - 3.68
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.34
     - 6.75
     - 1.62
     - 5.98
     - 2.56
     - 2.70
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.28
     - 3.36
     - 1.73
     - 3.98
     - 1.67
     - 1.59
   * - report link, pair 0
     - 0.00
     - 0.51
     - 2.67
     - 0.73
     - 3.05
     - 0.52
     - 0.19
   * - report link, pair 1
     - 0.00
     - 1.19
     - 7.49
     - 1.97
     - 13.61
     - 1.14
     - 4.47
   * - report link, pair 2
     - 0.00
     - 1.59
     - 15.33
     - 2.73
     - 26.28
     - 2.11
     - 15.94
   * - report link, pair 3
     - 0.00
     - 2.20
     - 21.15
     - 3.42
     - 34.39
     - 3.03
     - 22.13
   * - update link, pair 0
     - 0.00
     - 1.13
     - 21.57
     - 2.20
     - 21.47
     - 1.47
     - 11.13
   * - update link, pair 1
     - 0.00
     - 0.56
     - 3.83
     - 0.74
     - 9.58
     - 0.45
     - 6.01
   * - update link, pair 2
     - 0.00
     - 0.44
     - 2.65
     - 0.64
     - 3.88
     - 0.35
     - 0.27
   * - update link, pair 3
     - 0.00
     - 0.21
     - 1.77
     - 0.26
     - 1.76
     - 0.55
     - 0.05
   * - reset, pair 0
     - 0.00
     - 0.05
     - 0.11
     - 0.05
     - 0.04
     - 0.04
     - 0.01
   * - reset, pair 1
     - 0.00
     - 0.01
     - 0.17
     - 0.04
     - 0.08
     - 0.04
     - 0.07
   * - reset, pair 2
     - 0.00
     - 0.02
     - 0.06
     - 0.03
     - 0.06
     - 0.03
     - 0.03
   * - reset, pair 3
     - 0.00
     - 0.05
     - 0.11
     - 0.04
     - 0.04
     - 0.01
     - 0.19
   * - scan
     - 0.00
     - 0.07
     - 0.11
     - 0.16
     - 0.43
     - 0.15
     - 0.20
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
     - 0.01
     - 0.07
     - 0.26
   * - clock taps
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.09
     - 0.09
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T25 (``final.odb`` 84d180c580dc) and its flat timing.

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
