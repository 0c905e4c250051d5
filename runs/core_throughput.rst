Core throughput
===============

Each step below was measured with the core testbench (``signoff run
signoff/mce_core.toml --only bench`` and ``make same-side``), synthesized and
placed at the slow corner with ``make place THREADS=4``. The cells are those
of synthesis, and the WNS is the placement report's figure after timing
repair. The starting RTL is that of the freeze (commit ``a52a017``).

.. list-table::
   :header-rows: 1

   * - step
     - same_fill
     - same_rest
     - same_better
     - workload
     - modify, mixed and one book
     - cells
     - flops
     - WNS (ps)
     - mutants, all and control (%)
   * - starting RTL
     - 8.57
     - 8.01
     - 10.67
     - 6.58
     - 29.2, 32.8
     - 54,084
     - 11,674
     - -19.0
     - 93.3, 70.0
   * - previous-leaf links removed
     - 8.57
     - 8.01
     - 10.39
     - 6.58
     - 29.2, 32.8
     - 52,702
     - 11,522
     - -43.2
     - not run
   * - root copy in flops
     - 8.57
     - 7.01
     - 9.41
     - 6.25
     - 27.6, 30.8
     - not built
     -
     -
     - not run
   * - second posted request per side
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 27.6, 30.8
     - 58,167
     - 12,508
     - -29.6
     - stopped before the end
   * - modify: old level's delete posted, new level queued behind it
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 20.9, 24.3
     - 57,691
     - 12,508
     - -72.5
     - not run
   * - the same, trade arithmetic beside the compare
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 20.9, 24.3
     - 57,828
     - 12,509
     - -15.5
     - 90.0, 65.0
   * - modify decided from the search answer as it arrives
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 19.2, 23.0
     - 57,769
     - 12,509
     - -35.4
     - not run
   * - the step before without that decision
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 20.2, 24.0
     - 57,393
     - 12,509
     - -36.5
     - 90.0, 65.0
   * - posted entries used in turn
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 20.2, 24.0
     - 57,993
     - 12,511
     - -58.3
     - 96.7, 75.0
   * - head order compares registered, own-side selects off ``cmd_side``
     - 6.59
     - 7.01
     - 7.41
     - 6.12
     - 20.2, 24.0
     - 58,931
     - 12,538
     - -18.4
     - 93.3, 75.0

The starting RTL's mutant figures are those of the project's last run. A
mutant run takes about eleven minutes, so it was made only for the steps
that were candidates to keep.

Previous-leaf links
-------------------

The tree wrote a previous-leaf link into every leaf and never read it. The
links are no longer written. A leaf split no longer reads the link word of
the following leaf and no longer writes it back, which saves a cycle on
every split that has a leaf after it, and a merge no longer reads and
rewrites the leaf after the merged pair. The improving buys went from 10.67
to 10.39 cycles an order. The placed WNS of -43.2 ps, against -19.0 ps for
the starting RTL, is on a path of the match unit (``found_near`` to
``near_quantity``) that this step does not touch, and shows how much two
placements of nearly the same netlist differ.

Root copy
---------

An internal root is held in flops, and a FIND or an INSERT compares its key
with it in the cycle the request is taken, so its walk reads one node fewer
from the SRAM. Every write of the root node loads the copy, and a root
collapse clears it until a walk reads the new root. The rests at the
second-best bid, bound by a FIND and a level write back to back on one tree,
went from 8.01 to 7.01 cycles an order. The tree's unit testbench checks
the previous-leaf links and three of the old counts exactly (an INSERT
without a split in *h* + 2 cycles, an INSERT after a FIND of another key in
*h* + 2 or at least *h* + 6, and a reset 6 cycles into an INSERT that must
find it still running). With those four checks changed to the new design it
passes seeds 1 to 12.

Second posted request
---------------------

Each side holds a second posted INSERT or DELETE, which enters the tree in
the cycle the first one answers and, in this step, moves up into the first
entry when that completes. A rest at a new level that finds both entries
taken waits in its rest step and posts as soon as one frees. The fills that empty the
best bid went from 8.57 to 6.59 cycles an order and the improving buys from
9.41 to 7.41, both now bound by the tree. The root copies and the second
entries add 986 flops to the 11,522 of the first step.

Modify stream
-------------

