Release 1.4: a FIND behind a split, and orders of one book in turn
==================================================================

A FIND behind a split
---------------------

A case at the cluster's ports (instruments 112 and 120, books 16 and 24 of
core 3) lost two orders of book 16 and traded a buy of instrument 112
against book 24's ask at 3027. Cancels had shrunk the ask tree to height 2,
which loses the root copy. A sell of book 24 then made a new best level
that split a full leaf after a walk of 2 nodes, whose root read made the
copy valid again, and a sell of book 16 joining the level behind its best
followed in the next cycle. A trace of the ask tree:

.. list-table::
   :header-rows: 1

   * - cycle
     - tree
   * - c0
     - INSERT of 3012 taken, root copy invalid, root read
   * - c3
     - leaf insert step, left half written early, first moved level to fix
   * - c5
     - parent written, second moved level's fix started
   * - c6
     - INSERT answers, second moved level's record read; FIND of 2782 taken
       (``levels_busy`` never held a FIND), leaf read from the root copy
   * - c7
     - the FIND's record read at its leaf, overridden by the moved level's
       record write (``moved_step[1]``)
   * - c8
     - S_FIND_RECORD takes the moved level's record (book 24 at 3027)

The specification said that such a FIND walks at least 2 nodes, which held
only while the root copy stayed invalid. The tests came first: core regress
run ``split_find`` (``model/gen_split_find.py``) failed at its first segment
on the RTL of ``1487d41`` (report 44, an execution against ``0a000bd3``), and
the tree unit bench's phase "FIND in the answer cycle of a split" failed
seeds 1 to 4 (a FIND answered the record of level 14 for its level 5). The
fix holds a FIND in the read cycle of a moved level on a tree of height 2
(commit ``99801ae``). A check of every other level macro access after an
answer (moved levels, posted writes, free word and move record prefetches,
successor reads) against the requests taken beside it, at every height with
and without the root and child copies, found no other collision; a port
monitor over eight unit bench seeds and a stress bench of about 470,000
requests saw none (Design review, R63 and R64).

Orders of one book in turn
--------------------------

Regress run ``empty_run`` (one book, 40 levels emptied by fills, then a buy
of 1 at 100 and its fill in turn) measured 11.17 cycles an order. A trace of
the steady state showed 20 cycles a pair: the buy's INSERT was taken
3 cycles after its dequeue and answered 4 later, the completion and the
stale ahead registers held the fill's dequeue 2 more, the fill's
DELETE_READ was taken 4 cycles after its dequeue and answered 5 later, and
2 more passed before the next buy. Rule 1 keeps the commands of a book in
turn, so every step of one order waited for the other's.

Three changes, each measured on the core bench alone and then together:

.. list-table::
   :header-rows: 1

   * - change
     - ``empty_run``
     - other figures
   * - release 1.3 (``99801ae``)
     - 11.165
     -
   * - ahead registers take a best write of the head's book at once
     - 10.213
     - unchanged
   * - INSERT answered as it is taken, for any INSERT
     - 9.607
     - ``behind_reject`` 7.117 to 7.134, ``tall_better`` 7.125 to 7.135,
       ``tall_mixed`` 11.392 to 11.399
   * - both, and the delete from the leaf that the INSERT left
     - 7.655
     - ``behind_reject`` 7.135, ``tall_better`` 7.135, ``tall_mixed``
       11.401
   * - the early answer only with bit 57 (the queue head of the same book)
       and only for an INSERT taken when first offered (``a425460``)
     - 7.845
     - every figure unchanged to the third decimal, workload 6.375 to
       6.357

An early answer for every INSERT let the next command of another book post
its request into a cycle taken by the completion, and let a burst of inserts
leave the tree a backlog at the end of the setup, which the first window then
waited for. Asking for it only when the queue head is of the same book, and
giving it only when the tree takes the INSERT at once, removed both. A pair
now takes 13 cycles in the steady state (5 from the buy's dequeue to the
fill's, 8 to the next buy's). The window also holds the first pairs after
the 40 fills, whose DELETE_READs pass the empty leaves those fills left and
have the first passed leaf rebalanced before the next request.

The change was checked in review from the requirements and the changed
sections (Design review, R64 to R66; three wordings fixed, no fault). New
regress run ``same_book`` (``model/gen_same_book.py``) sends commands of one
or two books back to back over trees of 0 to 240 levels and takes 459 early
answers and 137 kept-leaf deletes. The tree unit bench models both rules
with exact counts; copies of the unit with a wrong early level, a kept leaf
not dropped at a rebalance, a freed level left off the free list, or the
kept leaf used after a split each fail it.

New best levels alternating with fills (not mended)
---------------------------------------------------

