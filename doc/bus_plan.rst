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

.. list-table:: Buses on the routed cluster, run T11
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
     - station 0 (274, 615); core 0 pins (254, 574); core 1 pins (297, 574)
     - 504: 192 INVx1_R, 129 BUFx2_R, 63 BUFx3_R
     - 19 / 86
     - none
     - 70.8 (SS func)
     - 19.2 (FF func)
   * - order bundle, pair 1
     - station 1 (285, 509); core 2 pins (254, 414); core 3 pins (297, 414)
     - 613: 208 BUFx3_R, 145 INVx1_R, 66 BUFx2_R
     - 36 / 105
     - none
     - 84.0 (SS func)
     - 15.8 (FF func)
   * - order bundle, pair 2
     - station 2 (292, 292); core 4 pins (254, 255); core 5 pins (297, 255)
     - 667: 275 BUFx3_R, 131 INVx1_R, 60 INVx2_R
     - 35 / 110
     - none
     - 84.0 (SS func)
     - 20.9 (FF func)
   * - order bundle, pair 3
     - station 3 (292, 105); core 6 pins (254, 95); core 7 pins (297, 95)
     - 535: 150 BUFx3_R, 131 INVx2_R, 72 INVx1_R
     - 30 / 109
     - none
     - 130.4 (SS func)
     - 21.9 (FF func)
   * - order credits, pair 0
     - station 0 (248, 572)
     - 6: 2 BUFx3_R, 2 BUFx2_R, 1 BUFx2_SL
     - 26 / 65
     - none
     - 170.0 (SS func)
     - 136.5 (FF func)
   * - order credits, pair 1
     - station 1 (259, 496)
     - 3: 2 BUFx2_R, 1 BUFx2_L
     - 33 / 64
     - none
     - 296.6 (SS func)
     - 122.6 (FF func)
   * - order credits, pair 2
     - station 2 (262, 422)
     - 2: 1 BUFx3_R, 1 BUFx2_R
     - 36 / 88
     - none
     - 184.5 (SS func)
     - 134.4 (FF func)
   * - order credits, pair 3
     - station 3 (267, 309)
     - 1: 1 BUFx2_L
     - 60 / 91
     - none
     - 154.3 (SS func)
     - 195.6 (FF func)
   * - ``cfg_`` chain, pair 0
     - station 0 (243, 594); core 0 pins (254, 501); core 1 pins (297, 501)
     - 218: 60 INVx1_R, 55 BUFx3_R, 52 BUFx2_R
     - 36 / 102
     - none
     - 45.9 (SS func)
     - 17.6 (FF func)
   * - ``cfg_`` chain, pair 1
     - station 1 (256, 460); core 2 pins (254, 341); core 3 pins (297, 341)
     - 267: 114 BUFx3_R, 59 INVx1_R, 35 BUFx2_R
     - 41 / 107
     - none
     - 115.4 (SS func)
     - 22.5 (FF func)
   * - ``cfg_`` chain, pair 2
     - station 2 (257, 211); core 4 pins (254, 182); core 5 pins (297, 182)
     - 245: 121 BUFx3_R, 79 INVx1_R, 24 BUFx2_R
     - 33 / 101
     - none
     - 112.5 (SS func)
     - 22.4 (FF func)
   * - ``cfg_`` chain, pair 3
     - station 3 (259, 61); core 6 pins (254, 22); core 7 pins (297, 22)
     - 180: 58 BUFx3_R, 47 INVx1_R, 32 BUFx2_R
     - 34 / 100
     - none
     - 115.4 (SS func)
     - 21.9 (FF func)
   * - report link, pair 0
     - arbiter (272, 618); pair merge (272, 609); merge input 0 (257, 551); merge input 1 (292, 540)
     - 579: 260 BUFx2_R, 213 INVx1_R, 61 BUFx4_R
     - 7 / 51
     - none
     - 76.9 (SS func)
     - 15.3 (FF func)
   * - report link, pair 1
     - arbiter (270, 584); report hop 0 (271, 566); pair merge (271, 541); merge input 0 (258, 410); merge input 1 (293, 404)
     - 1221: 617 BUFx2_R, 310 INVx1_R, 144 BUFx4_R
     - 12 / 110
     - none
     - 89.1 (SS func)
     - 10.3 (FF func)
   * - report link, pair 2
     - arbiter (265, 605); report hop 0 (266, 572); report hop 1 (266, 545); pair merge (268, 515); merge input 0 (260, 358); merge input 1 (291, 304)
     - 1675: 661 BUFx2_R, 445 INVx1_R, 259 BUFx4_R
     - 19 / 114
     - none
     - 70.1 (SS func)
     - 14.2 (FF func)
   * - report link, pair 3
     - arbiter (253, 601); report hop 0 (255, 588); report hop 1 (255, 568); report hop 2 (256, 553); pair merge (264, 497); merge input 1 (291, 312); merge input 0 (258, 288)
     - 2182: 574 INVx1_R, 551 BUFx2_R, 350 BUFx4_R
     - 16 / 111
     - none
     - 17.8 (SS func)
     - 13.1 (FF func)
   * - update link, pair 0
     - merge input 1 (291, 447); merge input 0 (262, 386); pair merge (280, 262); update hop 1 (282, 231); update hop 2 (284, 220); update hop 3 (285, 196); book merge (287, 186)
     - 966: 439 INVx1_R, 186 BUFx2_R, 174 BUFx3_R
     - 20 / 114
     - none
     - 61.5 (SS func)
     - 17.3 (FF func)
   * - update link, pair 1
     - merge input 0 (260, 348); merge input 1 (292, 341); pair merge (266, 249); update hop 2 (266, 220); update hop 3 (266, 202); book merge (266, 191)
     - 636: 364 INVx1_R, 141 BUFx2_R, 98 BUFx3_R
     - 17 / 100
     - none
     - 113.9 (SS func)
     - 17.7 (FF func)
   * - update link, pair 2
     - merge input 1 (291, 266); merge input 0 (258, 258); pair merge (271, 230); update hop 3 (272, 212); book merge (273, 200)
     - 331: 287 INVx1_R, 43 BUFx2_R, 1 INVx1_L
     - 9 / 36
     - none
     - 225.9 (SS func)
     - 20.0 (FF func)
   * - update link, pair 3
     - book merge (274, 155); pair merge (274, 127); merge input 1 (291, 113); merge input 0 (257, 113)
     - 288: 192 INVx1_R, 85 BUFx2_R, 11 BUFx4_R
     - 7 / 51
     - none
     - 167.6 (SS func)
     - 18.2 (FF func)
   * - reset, pair 0
     - core 0 pins (254, 514); core 1 pins (297, 514); station 0 (268, 511)
     - 7: 2 INVx1_R, 1 INVx2_R, 1 BUFx12f_R
     - 27 / 87
     - none
     - 145.3 (SS func)
     - 22.0 (FF func)
   * - reset, pair 1
     - core 2 pins (254, 354); core 3 pins (297, 354); station 1 (274, 338)
     - 6: 2 INVx1_R, 1 INVx8_R, 1 BUFx5_R
     - 34 / 95
     - none
     - 193.8 (SS func)
     - 25.2 (FF func)
   * - reset, pair 2
     - station 2 (268, 233); core 4 pins (254, 195); core 5 pins (297, 195)
     - 8: 2 INVx1_R, 2 BUFx2_R, 1 INVx8_R
     - 25 / 83
     - none
     - 159.3 (SS func)
     - 22.5 (FF func)
   * - reset, pair 3
     - station 3 (261, 104); core 6 pins (254, 35); core 7 pins (297, 35)
     - 8: 3 BUFx6f_R, 2 INVx1_R, 1 INVx2_R
     - 34 / 101
     - none
     - 115.4 (SS func)
     - 26.5 (FF func)
   * - scan
     - core 0 pins (254, 614); core 1 pins (297, 614); core 2 pins (254, 455); core 3 pins (297, 455); lockup latches (275, 378); core 4 pins (254, 295); core 5 pins (297, 295); core 6 pins (254, 136); core 7 pins (297, 136)
     - 26: 20 BUFx2_R, 5 BUFx4_R, 1 BUFx6f_R
     - 8 / 100
     - none
     - 37.6 (SS func)
     - 36.6 (FF func)
   * - clock core drivers
     - x 294, y 554 to 75
     - 8: 8 BUFx24_L
     - 107 / 198
     - none
     - 3.1 (SS func)
     - 6.9 (FF func)
   * - clock north branch
     - x 276, y 658 to 394
     - 5: 5 BUFx16f_L
     - 67 / 80
     - none
     - 3.1 (SS func)
     - 6.9 (FF func)
   * - clock south branch
     - x 276, y 285 to 15
     - 5: 5 BUFx16f_L
     - 68 / 80
     - none
     - 3.1 (SS func)
     - 6.9 (FF func)
   * - clock taps
     - x 277, y 658 to 15
     - 6: 6 BUFx12f_L
     - 129 / 160
     - none
     - 3.1 (SS func)
     - 6.9 (FF func)
   * - clock trunk
     - x 276, y 674 to 337
     - 6: 6 BUFx16f_L
     - 68 / 68
     - none
     - 3.1 (SS func)
     - 6.9 (FF func)

