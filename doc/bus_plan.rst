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

.. list-table:: Buses on the routed cluster, run T22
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
     - station 0 (266, 611); core 0 pins (247, 574); core 1 pins (290, 574)
     - 477: 187 INVx1_R, 136 BUFx2_R, 48 BUFx3_R
     - 19 / 90
     - none
     - 246.8 (SS func)
     - 17.2 (FF func)
   * - order bundle, pair 1
     - station 1 (277, 485); core 2 pins (247, 414); core 3 pins (290, 414)
     - 626: 198 BUFx3_R, 155 INVx1_R, 73 BUFx4_R
     - 32 / 106
     - none
     - 96.0 (SS func)
     - 21.9 (FF func)
   * - order bundle, pair 2
     - station 2 (285, 296); core 4 pins (247, 255); core 5 pins (290, 255)
     - 657: 257 BUFx3_R, 153 INVx1_R, 60 BUFx2_R
     - 33 / 109
     - none
     - 96.0 (SS func)
     - 17.1 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 106); core 6 pins (247, 95); core 7 pins (290, 95)
     - 543: 152 BUFx3_R, 107 INVx2_R, 95 INVx1_R
     - 31 / 114
     - none
     - 116.0 (SS func)
     - 21.8 (FF func)
   * - order credits, pair 0
     - station 0 (252, 563)
     - 0
     - 33 / 72
     - none
     - 379.3 (SS func)
     - 111.3 (FF func)
   * - order credits, pair 1
     - station 1 (254, 509)
     - 0
     - 18 / 41
     - none
     - 266.7 (SS func)
     - 129.1 (FF func)
   * - order credits, pair 2
     - station 2 (260, 482)
     - 2: 2 BUFx3_R
     - 50 / 89
     - none
     - 165.3 (SS func)
     - 187.1 (FF func)
   * - order credits, pair 3
     - station 3 (261, 400)
     - 0
     - 20 / 31
     - none
     - 116.0 (SS func)
     - 232.0 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (240, 575); core 0 pins (247, 501); core 1 pins (290, 501)
     - 226: 63 BUFx3_R, 40 INVx1_R, 29 BUFx2_R
     - 35 / 112
     - none
     - 64.3 (SS func)
     - 8.7 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (250, 425); core 2 pins (247, 341); core 3 pins (290, 341)
     - 254: 97 BUFx3_R, 41 INVx1_R, 14 BUFx4_R
     - 38 / 116
     - none
     - 132.2 (SS func)
     - 11.4 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 198); core 4 pins (247, 182); core 5 pins (290, 182)
     - 216: 87 BUFx3_R, 44 INVx1_R, 23 INVx2_R
     - 32 / 107
     - none
     - 111.9 (SS func)
     - 15.6 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 53); core 6 pins (247, 22); core 7 pins (290, 22)
     - 178: 51 INVx1_R, 50 BUFx3_R, 30 BUFx2_R
     - 28 / 117
     - none
     - 180.9 (SS func)
     - 20.1 (FF func)
   * - report link, pair 0
     - arbiter (259, 612); pair merge (258, 606); merge input 1 (286, 541); merge input 0 (250, 541)
     - 326: 258 INVx1_R, 38 BUFx4_R, 30 BUFx2_R
     - 6 / 48
     - none
     - 115.3 (SS func)
     - 13.2 (FF func)
   * - report link, pair 1
     - arbiter (257, 591); report hop 0 (258, 564); pair merge (261, 539); merge input 1 (285, 399); merge input 0 (250, 397)
     - 1092: 389 BUFx2_R, 339 INVx1_R, 272 BUFx4_R
     - 15 / 124
     - none
     - 95.0 (SS func)
     - 12.7 (FF func)
   * - report link, pair 2
     - arbiter (264, 606); report hop 0 (265, 587); report hop 1 (266, 558); pair merge (270, 520); merge input 0 (252, 344); merge input 1 (284, 322)
     - 1766: 596 BUFx2_R, 475 INVx1_R, 419 BUFx4_R
     - 14 / 119
     - none
     - 62.2 (SS func)
     - 13.4 (FF func)
   * - report link, pair 3
     - arbiter (249, 593); report hop 0 (251, 584); report hop 1 (252, 570); report hop 2 (254, 554); pair merge (268, 495); merge input 0 (253, 298); merge input 1 (285, 293)
     - 2727: 813 BUFx2_R, 615 BUFx4_R, 569 INVx1_R
     - 15 / 126
     - none
     - 59.8 (SS func)
     - 10.5 (FF func)
   * - update link, pair 0
     - merge input 0 (250, 490); merge input 1 (283, 414); pair merge (263, 257); update hop 1 (261, 229); update hop 2 (260, 213); update hop 3 (260, 196); book merge (257, 187)
     - 917: 452 INVx1_R, 195 BUFx2_R, 116 BUFx3_R
     - 19 / 118
     - none
     - 90.5 (SS func)
     - 10.6 (FF func)
   * - update link, pair 1
     - merge input 1 (284, 327); merge input 0 (251, 323); pair merge (270, 241); update hop 2 (274, 222); update hop 3 (277, 199); book merge (280, 188)
     - 600: 351 INVx1_R, 91 BUFx3_R, 71 BUFx2_R
     - 19 / 114
     - none
     - 144.3 (SS func)
     - 18.0 (FF func)
   * - update link, pair 2
     - merge input 1 (285, 271); merge input 0 (250, 270); pair merge (265, 227); update hop 3 (268, 213); book merge (269, 199)
     - 322: 288 INVx1_R, 34 BUFx2_R
     - 8 / 38
     - none
     - 116.9 (SS func)
     - 19.6 (FF func)
   * - update link, pair 3
     - book merge (269, 146); pair merge (268, 128); merge input 1 (285, 113); merge input 0 (250, 113)
     - 206: 192 INVx1_R, 14 BUFx2_R
     - 7 / 55
     - none
     - 136.1 (SS func)
     - 20.1 (FF func)
   * - reset, pair 0
     - station 0 (260, 533); core 0 pins (247, 514); core 1 pins (290, 514)
     - 7: 2 INVx1_R, 2 BUFx12f_R, 1 INVx2_R
     - 17 / 82
     - none
     - 138.8 (SS func)
     - 8.7 (FF func)
   * - reset, pair 1
     - core 2 pins (247, 354); core 3 pins (290, 354); station 1 (259, 348)
     - 8: 2 INVx1_R, 2 BUFx2_SL, 1 INVx3_L
     - 32 / 86
     - none
     - 238.5 (SS func)
     - 12.7 (FF func)
   * - reset, pair 2
     - station 2 (263, 219); core 4 pins (247, 195); core 5 pins (290, 195)
     - 7: 2 INVx1_R, 1 INVx3_R, 1 BUFx12f_R
     - 22 / 83
     - none
     - 202.5 (SS func)
     - 24.6 (FF func)
   * - reset, pair 3
     - station 3 (254, 100); core 6 pins (247, 35); core 7 pins (290, 35)
     - 8: 2 INVx1_R, 2 BUFx2_L, 2 BUFx2_SL
     - 27 / 97
     - none
     - 192.8 (SS func)
     - 15.6 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 377); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 20: 18 BUFx2_R, 2 BUFx4_R
     - 6 / 54
     - none
     - 73.4 (SS func)
     - 59.9 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 13.2 (SS func)
     - 5.9 (FF func)
   * - clock north branch
     - x 268, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 80
     - none
     - 13.2 (SS func)
     - 5.9 (FF func)
   * - clock south branch
     - x 269, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 13.2 (SS func)
     - 5.9 (FF func)
   * - clock taps
     - x 271, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 13.2 (SS func)
     - 5.9 (FF func)
   * - clock trunk
     - x 269, y 674 to 337
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 13.2 (SS func)
     - 5.9 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T22 (``final.odb`` 6551f1c9d940) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T22 (mm)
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
     - 4.40
     - 3.14
     - 6.10
     - 3.23
     - 2.69
   * - order bundle, pair 1
     - 0.00
     - 1.07
     - 10.82
     - 4.40
     - 13.32
     - 6.11
     - 8.54
   * - order bundle, pair 2
     - 0.00
     - 1.08
     - 14.32
     - 4.32
     - 12.77
     - 7.43
     - 8.64
   * - order bundle, pair 3
     - 0.00
     - 1.16
     - 11.12
     - 4.31
     - 9.01
     - 6.31
     - 4.98
   * - order credits, pair 0
     - 0.00
     - 0.00
     - 0.09
     - 0.01
     - 0.15
     - 0.00
     - 0.02
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.08
     - 0.00
     - 0.00
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.06
     - 0.01
     - 0.20
     - 0.00
     - 0.03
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
     - 0.83
     - 4.41
     - 2.88
     - 4.18
     - 2.92
     - 2.43
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.51
     - 6.88
     - 2.05
     - 5.61
     - 3.19
     - 3.47
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.36
     - 5.70
     - 1.49
     - 4.72
     - 2.39
     - 2.37
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.65
     - 2.82
     - 1.29
     - 3.22
     - 1.53
     - 2.08
   * - report link, pair 0
     - 0.00
     - 0.54
     - 1.86
     - 0.64
     - 1.60
     - 0.44
     - 0.07
   * - report link, pair 1
     - 0.00
     - 1.21
     - 6.24
     - 1.92
     - 12.52
     - 1.07
     - 4.37
   * - report link, pair 2
     - 0.00
     - 1.58
     - 14.61
     - 2.37
     - 24.73
     - 1.33
     - 16.32
   * - report link, pair 3
     - 0.00
     - 2.55
     - 21.04
     - 3.84
     - 38.14
     - 1.91
     - 29.01
   * - update link, pair 0
     - 0.00
     - 1.00
     - 14.01
     - 1.74
     - 17.46
     - 0.71
     - 10.62
   * - update link, pair 1
     - 0.00
     - 0.90
     - 11.88
     - 1.63
     - 13.15
     - 0.90
     - 5.35
   * - update link, pair 2
     - 0.00
     - 0.46
     - 2.55
     - 0.55
     - 2.54
     - 0.39
     - 0.06
   * - update link, pair 3
     - 0.00
     - 0.24
     - 1.46
     - 0.20
     - 1.64
     - 0.53
     - 0.13
   * - reset, pair 0
     - 0.00
     - 0.03
     - 0.09
     - 0.06
     - 0.06
     - 0.01
     - 0.00
   * - reset, pair 1
     - 0.00
     - 0.01
     - 0.06
     - 0.05
     - 0.14
     - 0.00
     - 0.08
   * - reset, pair 2
     - 0.00
     - 0.02
     - 0.04
     - 0.03
     - 0.05
     - 0.06
     - 0.14
   * - reset, pair 3
     - 0.00
     - 0.03
     - 0.12
     - 0.07
     - 0.15
     - 0.00
     - 0.00
   * - scan
     - 0.00
     - 0.06
     - 0.15
     - 0.15
     - 0.43
     - 0.08
     - 0.23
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
     - 0.25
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
     - 0.08
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T22 (``final.odb`` 6551f1c9d940) and its flat timing.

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