A modify that moves its order out of a level behind the best, where it was
alone, posts a plain DELETE of the old level and queues the INSERT of its new
level behind it. The READ_LEVEL of an unlink is sent in the decision cycle
and may queue behind posted requests of other books, its answer is taken in
the cycle it arrives, and an order at the best level takes its level record
from the best entry without a read. A moved modify that crosses nothing goes
from the unlink straight to its rest. The mixed modify stream went from 27.6
to 20.2 cycles a command and the one-book stream from 30.8 to 24.0.

The first placement of this step missed by 72.5 ps, on the trade of a fill:
the compare of the head order's quantity chose the operand of the 16-bit
subtract into ``remaining`` and ``filled``. The subtract and the add now run
on both operands beside the compare, and the test for a fill that exactly
empties the head order is registered when the head order is read. The
placement then gave -15.5 ps.

Deciding a modify from the search answer in the cycle it arrives gained one
more cycle (19.2 and 23.0), but put the tree's response flop in front of the
match unit's state and request registers, at -35.4 ps. It was left out to
keep the margin.

Posted entries used in turn
---------------------------

The mutant run of the step with a second entry that moves up into the first
failed both bars (90.0% against 93.3% and 65.0% against 70.0%). Seven of the
nine survivors sat in the second entry's registers, which the bench runs
reach only when two requests of a side are posted back to back. The two
entries are now used in turn, with a head bit per side that marks the older
one, so every posted request exercises the same registers and the move-up
copy is gone. The mutant run then gave 96.7% and 75.0%, but the placement
fell to -58.3 ps, spread over four groups of match-unit paths: the own-side
record select into a level write record, the unlinked order's best quantity
into the best write, the head order compare into the trade, and the queue
head into the request register.

Three of them were cut without changing a cycle. Both compares of the head
order's quantity are registered as the order is read, the own side's tree
response is selected by the second side flop (``own_bid``) instead of
``cmd_side``, and the best quantity less the unlinked order is registered
every cycle, because the order word and its best entry do not change between
the ID compare and the unlink. The placement gave -18.4 ps, with 58,931
cells after synthesis, and the mutant run 93.3% and 75.0%. This is the
design as it stands. All 15 bench items, the three same-side streams, the
core smoke bench (mixed seeds 1 to 8, new orders seeds 11, 21 and 22 with
and without slow credits, the level and store limits), the unit testbench
of the tree with the four checks changed (see Root copy), the X checks, the
latency check and the cluster bench pass on it.

Still open
----------

A price modify needs about 16 cycles of its side's tree (FIND, READ_LEVEL,
DELETE and INSERT), and a command of the same book waits for the posted
DELETE and INSERT of the one before. The modify streams stay far above 8
cycles a command. The placed WNS moved between -15.5 and -72.5 ps over
netlists that differ in a few gates, so the match unit keeps several path
groups within about 60 ps of the period. The 12,538 flops make the flow's 12
scan chains 1,043 to 1,045 flops long, above the plan's 1,000 a chain.

Release 1.1: one MOVE a modify
------------------------------

The modify path was first budgeted on paper (Matching core, "Modify
stream", and ``python3 model/modify_budget.py``): the budget model replays
the modify run through a model of the tree, gave 18.8 and 21.3 cycles for the
release 1.0 path against the bench's 20.2 and 24.0, and 7.54 and 7.10 for
the planned path. A check of the plan, given the requirements and the two
specification sections alone, found thirteen faults (Design review, R33 to
R45), among them a MOVE taken before its search had answered, a search made
ahead that kept a stale level record, and a deferred rebalance under an
INSERT's kept path. The plan was fixed before the RTL changed.

Each step below was measured with the core testbench (every run, the runs
``move`` and ``move_full`` of the extra bench included) and placed at the
slow corner with ``make place THREADS=4``. The cells and flops are those of
synthesis, and the WNS is the placement report's figure after repair.

.. list-table::
   :header-rows: 1

   * - step
     - modify, mixed and one book
     - workload
     - cells
     - flops
     - placed WNS (ps)
   * - release 1.0 (run C9)
     - 20.2, 24.0
     - 7.74
     - 59,015
     - 12,538
     - -18.4
   * - MOVE behind the search, search ahead during a modify, tree finishing another leaf, deferred rebalance
     - 8.18, 7.82
     - 7.56
     - not built
     -
     -
   * - and a modify of the same book dequeued from the working copy
     - 8.06, 7.23
     - 7.52
     - 61,586
     - 12,710
     - -119.1
   * - the same, the head's search ahead issued per side
     - 8.06, 7.23
     - 7.52
     - 61,586
     - 12,710
     - -13.6
   * - and the successor's record read in place for a lone best order
     - 7.92, 7.15
     - 7.52
     - 60,253
     - 12,716
     - -100.9
   * - the same, the successor's order registered as the MOVE is taken
     - 7.92, 7.15
     - 7.52
     - 62,020
     - 12,718
     - -22.4

The first placement with the working copy missed by 119 ps, from the
queue head's side bit through the head's best compare and the new search
select into the request registers. Only a modify at the head searches
ahead during a modify, so that compare no longer feeds the select, and the
request is issued per side. The successor's record read in place first put
the tree's 21-bit successor compare in front of its response record (-100.9
ps, with -94 ps there); the compare is now registered in the cycle the MOVE
is taken, from the kept words.