Written by ``scripts/bus_table.py`` from the routed cluster of run T11 (``final.odb`` c7a99e92d702) and its flat timing.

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

.. list-table:: Wire of each bus by layer, run T11 (mm)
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
     - 0.91
     - 5.11
     - 3.22
     - 6.18
     - 3.47
     - 2.49
   * - order bundle, pair 1
     - 0.00
     - 1.03
     - 11.66
     - 4.82
     - 13.73
     - 6.64
     - 7.14
   * - order bundle, pair 2
     - 0.00
     - 1.14
     - 16.99
     - 4.34
     - 14.64
     - 7.58
     - 7.87
   * - order bundle, pair 3
     - 0.00
     - 1.02
     - 10.52
     - 4.48
     - 8.80
     - 6.38
     - 5.19
   * - order credits, pair 0
     - 0.00
     - 0.03
     - 0.09
     - 0.07
     - 0.16
     - 0.06
     - 0.03
   * - order credits, pair 1
     - 0.00
     - 0.00
     - 0.05
     - 0.01
     - 0.17
     - 0.02
     - 0.05
   * - order credits, pair 2
     - 0.00
     - 0.00
     - 0.04
     - 0.02
     - 0.16
     - 0.00
     - 0.00
   * - order credits, pair 3
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.06
     - 0.00
     - 0.11
   * - ``cfg_`` chain, pair 0
     - 0.00
     - 0.64
     - 4.50
     - 2.45
     - 3.74
     - 3.24
     - 2.43
   * - ``cfg_`` chain, pair 1
     - 0.00
     - 0.46
     - 7.27
     - 1.87
     - 5.21
     - 3.48
     - 4.01
   * - ``cfg_`` chain, pair 2
     - 0.00
     - 0.30
     - 6.10
     - 1.30
     - 4.97
     - 2.55
     - 3.08
   * - ``cfg_`` chain, pair 3
     - 0.00
     - 0.42
     - 3.17
     - 1.59
     - 4.46
     - 1.65
     - 2.06
   * - report link, pair 0
     - 0.00
     - 0.63
     - 2.73
     - 1.02
     - 3.11
     - 0.73
     - 0.24
   * - report link, pair 1
     - 0.00
     - 1.05
     - 7.38
     - 1.51
     - 11.83
     - 1.02
     - 4.90
   * - report link, pair 2
     - 0.00
     - 1.57
     - 14.03
     - 2.40
     - 25.41
     - 1.78
     - 16.07
   * - report link, pair 3
     - 0.00
     - 2.22
     - 24.06
     - 3.82
     - 37.70
     - 2.51
     - 27.38
   * - update link, pair 0
     - 0.00
     - 1.06
     - 15.66
     - 1.80
     - 20.04
     - 1.15
     - 11.61
   * - update link, pair 1
     - 0.00
     - 0.71
     - 8.78
     - 1.43
     - 12.16
     - 0.90
     - 5.49
   * - update link, pair 2
     - 0.00
     - 0.41
     - 3.18
     - 0.57
     - 3.41
     - 0.53
     - 0.13
   * - update link, pair 3
     - 0.00
     - 0.26
     - 1.46
     - 0.21
     - 2.13
     - 0.55
     - 0.46
   * - reset, pair 0
     - 0.00
     - 0.03
     - 0.15
     - 0.08
     - 0.03
     - 0.01
     - 0.03
   * - reset, pair 1
     - 0.00
     - 0.02
     - 0.08
     - 0.05
     - 0.09
     - 0.01
     - 0.07
   * - reset, pair 2
     - 0.00
     - 0.02
     - 0.03
     - 0.04
     - 0.04
     - 0.04
     - 0.12
   * - reset, pair 3
     - 0.00
     - 0.03
     - 0.12
     - 0.03
     - 0.10
     - 0.01
     - 0.15
   * - scan
     - 0.00
     - 0.05
     - 0.13
     - 0.16
     - 0.48
     - 0.20
     - 0.33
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
     - 0.08
     - 0.27
   * - clock taps
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.01
     - 0.07
     - 0.04
   * - clock trunk
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.44

Written by ``scripts/bus_table.py`` from the routed cluster of run T11 (``final.odb`` c7a99e92d702) and its flat timing.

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
