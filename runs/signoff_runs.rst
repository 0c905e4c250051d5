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

Whole run of the core after the repair with a setup margin
----------------------------------------------------------

The core's view gave its clock pin a minimum period of 851.7 ps, because the
router's timer read the routed core 0.7 ps short of the period, and flat timing
of the cluster read paths inside a core 5.8 ps short. The repair on routed
wires now aims at 15 ps of setup slack (run C6). The view's minimum period is
835.3 ps. ``signoff run signoff/mce_core.toml -j 8`` on run C6:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 223 s
   PASS  drc          3 of 3 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  rtl          7 of 7 items passed, 1293 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=110.27 period_ns=0.851 setup_slack_ns=0.015479 hold_slack_ns=0.010087 timed_endpoints=49864
   SIGNOFF PASS mce_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run of the C5 core made the same day also gave SIGNOFF PASS (setup
+3.0 ps). ``runs/signoff.csv`` still holds the C5 figures, within the record
check's 2%.

Cluster clock nets and sign-off timing
--------------------------------------

The hold misses of run T4 (-26.7 ps at FF, 576 endpoints) came from the
clock trunk, not from the data paths. The trunk's buffers and nets had the
same names (``clock_trunk_1`` and so on). The sign-off timer then read the
SPEF's nodes of such a net (``clock_trunk_3:9``) as pins of the instance,
warned ``pin clock_trunk_3:9 not found``, and timed the trunk, the branches,
the taps and the cores' clock drivers, 29 nets in all, with pin loads only.
Each trunk stage took 10.5 ps there against 20 to 24 ps in the router's
timer, so the band's tap, eleven stages down the trunk, arrived about 40 ps
early against a pair's tap, seven stages down. The tree had been padded by the
router's figures. Every new clock net now takes a ``_net`` suffix.
``signoff run signoff/mce_cluster.toml --only slack -j 8`` on run T5:

.. code-block:: text

   FAIL  slack        34 of 37 items passed, 243 s
        fail hold/func/FF: -0.003371 ns (at least 0), scan_in[2] to u_dispatch.g_table[154].word[7]$_DFF_P_/SI; 1 of 56632 endpoints miss
        fail hold/shift/FF: -0.003371 ns (at least 0), scan_in[2] to u_dispatch.g_table[154].word[7]$_DFF_P_/SI; 1 of 84517 endpoints miss
   figures: period_ns=0.851 setup_slack_ns=0.005509 hold_slack_ns=-0.003371

The cores' minimum period now passes, and its pending row is removed. One
hold miss is left, on a scan input port, listed in ``signoff/pending``. The
third failed item was that stale pending row. The other checks of the
cluster were not rerun on T5, and its whole run has not been made.