Regress run ``tall_mixed`` stays at 11.39 cycles an order. A trace of 300
orders of its window on the RTL of ``99801ae``:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - INSERTs, of which split a leaf
     - 150, 114
   * - rebalances of thin leaves, of which borrowed
     - 56, 17
   * - nodes freed by the rebalances (merges climb the tree)
     - 98
   * - cycles of the window
     - 3,462
   * - bid tree busy, of which in rebalances
     - 3,059, 1,180

The tree's own work is about 10 cycles an order, so no change of the match
unit can bring the stream to 8. The buys enter each book's new best at the
left end of its key range, so nearly every one splits, and the node words
stay at about 250 of 256, with 51 thin leaves. Every INSERT therefore waits
for rebalances until the free nodes cover a split up to a new root. A mend
needs less tree work per order (a full leaf that pushes a key into a
neighbour with room in place of a split, or a cheaper rebalance walk), which
was not designed in this release. The row stays in ``signoff/pending``.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow WNS (ps)
     - hold (ps)
     - note
   * - C35
     - ``99801ae`` (the FIND hold alone)
     - -12.4
     - +18.2 SS, +6.4 FF
     - routed; a store bank read to the ask tree's request level register
       (``tq_level``); superseded by C36
   * - C36
     - ``a425460``
     - +1.8
     - +11.8 SS, +5.8 FF
     - routed, GDS, views; worst path a bid tree key read to ``rsp_key``;
       superseded by C37
   * - T24
     - on the C36 views
     - +9.2
     - +7.4 FF
     - routed, GDS, views; superseded by T25
   * - C37
     - ``6068dd9``
     - +15.9
     - +18.7 SS, +6.6 FF
     - routed, GDS, views; worst path a report register to ``rpt_data``
   * - T25
     - on the C37 views
     - +29.7
     - +11.2 SS, +6.1 FF
     - routed, GDS, views

The whole sign-off of C36 stopped being useful at its mutant check: with no
mutant on, run ``directed`` failed at its fifth update (ask 103 x 8 for 101
x 4) in the check's own model of the RTL, a netlist that its synthesis front
end writes and the machine's simulator runs. The RTL passed in both
simulators, and the same netlist passed in the project's simulator. Bisecting
the units between ``99801ae`` and ``a425460`` put it in the match unit's
ahead registers, whose new write of the best entry used a part-select with
the written side as its offset. The netlist read it as a select of twice the
field's width from the field (a SELRANGE warning of the machine's
simulator), which the two simulators fill differently. The write now loops
over both sides with constant offsets (``6068dd9``), the netlist passes in
that harness, and every core run and figure is unchanged. C36 and T24 were
laid out again from that commit as C37 and T25.

Sign-off of the final layouts is recorded in the runs table and in
runs/signoff.csv.

Sign-off of C37 and T25
-----------------------

Both whole runs were made with ``--record`` (``make signoff-core`` and
``make signoff-cluster``), the core's beside a CI run on a clean clone.

.. list-table::
   :header-rows: 1

   * - level
     - time
     - verdict
   * - ``mce_core`` (C37)
     - 65 min, set by the rtl check (3,746 s)
     - SIGNOFF OPEN, 28 checks pass, open only on goals (the listed same-side
       figure, 11.392 from ``tall_mixed``); setup +13.5 ps, hold +6.4 ps,
       109.6 mW; mutants 26 of 30 and 16 of 20
   * - ``mce_cluster`` (T25)
     - 60 min, set by drc (3,608 s)
     - SIGNOFF OPEN, 27 checks pass, open on listed rows: mutants (control 12
       of 20), ir (the two 'tool:' rows, VDD 5.00% and VSS 3.65%) and levels
       (the core's run is open); setup +44.0 ps, hold +6.0 ps, 895.1 mW

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
         fail bench_max_core_cycles_per_order_same_side: 11.392 (at most 8) [open: ...]
   SIGNOFF OPEN mce_core (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

   OPEN  ir           0 of 2 items passed, 982 s
         fail drop/VDD: 5.0006 % (at most 2), 35 mV at u_core3 (475.586, 392.901) [open: tool: ...]
         fail drop/VSS: 3.6536 % (at most 2), 25.6 mV at u_core1 (475.586, 552.069) [open: tool: ...]
   OPEN  mutants      1 of 2 items passed, 2558 s
         fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent) [open: ...]
   SIGNOFF OPEN mce_cluster (not signed off): 27 passed; open: mutants, ir, levels; not applicable: frozen, antenna, rebuilt, record

The own checks on these layouts (``make own-checks``) pass but for the
floorplan check (68.5% placed utilization, listed) and ``make same-side``
(``tall_mixed``, listed). Flat timing gives setup +13.6 ps and hold +6.0 ps
over both levels, both modes and the three corners; ``make ir-top`` gives
VDD 1.74% at the cores' landings (2.08% with the core's own 0.34%).

