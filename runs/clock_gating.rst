Release 1.2 clock gating
========================

The core of release 1.1 (run C11) had no clock gate. Every register with a
load enable held its value through a feedback gate in front of its D pin, and
its placed utilization was 66.1% against the specification's 62%. Release 1.2
puts register groups behind hand-written clock gates (Specification, "Clock
gates"). The gates were first written for the best prices, the command queue,
the match unit, the order-ID hash, the halt mask and both trees, and the core
was then built in the runs below, each from synthesis to the stage named.
Every run used 4 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - gated units
     - placed WNS (ps)
     - placed utilization
     - after the tree (ps)
     - global route (ps)
     - routed (ps)
   * - C11
     - none (release 1.1)
     - -34.2
     - 66.1%
     - -63.4
     - -116.1
     - +11.6
   * - C12
     - best prices, one gate an entry
     - -23.5
     - 63.7%
     - -28.3
     - not run
     - not run
   * - C13
     - all, trees included
     - -121.1
     - 62.5%
     - -112.0
     - -165.6, stopped
     - not run
   * - C14
     - all but the trees
     - -30.0
     - 63.0%
     - -95.4
     - -215.5, stopped
     - not run
   * - C15
     - as C14, scan_en exception
     - -22.5
     - 62.9%
     - -44.5
     - -129.5
     - detailed route stopped after 43 minutes (283 violations at pass 13)
   * - C16
     - best prices, one gate an entry, scan_en exception
     - -46.5
     - 63.7%
     - -58.5
     - -93.2
     - -43.8
   * - C17
     - as C15, synthesis at high effort
     - -47.4
     - 62.4%
     - -56.1
     - -196.9, stopped
     - not run
   * - C18
     - best prices, one gate a field of an entry
     - -74.9
     - 63.8%
     - -70.8
     - -99.7
     - +15.4 (FF hold +7.7)

Slacks are the flow's own figures at SS, after the repair of each stage.
Placed utilization counts the SRAMs, cells and taps of the placed core in the
frozen outline of 37,093 um². Runs C12 to C17 were made in working build
folders outside the repository; C18 is the RTL of commit 20d5262.

Tree gates
----------

C13 missed by 121 ps at placement, on the read of the ask tree's key SRAM
through the key compare to the root copy registers, a path of about 20 cells
that synthesis built deeper than in C11. The same RTL without the trees'
gates (C14) placed at -30.0 ps. Synthesis draws its cells anew with any
change of the text, so the cause is not settled, and the trees keep their load
enables in this release.

Scan enable into the gates
--------------------------

After the tree, C14's worst path ran from the ``scan_en`` port to the test
enable of a best-price gate (-95.4 ps). The flow times its session with
``scan_en`` free, so that the shift paths get hold repair, and a gate's clock
comes ahead of its flops'. Sign-off holds ``scan_en`` constant in both modes,
and the specification has it change only with the clocks stopped, so the flow
no longer times ``scan_en`` to the gates' test enables (constraints, mode
``func``, only where ``scan_free`` is set).

Clock tree
----------

The tree builder takes every gated flop as a sink through its gate, and it
clusters sinks by place. The best prices are read one entry of 32 at a time,
bit by bit, so the placer puts the flops of one field of all 32 entries beside
that field's read logic, and one gate per entry drives flops spread across
the whole table. Its subtree then spans the table, and 64 such subtrees
overlap.

.. list-table:: Clock tree after clock_tree_synthesis (3_1_cts logs)
   :header-rows: 1

   * - run
     - gates
     - buffers
     - wire (um)
     - latency (ps)
     - skew (ps)
   * - C11
     - 0
     - 486
     - 15,692
     - 239.1 to 256.7
     - 17.5
   * - C16 (one gate an entry)
     - 96
     - 1,128
     - 49,279
     - 281.6 to 306.3
     - 24.7
   * - C15 (all but the trees)
     - 122
     - 1,601
     - 70,188
     - 260.1 to 294.8
     - 34.8
   * - C18 (one gate a field)
     - 352
     - 490
     - 25,979
     - 237.7 to 266.7
     - 29.0