A trace of the first step (states of the match unit in each cycle, from a
copy of the testbench with a print added, not committed) showed where the
cycles went. In the mixed stream 76% of the modifies took the minimum of 7
cycles, 7.8% waited 2 more for a successor's record, and the rest for a MOVE
to another leaf, a deferred rebalance on their side or the ahead registers.
In the one-book stream 22% waited 2 cycles for the ahead registers after a
best write of their book. The working copy took out the second wait and the
successor's record read in place most of the first.

New levels behind the best, and modifies on a deep tree
-------------------------------------------------------

Two streams were measured with stimulus generated from the reference model
into the core testbench and not committed. In the first, buys are offered
one a cycle from the same-side start state, the *n*-th in book *n* mod 32 at
price 90 - *n*/32, so each opens a new level behind the best bid (8 windows
of 96, the books restored between them). In the second, 128 ask levels are
entered in one book at 2254, 2252 down to 2000 (one order of 5 each) and 4
in a second book, and 400 modifies move one of the 8 lone asks at 2016,
2046 up to 2226 to the free odd price above it and back, in one book or
alternating with the second book.

A trace of the match unit states and tree requests gave the causes. In the
one-book modify stream the ask tree has height 6, each FIND took 6 cycles
and each MOVE 2, and the head's FIND was issued only at its dequeue, because
a head of the same book never searched the tree of the executing modify.
Each modify took 10 cycles, of which the tree was idle for 2. A modify at the
head now searches that tree from the cycle the MOVE is taken, behind it, and
a refused MOVE discards the search, because level writes of its book can
follow it. The tree then runs FIND and MOVE back to back.

In the stream of new levels behind the best, the bid tree reaches height 5.
Each order's FIND took 5 cycles and its INSERT, right after it, 3 or, for
about a third of the INSERTs, 7 to 19 with splits. The INSERT was issued
only after the decision had seen the FIND answer in the response registers,
which left the tree idle for 2 cycles an order:

::

  6609 T0 take op=1 key=01ffa5    FIND of the next order, behind the INSERT
  6614 T0 rsp ok=0                FIND misses
  6616 T0 take op=2 key=01ffa5    INSERT, after the decision and the acknowledge

The first attempt queued the INSERT behind its own FIND and let the command
wait for its answer. The stream went to 9.46, but the workload went from 7.52
to 7.81, because a rest behind the best no longer let the next command go
on while its INSERT ran. In the kept design the tree refuses such an INSERT
(bit 56 of its record) when the search hit, and takes it in the cycle in
which the search answers. After a miss the command posts it in the next
cycle as before, and after a hit it joins the level found in that cycle.
Two intermediate versions gave 7.74 and 7.54 on the workload, the first
because a hit waited for the refusal, the second because an INSERT placed
in the search's answer cycle was taken a cycle after it and then waited for
its answer. A deferred rebalance that starts in the search's answer cycle
drops the search's leaf, so the INSERT is then withdrawn from the request
register. The bench runs exercise the posting after a miss, the join after
a hit, the refusal answered before the decision and the withdrawal, but not
an INSERT that answers before it could be posted.

.. list-table::
   :header-rows: 1

   * - step
     - new levels behind the best
     - deep tree, one book and alternating
     - workload
     - modify, mixed and one book
     - same_fill, same_rest, same_better
   * - starting RTL
     - 11.33
     - 10.00, 8.00
     - 7.52
     - 7.92, 7.15
     - 6.59, 7.01, 7.41
   * - modify at the head searching behind the MOVE of its book
     - 11.33
     - 8.00, 8.00
     - 7.52
     - 7.90, 7.15
     - 6.59, 7.01, 7.41
   * - INSERT behind its search, the command waiting for it (not kept)
     - 9.46
     - 8.00, 8.00
     - 7.81
     - 7.90, 7.15
     - 6.59, 7.01, 7.41
   * - INSERT behind its search, posted after a miss
     - 9.37
     - 8.00, 8.00
     - 7.50
     - 7.90, 7.15
     - 6.59, 7.01, 7.41

