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

Core of run C6, rebuilt and recorded
------------------------------------

The core was rebuilt from the committed files with 4 threads and gave the
figures of run C6 again at every stage (+15.7 ps setup and +10.2 ps hold at
FF in the flow's last report). ``signoff run signoff/mce_core.toml -j 8
--record`` on it gave SIGNOFF PASS with 28 checks in 47 minutes (setup
+15.5 ps, hold +10.1 ps, 110.27 mW), and ``runs/signoff.csv`` now holds these
figures.

Hold ECO on the routed cluster
------------------------------

The one hold miss of run T5 (``scan_in[2]`` into a dispatch-table SI pin,
-3.4 ps at FF) did not show in the flow, whose last stage reported +14.5 ps on
that path. The flow times both corners in one session, and with the slow
corner loaded the reference arrival of the port budgets at the fast corner
moved by about 14 ps. Timed with the fast corner alone, as sign-off times it,
the four scan inputs into the dispatch table had +0.6 to +4.6 ps. The ECO stage
``5_eco`` now loads the fast corner alone, extracts the routed wires, and puts a
``BUFx2_ASAP7_75t_R`` in front of each input-port endpoint under 12 ps and of
any endpoint under zero, then routes only the touched nets again.

.. code-block:: text

   round 0: 6 hold endpoints under the margin
     u_dispatch.g_table[153].word[7]$_DFF_P_/SI hold -1.4 ps, setup 369.4 ps: buffered
     u_dispatch.g_table[154].word[7]$_DFF_P_/SI hold 0.2 ps, setup 367.4 ps: buffered
   round 1: 1 hold endpoints under the margin
   round 2: 0 hold endpoints under the margin
   hold ECO: 6 endpoints buffered, 0 left for setup

Seven buffers were added, and the router left no violation. ``signoff run
signoff/mce_cluster.toml --only slack`` on the result (run T6):

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - setup slack, worst of SS, TT and FF, both modes
     - +5.5 ps
     - +5.7 ps
   * - hold slack
     - -3.4 ps (one endpoint)
     - +7.4 ps

First whole run of the cluster
------------------------------

``signoff run signoff/mce_cluster.toml -j 8 --record`` on run T6 failed in
structure, crossings, gatesim, equiv, rtl, lvs and ir. Slack, clocks,
electrical, sdc, constrained, exceptions, routing, macros, grid, placement,
bench, coverage, mutants and power passed. The run was stopped in drc once
the GDS had been found wrong.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 126 s
         fail latch: 32 latches not listed under [[allow]] what = "latch": scan_lockup_in_0, ...
         fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input": ord_data[0], ...
   FAIL  crossings    2 of 4 items passed, 513 s
         fail unlisted/func: 91 crossings with no [[crossing]] entry: mgmt_rst_n (asynchronous) to u_reset.u_mgmt_sync.stage[0] (mgmt_clk), ...
   FAIL  lvs          1 of 3 items passed, 1421 s
         fail gds/cells: 8 cells differ between the GDS and the database: g_pair2_cores.u_core5 (mce_core) is not at its place in the GDS, ...
   FAIL  gatesim      0 of 24 items passed, 1455 s
         fail synth/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: cycle 0: unexpected update for core 4: ...
   FAIL  equiv        5 of 6 items passed, 1953 s
         fail macros: 96 of 1784 macro inputs differ from the synthesised netlist: u_core3/scan_in[1], ...
   FAIL  ir           0 of 2 items passed, 2284 s
         fail drop/VDD: 28.075 % (at most 2), 197 mV at u_core3 (483.833, 401.043)
   FAIL  rtl          4 of 6 items passed, 2613 s
         error registers: 1 of 27408 registers' next states are undecided, with differences elsewhere: u_arbiter.pointer_mask[2]

The causes and fixes:

* The lockup latches and the reserved command bits (``ord_data[39:0]``) were
  not listed. They are now, each with its reason.
* The control port's crossings and both resets had no ``[[crossing]]``
  entries. The request and acknowledge are listed as synchronizers, the held
  command and the read data as qualified by them, and each reset as a reset.
* The stream mirrored each flipped core about its origin rather than its
  outline, since the DEF reader placed it as an empty cell, so the four east
  cores lay over the west column. ``flow/cluster/stream.py`` now moves each
  copy onto its outline, by the core's LEF size.
* The bench took the book merge's power-up state as an update at cycle 0, in
  the gate-level runs that start from random and all-ones states. Nothing is
  now taken from the gateway or the publisher port before the power-on reset
  ends, which the interface allows, since both are in reset with the cluster.
  ``--only bench,gatesim`` then passed 16 and 24 items.
* The cores' scan inputs are driven by the chains after layout and tied low in
  the synthesized netlist. They are now held at 0 with ``scan_en`` for the
  comparison, and ``--only equiv`` passed 6 items.
* The drop was fed over the die's edge pins alone. The mesh's bumps, where each
  rail's M8 and M9 straps cross on the 40 um pitch, are now the feed points
  (``scripts/bump_sources.py``). ``--only ir`` then gave VDD 7.98% and VSS
  4.92%, and every worst node is one of the eight cores' supply terminals,
  where the analysis draws a core's whole 110.3 mW at one node inside its
  outline. The top's own cells see VDD 0.80% and VSS 1.17% (``make ir-top``).
  This stays in ``signoff/pending`` as a fault of the command.
* The undecided register of the rtl check was reported together with the
  macro-input differences above, and is judged again in the next whole run.

Whole run of the cluster after the fixes
----------------------------------------

``signoff run signoff/mce_cluster.toml -j 8 --record`` on run T6, with the
fixes above, took 117 minutes, most of it in drc:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 533 s
   PASS  equiv        6 of 6 items passed, 847 s
   PASS  rtl          6 of 6 items passed, 930 s
   PASS  lvs          7 of 7 items passed, 1494 s
   PASS  gatesim      24 of 24 items passed, 1543 s
   OPEN  ir           0 of 2 items passed, 2135 s
   PASS  mutants      2 of 2 items passed, 3155 s
   FAIL  drc          3 of 4 items passed, 7020 s
         fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (256.40, 602.50) in mce_cluster, (280.88, 557.14) in mce_cluster, (258.20, 279.59) in mce_cluster; stock blocks have none
         note: the deck ran on 735 of the die's 3672 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mce_cluster (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +5.7 ps and hold +7.4 ps over SS, TT and FF in both modes, the
workload draws 900.6 mW, and the mutant bars are met with 26 of 30 and 16 of
20 caught. The three DRC markers lie in the spine, among the top's cells, away
from the seven ECO buffers in the band. They were not traced to a cell or a
wire in this run, and the deck ran on a fifth of the die's windows, so more may
stand in the others. ``make ir-top`` on this run's voltages: VDD 0.80%, VSS
1.17%. ``make flat-timing`` on this run's extraction and the core's: setup
+5.0 ps, hold +7.5 ps.

Release runs
------------

``signoff run signoff/mce_core.toml --release -j 4 --out
build/release/mce_core`` on run C9 took 39 minutes and gave SIGNOFF FAIL:
every check passed, record among them (21 figures within 2% of the ones
just recorded), and goals failed, since a row of ``signoff/pending`` does not
stand in a release. The two bars that the pending rows keep from passing
are the price-modify goals:

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
         fail bench_core_cycles_per_modify: 20.162 (at most 8) [open: ...]
         fail bench_core_cycles_per_modify_one_book: 24.017 (at most 8) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mce_core (not signed off): 28 passed; failed: goals

``signoff run signoff/mce_cluster.toml --release -j 8 --out
build/release/mce_cluster`` on run T13 took 52 minutes and gave SIGNOFF FAIL.
Every other check passed, record among them (19 figures), and two failed:
ir, whose two 'tool:' rows do not stand in a release, and levels, which read
the core's ``--release`` run beside it and found it failed on the modify
goals:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 947 s
         fail drop/VDD: 5.0894 % (at most 2), 35.6 mV at u_core3 (475.586, 392.901) [open: tool: ...]
         fail drop/VSS: 3.7184 % (at most 2), 26 mV at u_core1 (475.586, 552.069) [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
         fail mce_core: build/release/mce_core/report.json says FAIL
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mce_cluster (not signed off): 28 passed; failed: ir, levels

So the bars that pending rows keep from passing are the core's two modify
goals (and through them the cluster's levels check) and the cluster's two
drop rows, which stand as faults of the command.

Fresh-clone run of make signoff
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit
``12cb4a9`` with an empty build folder, on 15 processors and 47 GB:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - outcome
   * - ``make all`` (both levels to GDS and views)
     - 11 min 51 s
     - C9 and T13 with the flow figures of the first builds (core setup
       +6.8 ps, hold +20.4 ps SS and +6.3 ps FF, 24,287.4 um2; cluster
       4,633 hold buffers)
   * - ``make signoff-core``
     - 24 min
     - SIGNOFF OPEN, 27 passed, open on the two modify goals
   * - ``make signoff-cluster``
     - stopped
     - the kernel's memory limit stopped it in its first 17 minutes,
       while the core's ``--release`` run shared the machine
   * - ``make own-checks``
     - 15 min
     - its log was lost (see below); run again after the cluster
   * - ``make signoff-cluster``, again
     - 50 min
     - SIGNOFF OPEN, 27 passed, open on ir ('tool:' rows) and levels
   * - ``make own-checks``, again
     - 15 min 25 s
     - every target passes: latency (5 and 7 cycles), four-state reset,
       scan shift through every chain, Vt mix, floorplan targets (3,020),
       tree unit bench, flat timing (setup +6.6 ps, hold +6.2 ps, copy
       spread 0.0 ps), ``make ir-top`` (landings VDD 2.11% and VSS 1.28%
       with the core's own), its bad cases, equivalence of both levels and
       its bad case

About 1 hour 45 minutes in all without the stopped stage. Every figure of the
README came out as in the first builds of the same flow. A second cluster run
between the two above failed its levels check, because the core's
``--release`` run had been written under ``build/signoff`` beside the core's
own run and was read in its place; ``make signoff-release`` now writes them
under ``build/release``. The core's figures in ``runs/signoff.csv`` were recorded
again by ``signoff run signoff/mce_core.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same build, with the same values as its whole run.

The first log of ``make own-checks`` was emptied by the drop check's bad
cases, which wrote to ``/dev/stderr`` through ``tee`` and so reopened the
log file from its start. They now append to it.

``runs/handoff_manifest.csv`` is a copy of ``build/handoff/MANIFEST.csv``, as
``scripts/manifest.py`` wrote it in ``make handoff-gather CORE_RUN=C9
CLUSTER_RUN=T13`` on the same build.

Fresh-clone run of release 1.1
------------------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit
``b8737b5`` with an empty build folder, on 15 processors and 47 GB. The
layouts came out byte for byte as those of the working build of the same
flow (the core's and the cluster's ``final.def`` compared equal), so C11 and
T16 name both. The clone had no lock folder beside it, so the lock check was
not applicable.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - outcome
   * - ``make all`` (both levels to GDS and views)
     - 39 min
     - C11 (flow setup +11.3 ps, hold +2.8 ps FF) and T16 (flow setup +3.3
       ps, hold +3.3 ps FF); the machine was shared with a core sign-off run
       of the working build
   * - ``make signoff-core``
     - 76 min
     - SIGNOFF PASS, 27 checks pass (lock and record not applicable):
       setup +15.7 ps, hold +2.6 ps, 113.8 mW, mutants 30 of 30 and 17 of
       20, lines 99.5% and branches 98.95%, drop VDD 0.32% and VSS 0.33%
   * - ``make signoff-cluster``
     - 113 min, of which drc 112 min
     - SIGNOFF OPEN, 27 checks pass, open on ir alone (its two 'tool:'
       rows: VDD 5.19% and VSS 3.79% at the one-node draw of a core):
       setup +13.4 ps, hold +2.9 ps, 928.6 mW, port-register window 17.0 ps,
       mutants 26 of 30 and 15 of 20, lines 98.8% and branches 97.9%
   * - ``make own-checks``
     - about 20 min
     - latency (5 and 7 cycles), four-state reset, scan shift through every
       chain, Vt mix, tree unit bench, ``make ir-top`` and its bad cases,
       equivalence of both levels and its bad case pass; the floorplan
       check fails on utilization (66.1%, listed in ``signoff/pending``);
       flat timing failed on a missing session file, because a second flat
       timing run had been started by hand in the same build folder and
       stopped; it was run again alone (below)

The whole command took 4 hours 5 minutes (14,682 s) and exited with 2, for
the floorplan and flat timing checks. ``runs/signoff.csv`` was written by the two
``--record`` runs. ``runs/handoff_manifest.csv`` was written by ``make
handoff-gather CORE_RUN=C11 CLUSTER_RUN=T16`` on the same build folder, with
the build folder's path shortened to ``build`` and the commit column set to
the clone's.

Release runs of release 1.1
---------------------------

``make signoff-release`` was run on the same fresh-clone build after its
checkout was moved to commit ``92a36fd``, whose changes since ``b8737b5``
are documents and run records. The clone's lock folder was present for this
run, so the lock check compared the project with the lock. The two levels ran
one after the other, with nothing else on the machine.

.. list-table::
   :header-rows: 1

   * - level
     - time
     - verdict
   * - ``mce_core`` (C11)
     - 70 min
     - SIGNOFF PASS, 29 checks pass (levels, faults, frozen, antenna and
       rebuilt not applicable); record 21 of 21 within 2%; goals 5 of 5
   * - ``mce_cluster`` (T16)
     - 109 min, set by drc (6,549 s)
     - SIGNOFF FAIL on ir alone, 29 checks pass, levels among them (it read
       the core's release run as PASS); record 19 of 19 within 2%; goals 3
       of 3

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2103 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  ir           0 of 2 items passed, 2126 s
         fail drop/VDD: 5.1911 % (at most 2), 36.3 mV at u_core3 (475.586, 392.901) [open: tool: ...]
         fail drop/VSS: 3.7927 % (at most 2), 26.5 mV at u_core1 (475.586, 552.069) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mce_cluster (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The only bars that a pending row keeps from passing are the cluster's two
drop rows, which stand as faults of the command ('tool:' rows). They were
tried again in this run, on the same version of the command (1.6d), with the
same one-node draw and the same figures as T16.

At a release the mutant bars count the design's own bench alone, not the
extra benches of ``signoff/mce_core.toml`` and ``signoff/mce_cluster.toml``.
The command allows twelve bench runs, all taken by released cases, so the
runs added for survivors (``move``, ``move_full`` and ``move_edges`` in the
core, ``posted`` and ``modify_chains`` in the cluster) stand there. The core
then catches 30 of 30 and 16 of 20 (survivor 107, the successor compare's
bit 1, is caught by ``move_edges`` in the whole run), and the cluster 26 of
30 and 14 of 20 (survivor 100, bit 0 of a posted entry's price, is caught by
``posted``). Both pass the bars, the cluster's control mutants at exactly
70%. Coverage at the release reads lines 99.52% and branches 98.95% in the
core, lines 98.36% and branches 97.39% in the cluster.
