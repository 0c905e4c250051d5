Same-side streams on the tallest bid tree
=========================================

The buys behind the best bid had been measured on the tallest bid tree that
a side's 256 levels build (height 7, about two keys a node), but the other
three same-side streams had not. The regress runs ``tall_fill``,
``tall_rest`` and ``tall_better`` (``model/gen_same_side.py``) start from
that tree and were added first. On the RTL of ``e1ba92b`` every report and
update was right, and the same-side goal of 8 cycles an order failed:

.. list-table::
   :header-rows: 1

   * - run
     - stream
     - cycles per order
     - bid tree requests of one order
   * - ``tall_fill``
     - sells emptying the best bid, 100 and then 99 of every book
     - 20.19
     - DELETE_READ, with a leaf rebalance of 16 to 52 cycles after nearly
       every one
   * - ``tall_rest``
     - buys joining the level at 99
     - 9.02
     - FIND (7) and WRITE_LEVEL (2), back to back
   * - ``tall_better``
     - buys improving the best bid, each a new level
     - 8.32
     - INSERT (7), and a leaf split (+4 with the moved levels' leaf fields)
       on a third of them

The figures come from the core testbench in the two-state simulator, and the
causes from a copy of the bench that printed every bid tree request and
answer, which is not kept.

Causes and fixes
----------------

Deletes. Every DELETE_READ that left its leaf with one key walked from the
root node to the leaf's parent (6 reads at height 7) and borrowed or merged
before the tree took the next request, and merges climbed a tree whose
internal nodes hold about two children. A tree model of the stream
(``model/modify_budget.py``'s tree with the unit's split and merge rules)
gave 20.0 cycles a delete, 10.8 with leaves of one key left alone (the second
pass then empties them and merges), and about 5 with empty leaves left too.
The unit now leaves a leaf with one key or none after any DELETE, passes over
empty leaves in its successor search, and rebalances such thin leaves after
15 idle cycles or before an INSERT or MOVE that could run short of node
words (Price-level tree, "Thin leaves"). A first version rebalanced after 3
idle cycles. Rebalances then started in the gaps of streams and held the next
request, and the mixed modify run went from 7.833 to 7.837. After 15 idle
cycles every figure improved. A first layout placed the thin flag update at
-207 ps, because the flag was taken from the node macro's write data, which
some steps take from its read data; the flag is now applied a cycle later.

Joins. The level write of each join went through the tree's request channel
behind the next order's search. Level writes now go to a port of their own,
taken while the tree is idle or while a search walks, so they take no turn
of the tree. The INSERT that each join had queued behind its search (refused
when the search hits) still took one turn, for 8.02 cycles an order. The tree
now shows a hit a cycle before its answer, and the core withdraws the INSERT
then, so that the next order's search is taken in the answer cycle.

New levels. A leaf split after an INSERT's own walk now writes its left half
in the leaf insert step, as a split right after a FIND already did, and an
INSERT that walks from height 5 is taken while the split before it rewrites
its moved levels' leaf fields, reading its level free word in its walk.

Two faults of the level write port were found on the way and mended before
the layout. A write taken in a search's walk while a split's moved levels
were being fixed lost its read to the fix, and wrote a stale leaf field
(core run ``random +seed=2`` failed at report 1351: a sell rested instead of
trading). An INSERT was allocated a node in a cycle in which the port's write
held it off. The unit testbench now runs searches with posted writes right
after splits, and a copy of the unit with the first fault fails it.

Figures
-------

Core testbench, two-state simulator, on the RTL of ``e1ba92b`` and on the RTL
of this change (every run passes on both):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``tall_fill``, ``tall_rest``, ``tall_better``
     - 20.19, 9.02, 8.32
     - 5.24, 7.43, 7.19
   * - ``same_side``: fills, rests, improving buys (height 4)
     - 6.59, 6.01, 6.22
     - 5.02, 6.01, 5.19
   * - ``same_behind``, ``behind_books``, ``behind_full``, ``behind_deep``,
       ``behind_reject``
     - 5.96, 6.48, 6.42, 7.77, 7.12
     - 5.47, 5.44, 5.28, 7.11, 7.12
   * - ``workload``
     - 7.00
     - 6.37
   * - ``modify`` (mixed, one book)
     - 7.83, 6.99
     - 7.51, 6.92
   * - ``modify_deep`` runs at heights 6 and 7
     - 7.00 and 8.00 in one book, 6.88 and 7.88 alternating
     - the same

The core testbench's runs all pass, and so do 36 further random runs (seeds
4 to 39 of ``model/gen_cases.py``'s random traffic, written outside the
repository). The unit testbench passes seeds 1 to 4.