The larger trees crowded the routing (C15's detailed route did not converge)
and their longer latency cost setup under OCV. C16 routed but its repair on
routed wires stopped at -43.8 ps, where C11 had reached +11.6. With one gate
for each of the five fields of an entry (C18), each gate's flops lie together,
the tree is back near C11's, and the core closes. The match unit, the queue,
the hash and the halt mask keep their load enables in this release, because
their gates were only tried beside the entry gates of C15.

Area by cell class
------------------

Written by ``scripts/cell_classes.py`` from each run's netlists. Feedback
gates are the cells within three levels of a flop's D pin that read the
flop's own output. The SRAM area is their LEF outline.

.. list-table:: Core area by cell class (um²)
   :header-rows: 1

   * - class
     - C11 synthesized
     - C18 synthesized
     - C11 placed
     - C18 placed
     - C11 routed
     - C18 routed
   * - flops
     - 3,708.8
     - 3,708.7
     - 4,710.3
     - 4,649.5
     - 4,713.7
     - 4,669.7
   * - clock gates
     - 0
     - 97.5
     - 0
     - 97.5
     - 0
     - 130.9
   * - feedback gates
     - 1,447.6
     - 869.4
     - 1,430.4
     - 841.6
     - 1,402.9
     - 815.4
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 127.6
     - 128.9
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - 152.3
     - 169.9
   * - repair buffers
     - 0
     - 0
     - 717.0
     - 645.1
     - 822.5
     - 806.4
   * - scan hop buffers
     - 0
     - 0
     - 0.9
     - 0.9
     - 12.3
     - 33.4
   * - taps
     - 0
     - 0
     - 150.9
     - 150.9
     - 150.9
     - 150.9
   * - other logic
     - 3,419.5
     - 3,226.9
     - 3,454.6
     - 3,248.8
     - 3,487.4
     - 3,300.6
   * - SRAMs
     - 14,044.8
     - 14,044.8
     - 14,044.8
     - 14,044.8
     - 14,044.8
     - 14,044.8
   * - all (cells)
     - 22,620.7 (61,397)
     - 21,947.3 (52,839)
     - 24,508.8 (74,299)
     - 23,679.1 (65,815)
     - 24,914.4 (77,773)
     - 24,250.9 (69,894)

The gates removed 578 um² of feedback gates at synthesis and 193 um² of
other logic (the enables' fan-out), and added 98 um² of gates. The placed
utilization fell from 66.1% to 63.8%, inside the floorplan check (at most
65%) but short of 62%. The flops' area is the largest class: scan flops
replace the flops at placement, at 1.25 times their area.

Hold buffers
------------

Counted by ``flow/hold_buffers.tcl`` after the hold repair at global route.

.. list-table:: Hold buffers of the core by class
   :header-rows: 1

   * - class
     - C11
     - C16
     - C18
   * - shift hop to another leaf
     - 15
     - 441
     - 69
   * - port
     - 1,427
     - 1,536
     - 1,608
   * - functional
     - 419
     - 185
     - 367
   * - all
     - 1,861
     - 2,162
     - 2,044

Port hold buffers are the largest class. The station inputs' early budget
(20 ps) is below their arrival in flat timing, so rebudgeting it is the next
step on area (not done in this release).

Cluster
-------

The cluster was built on the C18 views, with the top's nine new gates, by
the CI trial of commit 5ad81ad on a clean clone (run T17). Its routed flow
figures are setup +15.5 ps and hold +11.5 ps at FF (T16: +3.3 ps and
+3.3 ps). Its hold buffers, counted after the final stage:

.. list-table:: Hold buffers of the top by class
   :header-rows: 1

   * - class
     - T16
     - T17
   * - shift hop to another leaf
     - 81
     - 86
   * - port
     - 1,065
     - 624
   * - functional
     - 3,857
     - 4,175
   * - all
     - 5,003
     - 4,885

Whole sign-off run of C18
-------------------------

``signoff run signoff/mce_core.toml`` on C18 (the CI trial's build of commit
5ad81ad gives the same layout) passes 27 checks, among them slack (setup
+13.1 ps, hold +7.5 ps at FF, against +15.7 and +2.6 ps in C11), clocks,
equiv, gatesim, crossings, drc, lvs, ir, power and goals. It fails two:

- rtl: the check's reader stops on the best prices' tables. It leaves them
  as memories, because each entry's fields are written under their own
  gated clock ("write clock is incompatible with other clocks"), and so no
  register is compared. The tables are to be declared as registers inside
  each entry's generate block.
- record: the figures that the gates change differ from those recorded for
  C11, until a whole run is made with ``--record``.

Both stand in ``signoff/pending``.

.. list-table:: Core power on the workload, sign-off power check (mW)
   :header-rows: 1

   * - part
     - C11
     - C18
   * - all
     - 113.82
     - 105.35
   * - clock network
     - 9.24
     - 7.38
   * - sequential cells
     - 18.28
     - 11.62
   * - combinational cells
     - 3.13
     - 3.17
   * - SRAMs
     - 83.18
     - 83.18
   * - leakage
     - 1.91
     - 1.93

Power falls by 8.5 mW a core, mostly in the flops of the best prices, which
no longer toggle their clock pins in every cycle. The SRAMs take 79% of the
core's power. The clock latency is 235 ps (225 ps in C11) and the skew 25 ps
(19 ps).

Not run
-------

The cluster's whole sign-off run on T17 (so its power on the workload), flat
timing, ``make own-checks``, ``make ir-top`` on the new core power, the
hand-off views and the release bars were not run in this release's first
closure. The release's status is in the README.
