Repair layout
=============

Four faults of the RTL were mended together (a buffered level write lost
when an unlink met its drain, updates after the fifth edge of a main reset,
and two throughput streams above 8 cycles), and both levels were laid out
again from synthesis. The throughput mends change the price-level tree's
INSERT after a FIND and the match unit's search ahead (runs/core_throughput.rst),
and they cost the core its setup margin. The runs below trace that loss and
the attempts to win it back. Every run used 4 threads, and C19 to C23 were built
from synthesis (C23 from the tree on).

Core runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - placed WNS (ps), TNS (ns)
     - global route WNS (ps), TNS (ns)
     - routed WNS (ps), TNS (ns)
     - routed hold SS, FF (ps)
   * - C18, built again
     - before the mends (commit ``4bcaa0e``)
     - -74.9, -13.6
     - -99.7, -42.3
     - +15.2, 0
     - +21.4, +7.7
   * - C19
     - the three throughput changes
     - -80.8, -17.5
     - -146.2, -78.3
     - -39.2, -9.52
     - +19.8, +6.3
   * - C20
     - and the tree's INSERT and MOVE logic restructured
     - -28.9, -1.22
     - -111.3, -55.3
     - -19.0, -0.26
     - +13.2, +2.4
   * - C21
     - and the unlink's wait for an empty write buffer
     - -72.4, -5.34
     - -131.3, -24.6
     - -19.7, -0.33
     - +14.2, +2.7
   * - C22
     - as C21, the search-result loads taken out of the state machine (not kept)
     - -45.9, -0.76
     - -120.3, -82.4
     - -36.5, -6.40
     - +18.0, +6.9
   * - C23
     - as C21, store banks 0 and 1 clocked one level up the tree (this layout)
     - -72.4, -5.34
     - -120.3, -24.1
     - -0.1, -0.0001
     - +15.0, +8.0

C19 lost 54 ps against C18. Its worst paths ran inside both trees, from the
state register through about 30 levels of logic to the response registers
(``rsp_level``, ``rsp_key``), the state itself and the level SRAM's pins:

.. code-block:: text

   Startpoint: u_ask_tree.state[2]$_DFFE_PP_
   Endpoint: u_ask_tree.rsp_level[6]$_DFFE_PP_
                             1096.1   data arrival time
                             1056.9   data required time
                              -39.2   slack (VIOLATED)

The new INSERT writes the kept leaf in the cycle it is taken, and a MOVE
within the kept leaf edited the leaf with the request's level as it was
taken, so the request's level and the state decode both fed the leaf word,
the key compare and the root copy. C20 compares the kept keys with the walk
key and the request key ahead of the match position's select, checks the root
copy's write against every address a state can write ahead of the state
select, and edits a MOVE within the kept leaf in its check cycle from the held
level. The trees then placed at -7.9 and -3.1 ps, and the core's worst paths
moved out of them. C21 adds the unlink's wait.

In C21 every failing path runs from a store SRAM's read to the match unit's
search-result register, and the SRAM's clock arrives about 40 ps after the
capturing flop's:

.. code-block:: text

   Startpoint: u_store.u_store_bank0.u_macro
   Endpoint: u_match.find_record[39]$_DFFE_PP_
                      253.3  253.3   clock network delay (propagated)
     1   28.2   19.2  239.8  493.1 v u_store.u_store_bank0.u_macro/rd_out[0] (fakeram_256x128)
                      214.4 1065.4   clock network delay (propagated)
                              -19.7   slack (VIOLATED)

The insert-behind-search path added three sources and their select terms to
that register, and the select depends on the ID compare of the store read.
C22 loads the three search-result registers in a block of their own, whose
enables and values come from registered state, with the compare as the last
term of the load enable. The search-result paths left the worst list, but a
path of the same kind from the store read into the tree request register (a
MOVE issued in the compare state) then failed first, and detailed routing
needed 16 passes from 13,747 violations, against one pass in C21. C22 was not
kept.

C23 works on the clock instead. On the routed C21 the worst read of store
bank 0 was -19.7 ps against +2.1 ps for the paths into its inputs, and bank
1's -2.6 ps against +21.8 ps, with hold into either bank above 20 ps at the
fast corner. After the tree is built, the clock pins of these two banks leave
their own leaf buffer for the net that drives it, about 17 ps earlier (242.9
and 244.8 ps against 261.1 and 263.5 ps). Banks 2 and 3 keep their leaves,
because their reads pass and bank 3's next level up arrives later than its
own leaf. The routed worst path is then an output port of the report
(``rpt_data[27]``, -0.1 ps in the flow), and C23 is the layout of this commit.

Cluster runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - core views, RTL
     - routed setup (ps)
     - routed hold SS, FF (ps)
     - hold buffers
   * - T18
     - C21, before the publisher valid's early clear
     - +4.0
     - not read, +4.9
     - not read
   * - T19
     - C21
     - +7.7
     - +20.5, +8.5
     - 4,104
   * - T20
     - C23, this commit
     - +24.1
     - +21.4, +7.0
     - 5,483

T18's worst path runs from core 1's ``cfg_rvalid``, as the core's view
times it, into station 0's register. T19's runs inside pair 3's merge, from a
report buffer's full flag to the link's data register, and T20's from station
0's ``cfg_`` response register to the control port's response register.
T20 took 5,483 hold buffers against 4,104 in T19: 4,535 on functional paths
against 3,274, 867 at ports against 739, and 81 on shift paths against 91.

Sign-off runs
-------------

Both levels were run whole on the build of commit ``683278f``, with 8
processes each, the cluster starting while the core's first run was in its
rtl check. The core's first run, with ``--record``, passed 28 checks and
failed record alone, on the row that had listed the old figures; with the row
removed, a second run gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 2033 s
   PASS  rtl          7 of 7 items passed, 3857 s
   figures: ... power_mw=105.53 period_ns=0.851 setup_slack_ns=0.006749 hold_slack_ns=0.007996 ...
   SIGNOFF PASS mce_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second core run emptied the core's folder while the cluster's run was
reading it, so the cluster's power check drew nothing for the cores (17.9 mW
in all), its drop check passed on that draw, and its levels check found no
core run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 760 s
   FAIL  mutants      0 of 2 items passed, 3723 s
         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: ...]
   PASS  drc          3 of 3 items passed, 5384 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL mce_cluster (not signed off): 27 passed; failed: mutants, levels

Power and drop were then run alone with the core's report in place (862.16
mW, each core at the 105.5 mW of its own run; the drop OPEN on its two
'tool:' rows, VDD 4.81% and VSS 3.52% at the one-node draw), power again with
``--record``, and levels alone, which passed. ``make ir-top`` on that drop
run reads the top's cells at VDD 1.06% and VSS 0.83%, and the cores'
landings at VDD 1.67% and VSS 0.91% (2.00% and 1.24% with the core's own).
The mutant check was not run again; its control bar is listed in
``signoff/pending`` after the run. Flat timing (setup +2.4 ps, hold +7.0
ps), the latency, four-state reset and scan-shift simulations, the Vt mix,
both floorplan checks, the tree unit bench, the equivalence of both levels
and every bad case passed on the same build, target by target.