Layout
------

Each RTL step was laid out from synthesis with the core's flow (runs table,
C30 to C34). The split change alone (C30, in a clean-clone CI run) routed at
-9.9 ps, on match unit paths from a store bank's read data into the tree
request register's level field. The first layout with thin leaves (C31)
stopped after the clock tree at -207.2 ps: the thin flag and its count were
updated in the cycle of the node write, from write data that a MOVE's old
leaf takes from the node macro's read data, through a 256-way select of the
old flag. With the update a cycle later (C32) the core routed at -8.2 ps
after the route repair. The rebalance of a passed empty leaf first checked
the leaf's flag through another 256-way select in front of ``req_ready``
and the level macro's enables, -35.5 ps at placement (C33). With the
passed leaf taken from its record and a registered any-flag beside the
lowest pick, C34 routed at +17.4 ps (hold +17.9 ps at SS and +6.7 ps at
FF), and the cluster on its views (T23) at +18.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - worst path
   * - C31
     - clock tree repair
     - -207.2
     - ``u_ask_tree.u_keys`` read data to ``thin_count``
   * - C32
     - route repair
     - -8.2
     - not read (the build was replaced by C33); after the clock tree it was
       the match unit's entry wait flag to the update queue marks, -75.1
   * - C33
     - placement
     - -35.5
     - ``u_ask_tree.hot_leaf`` to the level macro's enables
   * - C34
     - finish
     - +17.4
     - met

Sign-off of C34 and T23
-----------------------

Whole runs (``make signoff-core`` and ``make signoff-cluster`` with
``--record``), one after the other, on the build of commit ``a9255df``
(later commits change documents, the scan chain limit of the checks and
``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - core (C34), 61 minutes
     - SIGNOFF OPEN: 28 checks pass, goals open on the listed same-side
       figure (11.392, ``tall_mixed``)
     - setup +19.0 ps, hold +6.6 ps, 109.17 mW, 63,662 cells after
       synthesis, mutants 27 of 30 and 16 of 20, lines 98.7%, branches
       98.2%, drop VDD 0.46% and VSS 0.33%
   * - cluster (T23), 88 minutes
     - SIGNOFF FAIL: 27 checks pass; mutants failed, ir (two 'tool:' rows)
       and levels (the core's open run) open
     - setup +26.1 ps, hold +6.1 ps, 891.14 mW, port window 19.1 ps,
       mutants 26 of 30 and 12 of 20, lines 97.6%, branches 96.8%

The cluster's mutants check failed on ``pending/all``: its bar passed (26 of
30) and the pending row written for the older run was no longer needed. The
row was removed, and CI's function checks on commit ``f8c4000`` give the
check open on the control bar's listed row alone. A make target run
during the cluster's run rebuilt the core's clock tree stage in the build
folder; the core was laid out again after the run, and its final DEF, GDS and
netlist came out identical to those signed off. Flat timing (setup +19.0 ps
inside a core, +26.1 ps top to top, hold +6.1 ps), ``make ir-top`` (landings
VDD 1.73%, 2.19% with the core's own), the scan shift of both levels,
latency, the four-state reset check, equivalence of both levels and the bad
cases of the own checks pass on these layouts.
