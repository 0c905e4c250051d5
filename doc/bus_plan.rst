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

.. list-table:: Buses on the routed cluster, run T20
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
     - station 0 (265, 612); core 0 pins (247, 574); core 1 pins (290, 574)
     - 532: 170 INVx1_R, 167 BUFx2_R, 61 INVx2_R
     - 18 / 92
     - none
     - 226.2 (SS func)
     - 17.6 (FF func)
   * - order bundle, pair 1
     - station 1 (277, 503); core 2 pins (247, 414); core 3 pins (290, 414)
     - 674: 201 BUFx2_R, 124 INVx1_R, 119 BUFx3_R
     - 33 / 125
     - none
     - 63.3 (SS func)
     - 19.0 (FF func)
   * - order bundle, pair 2
     - station 2 (286, 298); core 4 pins (247, 255); core 5 pins (290, 255)
     - 808: 209 BUFx2_R, 182 BUFx3_R, 150 INVx1_R
     - 31 / 132
     - none
     - 63.3 (SS func)
     - 20.6 (FF func)
   * - order bundle, pair 3
     - station 3 (286, 103); core 6 pins (247, 95); core 7 pins (290, 95)
     - 576: 151 BUFx3_R, 117 INVx2_R, 109 INVx1_R
     - 30 / 125
     - none
     - 88.5 (SS func)
     - 19.9 (FF func)
   * - order credits, pair 0
     - station 0 (253, 543)
     - 5: 4 BUFx2_R, 1 BUFx4_R
     - 17 / 56
     - none
     - 403.4 (SS func)
     - 102.8 (FF func)
   * - order credits, pair 1
     - station 1 (254, 496)
     - 4: 3 BUFx2_R, 1 BUFx4_R
     - 22 / 75
     - none
     - 347.4 (SS func)
     - 88.5 (FF func)
   * - order credits, pair 2
     - station 2 (258, 457)
     - 4: 4 BUFx2_R
     - 16 / 81
     - none
     - 190.8 (SS func)
     - 190.7 (FF func)
   * - order credits, pair 3
     - station 3 (264, 406)
     - 0
     - 4 / 4
     - none
     - 193.1 (SS func)
     - 220.9 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (234, 575); core 0 pins (247, 501); core 1 pins (290, 501)
     - 298: 113 BUFx2_R, 56 INVx1_R, 54 BUFx3_R
     - 29 / 109
     - none
     - 24.5 (SS func)
     - 19.2 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (250, 430); core 2 pins (247, 341); core 3 pins (290, 341)
     - 357: 85 BUFx2_R, 78 BUFx3_R, 45 INVx1_R
     - 32 / 123
     - none
     - 54.5 (SS func)
     - 12.9 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (250, 209); core 4 pins (247, 182); core 5 pins (290, 182)
     - 299: 54 BUFx3_R, 53 INVx1_R, 48 BUFx2_R
     - 28 / 122
     - none
     - 54.5 (SS func)
     - 22.2 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (252, 41); core 6 pins (247, 22); core 7 pins (290, 22)
     - 206: 70 INVx1_R, 67 BUFx2_R, 47 BUFx3_R
     - 25 / 116
     - none
     - 211.0 (SS func)
     - 21.7 (FF func)
   * - report link, pair 0
     - arbiter (261, 622); pair merge (260, 610); merge input 0 (250, 554); merge input 1 (286, 540)
     - 356: 250 INVx1_R, 93 BUFx2_R, 6 INVx1_L
     - 10 / 61
     - none
     - 71.9 (SS func)
     - 19.4 (FF func)
   * - report link, pair 1
     - arbiter (254, 583); report hop 0 (256, 553); pair merge (260, 532); merge input 0 (253, 411); merge input 1 (285, 380)
     - 1256: 433 BUFx2_R, 327 INVx1_R, 275 BUFx4_R
     - 12 / 149
     - none
     - 40.8 (SS func)
     - 17.3 (FF func)
   * - report link, pair 2
     - arbiter (264, 606); report hop 0 (264, 587); report hop 1 (264, 562); pair merge (267, 518); merge input 0 (252, 338); merge input 1 (286, 314)
     - 1854: 649 BUFx2_R, 465 INVx1_R, 361 BUFx4_R
     - 18 / 145
     - none
     - 36.4 (SS func)
     - 10.9 (FF func)
   * - report link, pair 3
     - arbiter (249, 613); report hop 0 (251, 601); report hop 1 (251, 574); report hop 2 (251, 559); pair merge (261, 515); merge input 0 (255, 371); merge input 1 (282, 344)
     - 2342: 577 INVx1_R, 474 BUFx2_R, 289 BUFx4_R
     - 25 / 152
     - none
     - 56.9 (SS func)
     - 13.6 (FF func)
   * - update link, pair 0
     - merge input 0 (254, 377); merge input 1 (283, 354); pair merge (271, 267); update hop 1 (271, 232); update hop 2 (271, 211); update hop 3 (271, 196); book merge (270, 185)
     - 1436: 474 INVx1_R, 262 BUFx2_L, 214 BUFx2_SL
     - 20 / 147
     - none
     - 55.8 (SS func)
     - 17.8 (FF func)
   * - update link, pair 1
     - merge input 0 (251, 415); merge input 1 (286, 394); pair merge (261, 280); update hop 2 (260, 225); update hop 3 (261, 207); book merge (260, 197)
     - 614: 379 INVx1_R, 159 BUFx2_R, 43 BUFx4_R
     - 12 / 108
     - none
     - 115.9 (SS func)
     - 22.4 (FF func)
   * - update link, pair 2
     - merge input 1 (285, 269); merge input 0 (251, 256); pair merge (272, 231); update hop 3 (274, 205); book merge (275, 196)
     - 406: 288 INVx1_R, 118 BUFx2_R
     - 8 / 35
     - none
     - 129.3 (SS func)
     - 18.3 (FF func)
   * - update link, pair 3
     - book merge (269, 154); pair merge (268, 123); merge input 0 (251, 113); merge input 1 (285, 113)
     - 412: 192 INVx1_R, 129 BUFx2_R, 91 BUFx4_R
     - 6 / 48
     - none
     - 145.9 (SS func)
     - 20.0 (FF func)
   * - reset, pair 0
     - station 0 (259, 536); core 0 pins (247, 514); core 1 pins (290, 514)
     - 5: 2 INVx1_R, 1 INVx1_L, 1 BUFx3_L
     - 30 / 87
     - none
     - 185.1 (SS func)
     - 11.1 (FF func)
   * - reset, pair 1
     - station 1 (259, 366); core 2 pins (247, 354); core 3 pins (290, 354)
     - 7: 2 INVx1_R, 1 INVx3_L, 1 BUFx12f_L
     - 28 / 112
     - none
     - 97.4 (SS func)
     - 30.7 (FF func)
   * - reset, pair 2
     - station 2 (265, 216); core 4 pins (247, 195); core 5 pins (290, 195)
     - 6: 2 INVx1_R, 1 INVx4_R, 1 BUFx6f_R
     - 33 / 95
     - none
     - 175.9 (SS func)
     - 34.0 (FF func)
   * - reset, pair 3
     - station 3 (258, 104); core 6 pins (247, 35); core 7 pins (290, 35)
     - 8: 4 BUFx3_L, 2 INVx1_R, 1 INVx2_SL
     - 26 / 101
     - none
     - 182.1 (SS func)
     - 34.1 (FF func)
   * - scan
     - core 0 pins (247, 614); core 1 pins (290, 614); core 2 pins (247, 455); core 3 pins (290, 455); lockup latches (268, 378); core 4 pins (247, 295); core 5 pins (290, 295); core 6 pins (247, 136); core 7 pins (290, 136)
     - 23: 21 BUFx2_R, 2 BUFx4_R
     - 6 / 67
     - none
     - 93.6 (SS func)
     - 50.3 (FF func)
   * - clock core drivers
     - x 287, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 2.4 (SS func)
     - 7.0 (FF func)
   * - clock north branch
     - x 269, y 658 to 394
     - 5: 5 BUFx16f_L
     - 66 / 80
     - none
     - 2.4 (SS func)
     - 7.0 (FF func)
   * - clock south branch
     - x 269, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 2.4 (SS func)
     - 7.0 (FF func)
   * - clock taps
     - x 271, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 2.4 (SS func)
     - 7.0 (FF func)
   * - clock trunk
     - x 269, y 674 to 337
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 2.4 (SS func)
     - 7.0 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T20 (``final.odb`` 37f47faa7eb4) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T20 (mm)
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
     - 1.03
     - 4.82
     - 3.06
     - 5.60
     - 3.35
     - 2.52
   * - order bundle, pair 1
     - 0.00
     - 1.33
     - 11.28
     - 5.28
     - 12.31
     - 6.73
     - 7.66
   * - order bundle, pair 2
     - 0.00
     - 1.42
     - 16.16
     - 5.61
     - 13.95
     - 8.08
     - 9.19
   * - order bundle, pair 3
     - 0.00
     - 1.03
     - 10.80
     - 4.91
     - 8.72
     - 6.39
     - 5.82
   * - order credits, pair 0
     - 0.00
     - 0.01
     - 0.06
     - 0.02
     - 0.12
     - 0.00
     - 0.03
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.13
     - 0.01
     - 0.05
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.03
     - 0.01
     - 0.04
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
     - 0.00
     - 0.78
     - 4.53
     - 2.97
     - 3.15
     - 2.67
     - 1.84
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.73
     - 7.04
     - 2.95
     - 5.25
     - 3.56
     - 3.22
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.40
     - 4.92
     - 1.72
     - 5.14
     - 2.70
     - 3.28
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.62
     - 2.87
     - 1.21
     - 3.13
     - 1.74
     - 2.13
   * - report link, pair 0
     - 0.00
     - 0.52
     - 2.50
     - 0.91
     - 4.21
     - 0.76
     - 0.51
   * - report link, pair 1
     - 0.00
     - 1.33
     - 6.28
     - 1.83
     - 10.23
     - 1.56
     - 5.86
   * - report link, pair 2
     - 0.00
     - 1.74
     - 15.42
     - 3.01
     - 24.47
     - 2.46
     - 15.23
   * - report link, pair 3
     - 0.00
     - 2.31
     - 24.93
     - 4.81
     - 44.40
     - 3.36
     - 34.67
   * - update link, pair 0
     - 0.00
     - 1.57
     - 19.36
     - 2.97
     - 22.99
     - 1.69
     - 12.63
   * - update link, pair 1
     - 0.00
     - 0.63
     - 4.23
     - 1.01
     - 9.35
     - 0.99
     - 3.58
   * - update link, pair 2
     - 0.00
     - 0.43
     - 3.01
     - 0.48
     - 3.69
     - 0.59
     - 0.25
   * - update link, pair 3
     - 0.00
     - 0.33
     - 1.27
     - 0.23
     - 2.53
     - 0.58
     - 0.28
   * - reset, pair 0
     - 0.00
     - 0.02
     - 0.12
     - 0.05
     - 0.02
     - 0.04
     - 0.01
   * - reset, pair 1
     - 0.00
     - 0.02
     - 0.17
     - 0.07
     - 0.13
     - 0.05
     - 0.10
   * - reset, pair 2
     - 0.00
     - 0.02
     - 0.03
     - 0.02
     - 0.06
     - 0.05
     - 0.11
   * - reset, pair 3
     - 0.00
     - 0.03
     - 0.07
     - 0.02
     - 0.16
     - 0.02
     - 0.00
   * - scan
     - 0.00
     - 0.06
     - 0.11
     - 0.17
     - 0.46
     - 0.07
     - 0.11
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
     - 0.01
     - 0.02
     - 0.10
     - 0.07
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T20 (``final.odb`` 37f47faa7eb4) and its flat timing.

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
