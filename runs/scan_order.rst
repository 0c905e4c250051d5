Scan order after the clock tree
===============================

T6 carried 34,776 hold buffers among the cluster's own cells, and 30,090 of
them stood on shift hops between flops on different clock leaves. The chains
were stitched at placement by location, with consecutive flops dealt to
different chains, so no hop stayed within a leaf. C7 and T9 stitch the chains
again once the tree is built (``flow/README.rst``, section Scan), and lower
the hold repair margin to 1 ps in the core and 3 ps in the cluster.

A first trial on the cluster ordered the leaves by their arrival at the fast
corner, as the core does. Before repair, 116 of its 1,795 hops between leaves
read under 3 ps of hold, down to -39.5 ps, on neighbours only 1 to 9 um apart
with under 3 ps of skew: their clock paths part at the trunk, and the 5%
derates below that point outweigh the skew. In the order of the tree, 11 of
1,793 such hops were under 3 ps, down to -4.6 ps. The hops within a leaf
read 7 ps or more.

The second trial ran each chain's ends into the south, and the port paths
missed setup in the final report (``scan_in[14]`` -20.3 ps, ``scan_out[13]``
-6.1 ps). T9 puts the leaf nearest each port at that end of its chain.

Hold buffers
------------

Counted in the final database by ``flow/hold_buffers.tcl``: a buffer is on a
shift hop when every load behind it is a scan input, and on a port path when
a port drives it or lies behind it.

.. list-table::
   :header-rows: 1

   * - level, run
     - shift hops, within a leaf
     - shift hops, between leaves
     - ports
     - functional
     - all
   * - core, C6
     - 23
     - 286
     - 1,181
     - 434
     - 1,924
   * - core, C7
     - 0
     - 8
     - 1,261
     - 333
     - 1,602
   * - cluster, T6
     - 0
     - 30,090
     - 639
     - 4,047
     - 34,776
   * - cluster, T9
     - 0
     - 61
     - 610
     - 3,118
     - 3,789
   * - core, C9 (final)
     - 0
     - 14
     - 1,387
     - 176
     - 1,577
   * - cluster, T13 (final)
     - 0
     - 70
     - 646
     - 3,917
     - 4,633

Timing and power
----------------

Worst slack on the final extracted database, one corner loaded a session,
with each mode's constraints (ps). Shift mode reads the same hold paths as
the functional mode with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - run
     - func setup SS
     - func hold SS
     - func setup FF
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - C6
     - +15.7
     - +25.4
     - +211.1
     - +10.2
     - +9,164.7
     - +10.2
   * - C7
     - +15.3
     - +20.1
     - +219.5
     - +6.2
     - +9,164.3
     - +6.2
   * - T6
     - +3.7
     - +14.3
     - +206.9
     - +5.0
     - +18.8
     - +5.0
   * - T9
     - +5.9
     - +19.3
     - +227.8
     - +3.3
     - +73.5
     - +3.3

The first complete T9 missed hold at the fast corner on two paths from
``u_core5`` into ``g_pair[2].u_merge.g_core[1].rpt_capture`` (-0.5 and -0.2
ps). Their hold fell by up to 10 ps between global and detailed routing, and
the hold ECO, which then buffered only endpoints under zero by the placement
estimate, left them short on the extracted wires. The ECO now buffers every
endpoint under the flow's hold margin (16 endpoints). Its route also left
1,049 spacing markers on M1, all cleared by a second route in the same stage.

The flow's power figure is the router's estimate at the default activity,
with ``scan_en`` held low (mW, fast and slow corner).

.. list-table::
   :header-rows: 1

   * - run
     - fast
     - slow
   * - C6
     - 85.5
     - 71.0
   * - C7
     - 85.7
     - 71.2
   * - T6, without the cores
     - 28.4
     - 17.8
   * - T9, without the cores
     - 25.8
     - 16.1
   * - C9
     - 88.6
     - 73.1
   * - T13, without the cores
     - 27.5
     - 17.2

Scan shift
----------

``make scan-core`` and ``make scan-cluster``, with ``SCAN_CORE_NETLIST`` and
``SCAN_CLUSTER_NETLIST`` set to the final netlists of C7 and T9, passed: 12
core chains of 971 to 973 flops, and 17 cluster chains of 86 to 7,561 flops.
