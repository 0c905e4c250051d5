Sign-off runs
=============

Whole run of the routed core
----------------------------

``signoff run signoff/mce_core.toml -j 4`` on the routed core of run C5 (RTL at
the freeze), before the reserved command inputs were listed under
``[[allow]]``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  design       14 of 14 items passed, 44 s
   FAIL  structure    5 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  crossings    2 of 2 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  bench        15 of 15 items passed, 529 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  macros       11 of 11 items passed, 771 s
   PASS  electrical   13 of 13 items passed, 983 s
   PASS  parasitics   3 of 3 items passed, 988 s
   PASS  slack        36 of 36 items passed, 993 s
   PASS  corners      11 of 11 items passed, 994 s
   PASS  coverage     3 of 3 items passed, 1054 s
   PASS  routing      6 of 6 items passed, 1280 s
   PASS  power        3 of 3 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 2093 s
   PASS  gatesim      24 of 24 items passed, 2296 s
   PASS  exceptions   3 of 3 items passed, 2403 s
   PASS  constrained  19 of 19 items passed, 2403 s
   PASS  clocks       10 of 10 items passed, 2404 s
   PASS  sdc          20 of 20 items passed, 2404 s
   PASS  drc          3 of 3 items passed, 2719 s
   PASS  rtl          7 of 7 items passed, 2839 s
   PASS  mutants      2 of 2 items passed, 3056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mce_core (not signed off): 27 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

The structure check failed only on the 40 reserved inputs ``ord_data[39:0]``,
which the core ignores and the cluster ties to zero; they are now listed with
their reason. The record check failed because ``runs/signoff.csv`` has no row
yet. Slack: setup +3.0 ps and hold +10.1 ps, the worst over SS, TT and FF in
both modes. Power on the workload: 110.2 mW.

A second whole run with ``--record``, after the reserved inputs were listed,
passed 28 checks: structure passed, and the record check failed only because
the pending row for the record no longer matched a failure (``nothing fails
under the pending row mce_core:record: remove the row``). The row is removed,
and ``runs/signoff.csv`` holds the figures of that run (setup +3.0 ps, hold
+10.1 ps, 6.583 cycles an order, 110.2 mW).

Layout and timing checks of the routed cluster
----------------------------------------------

``signoff run signoff/mce_cluster.toml --only placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions -j 4``
on the routed cluster of run T4, before the pending rows for its hold misses:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  macros       7 of 7 items passed, 500 s
   PASS  electrical   13 of 13 items passed, 726 s
   FAIL  slack        29 of 36 items passed, 729 s
   PASS  routing      6 of 6 items passed, 918 s
   PASS  exceptions   3 of 3 items passed, 1933 s
   PASS  constrained  19 of 19 items passed, 1935 s
   FAIL  clocks       15 of 16 items passed, 1935 s
   PASS  sdc          21 of 21 items passed, 1935 s
   SIGNOFF FAIL mce_cluster (not signed off): 8 passed; failed: slack, clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl

The slack items that fail are the hold of scan hops from pair 0's report
buffers into pair 3's link registers (-26.7 ps at FF, 576 endpoints; -18.8 ps
at SS) in both modes, and the minimum period at the eight cores' clock pins
(-0.7 ps at SS). Both are listed in ``signoff/pending``. The whole run of the
cluster (function, logic, power, drop, DRC and LVS) was not made.