The new levels behind the best stay above 8 cycles. The tree is now busy in
every cycle of the stream, with 8 cycles an order without a split (FIND 5
and INSERT 3), and the splits add the rest. Below 8 needs less tree work an
order, for example an INSERT that writes the leaf kept by its search without
reading it again, or one taken in the cycle its search's leaf arrives. Each
saves a cycle an order and changes the tree's INSERT sequence. Neither was
built.

All 15 items of the core sign-off bench, the cluster bench, the tree's unit
testbench (seeds 1 to 4) and the X checks pass on the kept design. Synthesis,
placement, the mutant runs and the timing of the changed paths were not run.

INSERT written from the search's leaf
-------------------------------------

The committed run of new levels behind the best (4 windows of 96) gave 9.46
cycles an order on the starting RTL, 10.14 in the first window from freshly
built books and 9.24 in the others. The 9.37 above came from the longer
stimulus that was not committed. A trace of the bid tree's requests showed
the cycle budget. The FIND took 5 cycles, and the INSERT taken in its answer
cycle took 3 more, because it read the leaf again, wrote it in the cycle
after the leaf arrived, and only then answered. The next FIND was taken in
that answer cycle. About one INSERT in three split the leaf, at 4 cycles a
split.

::

  4007 take op=1 key=0cffa6       FIND
  4012 take op=2 key=0cffa6       INSERT, as the FIND answers with a miss
  4015 take op=1 key=0dffa6       next FIND, as the INSERT answers

The FIND already leaves the leaf's words in the kept leaf registers, which a
MOVE uses. An INSERT right after the FIND of its key now reads nothing. It
writes the leaf and the new level record in the cycle it is taken and
answers in the next. A FIND reads the level free word as it is taken, so
the INSERT finds it on the read port when levels come from the free list.
The tree alone gave 8.19, because the next FIND entered the request register
only in the cycle after the INSERT was taken, and the tree idled for a
cycle. The head's search now takes the request register in the cycle in
which the tree takes the INSERT, and the tree runs FIND, INSERT and the next
FIND back to back, 6 cycles an order without a split (kept design):

::

  3261 take op=2 key=00ffa5       INSERT, as the FIND answers with a miss
  3262 take op=1 key=01ffa5       next FIND, as the INSERT answers
  3267 take op=2 key=01ffa5       its INSERT

That version gave 7.53, but the command now waited a cycle for the INSERT's
answer, so a rest whose search started at the dequeue took F + 4 cycles in
place of F + 3. The order word now takes the level of the answer in the
answer cycle, which gave 7.51 (8.18 in the first window, 7.28 in the
others) and 7.44 on the workload.

The first form of the head's search included the tree's ready signal in the
issue, and so in the enables of the request registers. Synthesis then
estimated the clock missed by 216 ps, against 83 ps on the starting RTL,
with the latest path into the match unit's write buffer flag. Without that
term (a search placed as the INSERT is withdrawn is dropped with it) the
estimate is 72 ps, at 52,398 cells and an area of 21,671 against 52,453 and
21,637.

.. list-table::
   :header-rows: 1

   * - step
     - new levels behind the best
     - deep tree, one book and alternating
     - workload
     - modify, mixed and one book
     - same_fill, same_rest, same_better
   * - starting RTL, committed run
     - 9.46
     - 8.00, 8.00
     - 7.50
     - 7.90, 7.15
     - 6.59, 7.01, 7.41
   * - INSERT written from the kept leaf
     - 8.19
     - 8.00, 8.00
     - 7.48
     - 7.90, 7.15
     - 6.59, 7.01, 7.41
   * - head's search placed as the INSERT is taken
     - 7.53
     - 8.00, 8.00
     - 7.46
     - 7.90, 7.15
     - 6.59, 7.01, 7.41
   * - order word written at the INSERT's answer (kept)
     - 7.51
     - 8.00, 8.00
     - 7.44
     - 7.90, 7.15
     - 6.59, 7.01, 7.41

The core sign-off bench passes 14 of its 15 items. Its regress run stops in
the level write seed, which fails at the same events on the starting RTL,
so the deep tree and the new levels behind the best were run alone and
together, and both pass. The level write and level random seeds fail at the
same events as before. The cluster bench, the tree's unit testbench (seeds
1 to 4), the X checks and the same-side check pass, and with the limit cut
to 6 the same-side check fails. The unit testbench fails the starting tree
at the first INSERT after its FIND (3 cycles, not 1), and a copy of the tree
that kept the free word marked held through other accesses fails seed 1. A
copy of the match unit that kept a dropped search failed the random seed 2
and move_full runs. Placement, timing after placement, the mutants and the
equivalence check were not run.

Deeper trees
------------

The runs above were all made on trees of height 4 to 6. Seven regress runs
now build deeper trees: the buys behind the best bid from the same 128 bid
levels entered book by book (``behind_books``), from 160 levels that reach
256 in each window (``behind_full``) and on a bid tree of height 7
(``behind_deep``), and the modify streams of ``modify_deep`` with 160, 192,
224 and 248 ask levels in the first book (heights 6 and 7). Height 7 is the
largest that 256 levels of a side build (Price-level tree, "Tree shape").
On the starting RTL (commit ``683278f``, run C23) the modify streams took
9.00 cycles a modify at height 7, in one book and alternating, and the buys
behind took 8.34, 8.21 and 9.76 cycles an order.

At height 7 a modify took *h* + 2 cycles: the FIND held the ask tree for 7,
the MOVE for 2. The tree now reads the MOVE's record during the FIND's walk,
in a cycle that reads an internal node, when the MOVE is already queued,
and checks the MOVE in the cycle it is taken. Alone that gave nothing,
because the next search entered the request register only in the cycle
after the MOVE was taken, and the tree idled in the MOVE's answer cycle
(trace of ``modify_deep7``, cycle, state, request):

::

  c3219 idle   MOVE taken, checked and written (record held)
  c3220 idle   MOVE answered, no request
  c3221 idle   next FIND taken

The search now enters as the tree takes the MOVE. That gave 8.00 in one
book and 8.13 alternating, where the best ask of the second book moved on
the short path of bit 55, which still took 2 cycles. A MOVE on that path
whose next slot stays above the new key reads no record, so it is checked
as it is taken too: 8.00 and 8.00.

The buys behind the best bid spend the tree on the FIND (*w* + 1 cycles),
the INSERT's take (1) and the splits. A state count over the windows of
``behind_deep`` on the starting RTL gave, per order, 6.00 cycles of walk,
2.06 idle (the two takes), and 1.33 in split states (a leaf split on a
third of the orders: free-list read, left half, right half, parent insert).
Three attempts cut the split:

1. A leaf split inserts into the parent that the walk read and kept, with no
   read of the parent. The first form slowed ``same_behind`` from 7.51 to
   7.59, because a FIND taken in the split's response cycle lost its read of
   the level free word to the second moved level's record; the FIND now
   reads it during its walk instead.
2. A search reads the node free word at its leaf, where the node macros are
   idle, so the split behind it needs no free-list read.
3. A split right after its search writes the left half as the INSERT is
   taken. The moved levels' leaf fields then take the response cycle and
   the one after it, in which only a FIND is taken.

After the third, the state count of ``behind_deep`` is 6.00 walk, 2.06 idle
and 0.67 split (right half and parent). The stream stays at 8.77, because
the FIND and the INSERT's take alone hold the tree for 8 cycles at height 7.
Below that the INSERT would have to be taken while its search walks, with
two requests of a side outstanding at once, which the match unit and the
tree do not support. The stream stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - step
     - behind the best: same_behind, books, full, deep
     - deep-tree modifies, height 7, one book and alternating
     - workload
     - modify, mixed and one book
     - same_fill, same_rest, same_better
   * - starting RTL
     - 7.51, 8.34, 8.21, 9.76
     - 9.00, 9.00
     - 7.44
     - 7.90, 7.15
     - 6.59, 7.01, 7.41
   * - 1, parent from the walk, MOVE record read during the search
     - 7.21, 7.98, 7.89, 9.43
     - 9.00, 9.00
     - 7.40
     - 7.88, 7.15
     - 6.59, 7.01, 7.38
   * - and the search taken as the tree takes the MOVE, bit 55 checked at the take
     - 7.21, 7.98, 7.89, 9.43
     - 8.00, 8.00
     - not run
     - 7.72, 6.97
     - 6.59, 7.01, 7.38
   * - and 2, node free word at the leaf
     - not run, 7.81, 7.71, 9.10
     - 8.00, 8.00
     - not run
     - not run
     - not run
   * - and 3, left half at the take (kept, run C24)
     - 6.91, 7.45, 7.38, 8.77
     - 8.00, 8.00
     - 7.39
     - 7.72, 6.97
     - 6.59, 7.01, 7.18

The core was placed three times on the way. With the first two steps and
the match unit's change the placed WNS was -128.9 ps and -222.6 ps after the
clock tree, on paths of the match unit (``head`` to ``upd_mark`` of the
report unit, a store read to ``tq_valid``). Without the match unit's change
it was -32.2 ps and -63.2 ps, and with all steps -30.7 ps and -70.6 ps, so the
first figure is read as a placement that went badly, not as the cost of
the change. The last was routed as run C24.

Sign-off of C26 and T21
~~~~~~~~~~~~~~~~~~~~~~~

Both levels were run whole on the same build. The first cluster run and
the first repeat were stopped by the machine's memory limit (the kernel
ended the sign-off command at 12 GB and at 16 GB) while flat timing or the
core's run shared the machine, so the last cluster run had the machine to
itself. The first core run failed only on record, whose figures were those
of C23, so the core was run again with ``--record``, into another folder,
which then took the first one's place before the cluster's levels check
read it.

::

  SIGNOFF PASS mce_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=105.75 period_ns=0.851 setup_slack_ns=0.012236 hold_slack_ns=0.006762 ...
  OPEN  ir           0 of 2 items passed, 1408 s
  OPEN  mutants      0 of 2 items passed, 2732 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN mce_cluster (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - C23 and T20
     - C26 and T21
   * - core setup, hold (sign-off)
     - +6.7 ps, +8.0 ps
     - +12.2 ps, +6.8 ps
   * - cluster setup, hold (sign-off)
     - +42.1 ps, +7.0 ps
     - +31.3 ps, +6.9 ps
   * - flat timing setup, hold
     - +2.4 ps, +7.0 ps
     - +12.0 ps, +6.8 ps
   * - cells after synthesis, core and top
     - 53,091 and 57,626
     - 54,655 and 58,562
   * - core power, cluster power
     - 105.53 mW, 862.16 mW
     - 105.75 mW, 864.05 mW
   * - core mutants, all and control
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - cluster mutants, all and control
     - 24 of 30, 13 of 20
     - 24 of 30, 12 of 20

``.ci/run`` passed on a clean clone of commit ``07accf5`` with an empty home
folder: 22 steps in 48 minutes, of which the core's flow took 14 and the
cluster's routed checks 11. ``make signoff`` from a fresh clone was not run.

Child copies and the full-side reject
-------------------------------------

Two streams still missed 8 cycles an order on the bid tree of height 7:
the buys behind the best bid (``behind_deep``, 8.77) and the same buys
rejected with 13 because all 256 levels of the side are in use
(``behind_reject``, a new regress run, 10.08 on the RTL of ``4327745``).
The first holds the tree for the FIND (*w* + 1 = 7 cycles from the root
copy), the INSERT's take (1) and a leaf split on a third of the orders (2).
The second was decided from the FIND's miss in ``DECIDE`` and the
acknowledge, and the next order's search started only at its own dequeue,
so it took F + 3 cycles.

Every child of an internal root is now held in flops beside the root copy
(Price-level tree, "Walk"). A walk on a tree of height 4 or more compares
the root copy and all four child copies in the cycle it is taken and reads
*h* - 2 nodes, so the FIND takes 6 cycles at height 7. The full side is
handled by the insert behind the search, which the match unit now places
on a full side too: the tree refuses it in one cycle, the order is rejected
from that answer, and the next search enters as the insert is taken.

.. list-table::
   :header-rows: 1

   * - stream (core bench)
     - ``4327745``
     - this change
   * - ``behind_deep``, ``behind_reject``
     - 8.771, 10.083
     - 7.772, 7.117
   * - ``same_behind``, ``behind_books``, ``behind_full``
     - 6.912, 7.445, 7.384
     - 5.963, 6.482, 6.421
   * - ``same_fill``, ``same_rest``, ``same_better``
     - 6.589, 7.007, 7.181
     - 6.589, 6.008, 6.219
   * - workload
     - 7.388
     - 6.998
   * - modify, mixed and one book
     - 7.715, 6.965
     - 7.833, 6.990
   * - deep-tree modifies, height 7, one book and alternating
     - 8.000, 8.000
     - 8.000, 7.875

The mixed modify stream is 0.12 cycles slower: with shorter walks a MOVE
queued behind its FIND more often misses the walk cycles that read an
internal node, in which the tree reads the MOVE's record ahead.

The copies add 792 flip-flops to the core (13,544 in all) and 3,949 cells
after synthesis (58,604). Three layouts followed:

1. C27. The first form wrote a copy from the data of any write of its node,
   with the write address compared at the address pins. The take's compare
   then reached the copies' load enables through the address mux, and the
   placement missed by 57.9 ps (``tq_key`` to ``child_copy_count``). A
   copy now takes only read data, a write of its node clears it, and the
   write address is the register of each writing state.
2. C28 routed at -55.1 ps with 720 ends missing (TNS -14.4 ns), nearly all
   in the match unit and its store and book paths. The worst ran from a
   store read through the 32-bit ID compare of ``CONF_CMP`` into the
   decision and ``find_record``. The router's failing-path report gave the
   other paths as wire-bound: the path from ``head`` to ``near_tail`` ran
   193 um of wire between registers 21 um apart. A command whose tag hits
   all fail their compare is now decided in the next cycle, which only such
   commands meet; no bench figure moved.
3. C29 missed by 96.1 ps after the repair on global routes and by 69.0 ps
   after detailed routing, and the repair rounds on the extracted routes
   closed it at +15.9 ps.

::

  4_2_detail_route: slow_setup_wns_ps -69.0 slow_setup_tns_ps -11046.9 fast_hold_wns_ps 6.0
  4_3_route_repair: slow_setup_wns_ps 15.9 slow_setup_tns_ps 0.0 fast_hold_wns_ps 6.0
  utilization 66.1% (target 62% within 3 points)
  stitch: 13544 flops in 12 chains of at most 1129

Placed utilization rose from 64.8% (C26) to 66.1%, outside the floorplan
check's 3 points, and is listed in ``signoff/pending``. The scan chains grew
from 1,063 flops at most to 1,129, over the chain limit of 1,100, which is
now 1,150 as the shift time follows the top's chains (Design review, R19).

Sign-off of C29 and T22
~~~~~~~~~~~~~~~~~~~~~~~

Both levels were run whole on the same build with ``--record``, the core
first and the cluster after it, each with the machine to itself. The
cluster's drop rows were tried again and read as before, at the one node
of a core that the command draws.

::

  SIGNOFF PASS mce_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_core_cycles_per_order=6.998 ... synth_cells=58256 ... power_mw=107.76 setup_slack_ns=0.013195 hold_slack_ns=0.005939
  OPEN  ir           0 of 2 items passed, 1874 s
        fail drop/VDD: 4.915 % (at most 2), 34.4 mV at u_core3 (475.586, 392.901) [open: tool: ...]
        fail drop/VSS: 3.591 % (at most 2), 25.1 mV at u_core1 (475.586, 552.069) [open: tool: ...]
  OPEN  mutants      0 of 2 items passed, 3333 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN mce_cluster (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - C26 and T21
     - C29 and T22
   * - core setup, hold (sign-off)
     - +12.2 ps, +6.8 ps
     - +13.2 ps, +5.9 ps
   * - cluster setup, hold (sign-off)
     - +31.3 ps, +6.9 ps
     - +27.3 ps, +5.9 ps
   * - cells after synthesis, core and top (sign-off)
     - 54,655 and 58,562
     - 58,256 and 58,215
   * - core power, cluster power
     - 105.75 mW, 864.05 mW
     - 107.76 mW, 880.01 mW
   * - core mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - cluster mutants, all and control
     - 24 of 30, 12 of 20
     - 25 of 30, 12 of 20
   * - core placed utilization
     - 64.8%
     - 66.1%

``.ci/run`` passed on a clean clone of commit ``740b052`` with an empty home
folder: 21 steps pass and ``floorplan_targets`` fails as listed, in 55
minutes, of which the core's flow took 18 and the cluster's routed checks
11, with other runs on the machine for the first half hour. Its core flow
reproduced C29's sign-off slack to the digit. ``make signoff`` from a fresh
clone was not run.
