Cluster testbench
=================

The cluster testbench (``tb/mce_cluster_tb.sv``) drives ``mce_cluster`` with
its default eight cores, all in RTL, and checks every port transfer against
the reference model. It plays the three parties around the cluster. As the
order gateway it offers commands on ``ord_valid`` and takes reports from both
lanes, each with its own random ready. As the market-data publisher it takes
every top-of-book update and returns a credit for it after a chosen delay, and
it starts with the 8 credits of the interface. As the control host it makes
four-phase accesses on ``mgmt_clk``. It reads nothing inside the design and
holds ``scan_en`` and ``scan_in`` at 0.

``clk`` takes its period from ``+period_ns`` (0.851 ns in sign-off).
``mgmt_clk`` runs at 10 ns with its own phase, so its edges drift against
those of ``clk``.

Case files
----------

Each run reads one file, ``tests/cases/cluster_NAME.hex``, written by
``python3 model/gen_cluster_cases.py``. The generator drives the reference
model's ``Cluster`` class with the run's commands and control accesses and
writes, in order, the commands to offer, every report and update that they
produce, control reads with their expected data, drain points and events such
as a reset. The record format is given in the generator. The files are
committed, so a bench run needs no Python.

All outcomes are fixed by the order in which commands are taken, because the
cluster numbers them in that order and every core works through its own
commands in sequence. The bench is therefore free to vary the timing of every
handshake. Control writes change the dispatch table or a core's halt mask, so
they are made only after a drain, when every expected report and update has
arrived.

Checks
------

Every report is compared in full with the next expected report of its stream.
A report belongs to the stream of the core that its instrument maps to in the
table as last written, and a status 9 acknowledge belongs to the stream of the
cluster's own rejects. Taken reports are ordered by cycle and, within a cycle,
lane 0 before lane 1. The same order check therefore covers the acknowledge
and execution contents, the instrument field and the order of each core's
reports across both lanes. Updates are compared the same way, per core. At
the end every expected report and update must have arrived.

The following port rules are checked in every cycle of every run.

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - lane hold
     - a lane whose report was not taken shows the same report in the next
       cycle
   * - lanes apart
     - the two lanes never show reports of one stream at once
   * - publisher credits
     - no update arrives while the publisher holds 8 updates whose credits
       it has not returned
   * - ``ord_ready`` in reset
     - low from the fourth ``clk`` edge at which ``rst_n`` is low
   * - ``ord_ready`` after reset
     - rises no earlier than 272 cycles after ``rst_n`` rises (16 cycles of
       stretched reset and 256 of hash clearing); after a reset shorter than
       three cycles, ``ord_ready`` may still be high until the fourth edge
       after ``rst_n`` fell, as the domain may enter reset only then
   * - reports after reset
     - a report taken later than the fourth edge after ``rst_n`` falls must
       come from the restarted cluster
   * - updates after reset
     - an update of the traffic before the reset may be taken only at the
       first five edges after ``rst_n`` falls, and one taken later than 16
       cycles after ``rst_n`` rises must come from the restarted cluster
   * - known outputs
     - ``ord_ready``, both report valids and ``book_valid`` are never unknown
       once ``ord_ready`` has risen, and no taken report or update has an
       unknown bit
   * - progress
     - a drain that sees no transfer for 4,000 cycles fails, as does a run
       that passes its cycle limit or a control access that is not
       acknowledged within 4,000 ``mgmt_clk`` cycles

Because ``rst_n`` is asynchronous and synchronized inside, the cluster can't
react to it at once. The bench lets the cluster take orders at the first three
edges at which ``rst_n`` is low, and treats them as lost. Reports taken at the
first four edges after ``rst_n`` falls must match the expected reports from
before the reset, even when ``rst_n`` has risen again after a short pulse.
Updates of the traffic before the reset may leave at the first five edges
after ``rst_n`` falls (Interface, "Resets"). They must match the updates
expected from before the reset, and they are discarded and earn no credit,
because the publisher's link logic is modelled as reset with the cluster until
16 cycles after ``rst_n`` rises. An update at any later edge of that window
fails the run. Whatever was expected from before the reset and has not arrived
by the end of these windows is dropped.

A drain record can also give a number of ``clk`` cycles to wait once
everything has arrived. Every read of a core's status register (0x01) that
checks the level counts comes at least 64 cycles after the last
acknowledge, as Interface requires, through such a drain.

A first mismatch prints the expected and the received word with their decoded
fields, then ``BENCH FAIL``, and stops the run with ``$error``. A run passes
with ``BENCH PASS`` as its last line.

Runs
----

A run is chosen with ``+test=NAME``. ``+seed=N`` changes the bench's own
random timing (valid gaps, ready patterns and credit delays) but not the
commands. The bench uses its own random generator, so a seed gives the same
run in every simulator. The findings named below are those of the Design
review.

.. list-table::
   :header-rows: 1

   * - plusargs
     - contents and checks
     - finding
   * - ``+test=directed``
     - new, crossing, partial and full fills, modifies in place and moved,
       cancels, and the rejects 5, 8, 10, 14 and 15 in one book of every
       core. Halted books, disabled instruments (new, modify and a bad
       opcode answered with status 9 by the cluster, a cancel passed to the
       core), book information, all cluster and core registers after a drain,
       and writes to read-only and unused addresses, which must change
       nothing. Every table entry is then written with its own value in
       ascending order and all 256 are read back, so that a write that also
       reaches another entry is seen. In every core, eight IDs with equal
       buckets fill their candidates and a ninth is rejected with 11. Before
       that, a second order joins the best bid and the best ask of every
       book and both are swept, and in two books of every core middle
       orders are cancelled (one with the other side named) before appends
       and a sweep. Last,
       every core is filled to 1,024 resting orders on 256 levels a side,
       interleaved over the cores, and gets status 12, status 4 with reason
       12, a cancel that empties a level followed at once by a new best bid
       that needs that level, and status 13 on both sides.
     - R15
   * - ``+test=random``, ``+test=random +seed=2``
     - 1,500 random commands on 24 instruments, 3 of them disabled, with 70%
       valid, 80% ready on each lane and credit delays of 1 to 6 cycles
     -
   * - ``+test=remap``
     - instrument 5 is disabled while it has resting sells. Its cancels
       still reach its book, new orders and modifies get status 9. Instrument
       40 is then mapped onto the same book and gets status 6 until that book
       is empty, after which it trades there. Instruments 64 to 79 (core 2)
       and 160 to 175 (core 5) then swap books in the table, and 600 random
       commands follow on moved and unmoved instruments. Every report and
       update is attributed through the rewritten table.
     - R3, R18
   * - ``+test=lanes``, ``+test=lanes +seed=2``
     - a burst of 40 orders for a disabled instrument (status 9 from the
       cluster) against the slow lanes, then 500 of the 1,628 core commands
       are orders that cross up to several levels. Ready is 35% on lane 0 and
       60% on lane 1, each held for runs of 1 to 8 cycles, so one lane often
       stalls while the other takes.
     - R4
   * - ``+test=publisher``
     - the publisher withholds credits for 600 cycles from the start and
       for 300 cycles in mid-traffic, and must then hold exactly 8 updates.
       Credits come back after 1 to 20 cycles otherwise. One credit beyond 8
       sets error bit 0, which is read, cleared and read again. A third hold
       then shows that the extra credit was not counted. Then three pulses
       are given back to back while the cluster holds 8 credits, the error
       bit is read, and twelve orders that each change a best bid are sent
       with credits withheld. Exactly 8 updates may come out.
     - R16
   * - ``+test=reset``
     - ``rst_n`` low for 3 cycles after 350 orders, with slow credits so
       that the publisher holds updates, then an order and a read of a
       rewritten table entry from the first cycle after the reset. A credit
       hold then shows that the restarted cluster holds exactly 8 publisher
       credits. One order in each book of core 0 before the first reset, and
       book information reads after it (all 32 books of core 0, one book of
       every other core), check that the reset clears the book owners. A
       second reset of 24 cycles follows after 250 more orders. Nothing from
       before a reset may arrive after the reset windows given above.
     - R6, R7, R16, R17
   * - ``+test=reset_access``
     - a read of a rewritten table entry started while ``rst_n`` has been
       low for about 40 cycles. It must not complete while ``rst_n`` is low
       and must return the entry's reset value. A second reset does the same
       with a read of core 3's halt mask, which waits for the cores to leave
       their reset. Then, four times, a main reset after an acknowledge:
       after 400 idle cycles the host writes 0x1A8 to table entry 5 and, on
       the falling ``mgmt_clk`` edge after ``ctl_ack`` rises, puts a write of
       1 to 0x800 (core 0's halt mask) on the port with ``ctl_req`` still
       high. After *d* more falling edges ``rst_n`` falls at the next falling
       ``clk`` edge for *L* cycles, with (*d*, *L*) = (0, 2), (1, 2), (3, 10)
       and (10, 4). ``ctl_ack`` must read 1 at every rising edge from its
       rise until ``ctl_req`` falls 40 cycles after the reset, fall within 8
       cycles after that and rise once in all. Reads then give 0 for 0x800
       and the reset value 0x128 for entry 5, so the access was not made
       again. 30 orders follow each.
     - R6, R22
   * - ``+test=mgmt_reset``
     - ``mgmt_rst_n`` low for 3 and then 40 ``mgmt_clk`` cycles in
       mid-traffic while a read is in progress. The next access starts in
       the first ``mgmt_clk`` cycle after the reset, once ``ctl_ack`` is low.
       Books, the table (a disabled entry), a core's halt mask and all
       counters must keep their state.
     -
   * - ``+test=workload``
     - one large resting sell in each of the 256 books, then 2,800 buys
       offered one a cycle, dealt to the cores in rotation, each filling part
       of the resting order of a random book of its core. Both readys are
       high and credits return in the next cycle. Prints
       ``FIGURE cluster_orders_per_cycle`` and
       ``FIGURE cluster_reports_per_cycle`` over 2,000 cycles after 400
       cycles of warm-up, and fails below 2,000 orders or 4,000 reports in
       that window.
     - R5
   * - ``+test=workload_random``
     - as the workload, with each buy for a random instrument. Prints
       ``FIGURE cluster_random_orders_per_cycle`` and
       ``FIGURE cluster_random_reports_per_cycle`` for information.
     -
   * - ``+test=posted`` (extra bench)
     - posted inserts of a new best level, on both sides of every core and
       on both posted entries of each side, read back by a one-lot fill at
       the new price. First from ``CHECK`` and, behind a fill, from
       ``REST``, with the price changing in bit 0 from one insert to the
       next. Then every core is filled to 256 levels a side, one order each.
       At 256 levels a cancel that empties a level is followed at once by a
       new best of another book whose ID hits a hash tag, so that it rests
       from ``DECIDE`` once the delete has freed the level. At 255 levels two
       new bests of different books follow each other, and the second must
       get status 13.
     -
   * - ``+test=modify_chains`` (extra bench)
     - price modifies in one book of every core, on each side with one to
       six levels of one order each, 3 ticks apart. Each order is moved a
       tick better, a tick worse, 2 ticks behind the worst level and 2
       ticks ahead of the best. A new order is then placed at the price it
       left, which must get a level of its own, and cancelled, and the order
       is moved back. Then 160 rounds in which every core gets two commands
       of one of two books, the second queued right behind the best write
       of the first. The first makes a new best, joins the best, cancels or
       lowers an order at the best, fills against it, moves an order ahead
       of it or empties it. The second is a modify of quantity or price, a
       new order at, behind, ahead of or across the best, or a cancel.
     -
   * - ``+test=reset_updates`` (extra bench)
     - 400 orders, each a new best bid or ask in one of eight books of every
       core in turn, so that updates leave at one a cycle. Both readys are
       high and each publisher credit comes back in the next cycle.
       ``rst_n`` falls for 2 cycles in the cycle after the last order is
       taken, while the cores' updates still leave at one a cycle. The same
       traffic then runs into a 20-cycle reset, before 320 more orders. No
       update may leave after the fifth edge after ``rst_n`` falls. A main
       reset shorter than three cycles must not fall while orders are being
       taken, because the bench loses track of an order taken at the third
       edge after the fall, so no order is offered in the first cycles of
       either reset.
     - R17
   * - ``+test=timed`` (extra bench)
     - 252 ask levels in core 0, 248 of them in book 5, so that its ask
       tree is seven deep. Then 6 windows of 30 price modifies of lone asks,
       each to the free odd price above its home and back, in book 5 and
       then alternating with book 6, all offered at once so that core 0
       alone works with a full queue. Behind each window the control port
       reads core 0's fills, rejects, errors and commands in turn, while the
       modifies run. Each access takes about 94 cycles, so the commands read
       reaches the core 290 to 300 cycles after the window's first modify
       and must count all 30 (240 cycles at 8 cycles each, and 15 for the
       last acknowledge). Core 0 finished each window 242 to 246 cycles
       after its first modify, in a copy of the bench that printed the
       cycle of each core transfer (RTL of ``fcd6ffc``, copy not kept).
       ``make cluster-timed`` plays this run alone, for the planted fault
       of ``signoff/mce_cluster.toml`` (Verification, "Planted fault")
     - R1, R14

Latencies inside the cluster are measured by a separate script, not by this
testbench.

Results
-------

All twelve runs pass in Verilator (``--binary --timing``) and in the four-
state simulator. The runs below were made on 2026-12-22, on the RTL as
committed at 03:48 (the control port as committed at 03:18), with the
acknowledge-reset cases and the 64-cycle settle before level count reads: in
Verilator through sign-off's design, bench and mutant checks from 04:25 UTC,
and in the four-state simulator at 04:11. Both simulators gave the same
verdict and the same figures for every run. Sign-off's twelve Verilator runs
took 17.5 s together, 8.4 s of it in the directed run. Earlier, at 03:16 and
03:36, every run had passed in both simulators on the RTL as committed at
03:04 and 03:26.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - orders
     - reports
     - updates
     - Verilator
     - four-state
   * - ``test=directed``
     - 88,840
     - 10,712
     - 12,184
     - 3,032
     - pass
     - pass
   * - ``test=random``
     - 7,970
     - 1,500
     - 1,913
     - 808
     - pass
     - pass
   * - ``test=random,seed=2``
     - 7,947
     - 1,500
     - 1,913
     - 808
     - pass
     - pass
   * - ``test=remap``
     - 12,882
     - 619
     - 792
     - 415
     - pass
     - pass
   * - ``test=lanes``
     - 9,263
     - 1,668
     - 2,789
     - 1,012
     - pass
     - pass
   * - ``test=lanes,seed=2``
     - 9,345
     - 1,668
     - 2,789
     - 1,012
     - pass
     - pass
   * - ``test=publisher``
     - 8,558
     - 962
     - 1,270
     - 575
     - pass
     - pass
   * - ``test=reset``
     - 15,843
     - 1,112
     - 1,228
     - 633
     - pass
     - pass
   * - ``test=reset_access``
     - 13,634
     - 920
     - 1,104
     - 660
     - pass
     - pass
   * - ``test=mgmt_reset``
     - 7,030
     - 900
     - 1,135
     - 524
     - pass
     - pass
   * - ``test=workload``
     - 5,949
     - 3,056
     - 5,856
     - 3,056
     - pass
     - pass
   * - ``test=workload_random``
     - 5,996
     - 3,056
     - 5,856
     - 3,056
     - pass
     - pass

The posted run was added after these runs, on the release 1.0 RTL. It takes
16,666 cycles with 5,424 orders, 5,856 reports and 1,760 updates, and passes
in both simulators. The bench of ``designs/mce_cluster.json`` allows twelve
runs, all of them released cases, so the posted run is an extra bench of
``signoff/mce_cluster.toml``. Sign-off counts an extra bench for coverage and
mutants but not at a release, so the release's mutant bars are judged
without it.

The run ``modify_chains`` was added for the survivors of the mutant check
on the release 1.1 RTL and stands in the same extra bench. On that RTL it
takes 18,041 cycles with 9,067 orders, 9,429 reports and 4,565 updates
(about 3 s), and passes in the two-state simulator built as sign-off builds
the bench. The posted run and the twelve runs of the design pass there too.
None of the runs has been made in the four-state simulator on the release
1.1 RTL.

In the four acknowledge-reset cases of ``test=reset_access``, ``ctl_ack``
held through each reset, rose once and fell after ``ctl_req``, and the reads
gave 0 for 0x800 and 0x128 for entry 5. The same cases fail on the control
port as it was before the fix of R22 (each (*d*, *L*) alone, with ``ctl_ack``
low after the reset while ``ctl_req`` is high), and on a copy that sends the
request on while ``ctl_ack`` is high and clears the done flag in the main
reset (the halt read gives 1): both trials in the four-state simulator, on
copies outside the repository.

The counts cover the whole run, transfers before a reset included. On the
RTL of 02:56, before the best appends and the workload judgement were added,
every run also passed in Verilator with seeds 3 to 7, and the reset, publisher and
management reset runs passed with ready down to 5% on both lanes and credit
delays of up to 60 cycles (with a cycle limit of 400,000).

.. list-table:: Throughput figures
   :header-rows: 1

   * - figure
     - first RTL run
     - final run
     - goal
   * - ``cluster_orders_per_cycle``
     - 0.470
     - 1.000
     - 1.0
   * - ``cluster_reports_per_cycle``
     - 0.941
     - 2.000
     - 2.0
   * - ``cluster_random_orders_per_cycle``
     - 0.398
     - 0.987
     -
   * - ``cluster_random_reports_per_cycle``
     - 0.776
     - 1.967
     -

The bench offers at most one order a cycle, so 1.0 and 2.0 are the highest
figures that the workload can show. In the first run ``ord_ready`` was low on
1,060 of the 2,000 cycles of the window, with both readys high and every
credit returned in the next cycle. In the final run it was never low in the
rotation workload and low on 9 cycles in the random one.

For about half an hour between these runs the RTL hung in the random, remap,
lanes and publisher runs. In each, one core stopped completing commands with
nine of them outstanding (the full command queue and one more), the ingress
then stopped behind it, and the run failed on its progress limit. The cluster
registers showed the stopped core. In the lanes run, core 2 had completed 48
commands against the 57 dispatched to it, and its next command was a sell of
instrument 73 at 1003 that should have rested behind the best ask. The core
testbench failed in the same way at that time. A later change to the core
removed the hang.

In the reset runs the cluster took an order at each of the first three edges
at which ``rst_n`` was low, and ``ord_ready`` rose 296 cycles after each reset
ended (297 in the runs of 04:25, also after the 2-cycle resets). At the
3-cycle reset the publisher held 8 updates. The read made during the long
reset completed 119 cycles after ``rst_n`` rose (99 and 122 for the two reads
at 04:25). After a 2-cycle reset ``ord_ready`` was still high at the first
edge after ``rst_n`` rose, which Interface allows, since the domain enters
reset up to 3 cycles after ``rst_n`` falls. The bench first failed on it and
now judges ``ord_ready`` only from the fourth edge after the fall. With an
earlier RTL, one report arrived at the fourth edge after ``rst_n`` fell and one
update at the fifth, after a 3-cycle ``rst_n`` had risen again. Both were the
expected reports of the traffic before the reset. The bench first treated
every transfer after ``rst_n`` rose as traffic of the restarted cluster and
failed on them. It now allows the windows described under Checks, because
Interface doesn't say when the outputs stop after ``rst_n`` falls.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage and mutant checks were run four times: on the committed
RTL and bench as they were at 02:06, on the working tree at 02:33 with the
new cases but without the level chains, on the working tree at 02:51 (with
changes to the top modules in progress) with the level chains, and at 03:16
on the RTL committed at 03:04 with the cases and bench described above.

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - committed RTL, bench as found
     - 21 of 30 (fails the bar of 85%)
     - 14 of 20
     - 97.7%
     - 96.0%
   * - working tree, new cases
     - 27 of 30
     - 15 of 20
     - 98.7%
     - 97.4%
   * - working tree at 02:51, level chains
     - 25 of 30 (fails)
     - 16 of 20
     - 98.2%
     - 96.8%
   * - committed RTL, final cases
     - 27 of 30
     - 14 of 20
     - 98.2%
     - 96.8%
   * - RTL of 03:48, acknowledge resets and settle (04:25)
     - 27 of 30
     - 16 of 20
     - not run
     - not run
   * - final RTL, whole sign-off of run T13
     - 27 of 30
     - 14 of 20
     - 98.3%
     - 97.1%
   * - release 1.1 RTL, mutant check of run T14 (posted run included)
     - 26 of 30
     - 15 of 20
     - not run
     - not run

The bars are 85% and 70% of the mutants and 90% of lines and branches. The
third run failed the first bar because the changes to the top modules moved
the draw, and the best appends and the workload judgement were added for its
new survivors. The fourth run passes both bars, the control mutants at exactly
70%. The run of 04:25 (design, bench and mutant checks only) passes them at
90% and 80%. Its seven survivors are all of kinds listed below: the
``S_DELETE_KEY`` levels address in core 6, the book merge's bit 1 of the
wrap-around pick, ``a_next_valid`` in core 1, ``crosses`` for
``find_record`` in core 5, ring entry 0 of a report FIFO, the reset of
``a_ptr`` and ``moved`` in ``CHECK`` in core 4. None lies in the control
port, so the new cases were given no further test. The RTL was changing during these runs, so each draw holds mutants that
earlier runs didn't have.

The whole run of T13 passes both bars, the control mutants at exactly 70%.
Six of its nine survivors are of kinds listed below (the ``S_DELETE_KEY``
levels address in core 6, bit 1 of the book merge's wrap-around pick,
``a_next_valid`` in core 1, ``crosses`` for ``find_record`` in core 5, ring
entry 0 of a report FIFO, the reset of ``a_ptr`` in core 4). The early
reject's branch stuck at 1 for ``moved`` in ``CHECK`` in core 4 is of the
kind of ``moved`` in ``CHECK`` below. Two were new: ``level_room[1]``
inverted in core 4, and bit 0 of one posted entry's price not written in core
2. The run ``test=posted`` was written for them. Copies of the RTL outside
the repository, each with one mutant made by hand and limited to its instance
by a compare of the ``%m`` path, fail it in Verilator and in the four-state
simulator, as listed below. The copies hold the bit at its old value whenever
the mutated write is made, which is what the stuck select does. In Verilator
the same run also fails copies with ``level_room[0]`` inverted in core 0 and
``level_room[1]`` in core 1, and with the write from ``DECIDE`` mutated for
bid entry 1 in core 7 and ask entry 1 in core 5. The sign-off mutant run has
not been repeated with the new run.

The mutant check of T14, on the release 1.1 RTL, passes both bars at 26 of
30 and 15 of 20 and left nine survivors. Six are of kinds listed below: bit
1 of the book merge's wrap-around pick, the ``S_DELETE_KEY`` levels address
in core 6, ``a_next_valid`` in core 1, ring entry 0 of a report FIFO, the
reset of ``a_ptr`` in core 4 and the early reject's branch for ``moved`` in
core 4. Three lie in logic new in release 1.1: the opcode compare of
``same_book_pop`` in core 5, the entry count compare of ``kept_match_pos``
in the bid tree of core 2, and the cancel branch that feeds ``move_best``
in core 7. The run ``modify_chains`` was written for them and checked on
copies of the RTL outside the repository, each with one mutant made by hand
and limited to its instance by a compare of the ``%m`` path, all in the
two-state simulator.

.. list-table::
   :header-rows: 1

   * - copy
     - earlier 13 runs
     - ``modify_chains``
   * - core 5, bit 126 inverted in the opcode compare of ``same_book_pop``
     - pass
     - pass, 18,041 cycles as on the real RTL
   * - core 2 bid tree, entry count compare of slot 0 (``a_count > 1``)
     - pass
     - pass
   * - the same, slot 1 (``a_count > 0``)
     - pass
     - fails with ``cycle 471: update of core 2 differs`` (instrument 73
       shows no bid where the model has 999 x 4)
   * - the same, slot 2 (``a_count > 3``)
     - pass
     - pass
   * - the same, slot 3 (``a_count > 2``)
     - ``test=reset_access`` fails with ``update of core 2 differs``
     - fails with ``cycle 1128: update of core 2 differs``
   * - core 7, ``move_best`` loaded by a cancel that finds a MOVE ready
     - pass
     - pass

The sign-off mutant run has not been repeated with the new run, so the
bars of T14 stand at 26 of 30 and 15 of 20. No new test was found for the
four survivors of all modules, so the count of 27 of 30 that T13 reached
is not regained.

With the clock gates of release 1.2 (best prices and top, commit 20d5262)
the mutant check catches 25 of 30 and 14 of 20 (70.0%, at its bar), with
98.4% of lines and 97.4% of branches, so the first bar is missed and listed
in ``signoff/pending``. The draw follows the text of each expression, and the
gates changed the text of several units. Three survivors of all modules are
of kinds listed below (17, 26 and 29). Two are new in this draw, and no
cluster case was found for them.

- Survivor 15, ``req_sync`` stuck at 1 where the control port marks an
  access as abandoned. The flag matters only when the request falls during
  an access and rises again before it ends. The bench drops ``ctl_req``
  before its acknowledge only in its management-reset event, on a read of
  the sequence register that the main domain finishes in 2 to 3 cycles, and
  the request then stays low for at least 70 cycles. Coverage shows the
  abandon branch never reached. A test needs a bench that drops and raises
  the request within one access, and the bench is locked.
- Survivor 24, bit 126 inverted in the opcode compare of ``same_book_pop``
  in core 5, which lets a NEW take the early dequeue meant for a MODIFY
  after a best write of its book. The NEW then reads the book's working
  copy, which every best write has reached, so only cycle counts change
  (cycles per modify 7.92 to 8.03 in the core bench, all runs passing, with
  the mutant in every core).

The whole run of T20, on the RTL with the repairs of the level write, the
book merge's reset and the two throughput streams, caught 24 of 30 mutants
(one of them by a hang) and 13 of 20 control mutants, below the bars of 85%
and 70%. Survivors 0 (the same-book dequeue's opcode bit, as survivor 24
above), 15 and 17 are of kinds judged above. Of the other ten, nine lie in
a core's tree or match unit (among them the fast INSERT's free-list term, the
kept leaf's match positions and the insert-behind-search pass term) and one
in a report buffer's gate enable of pair 2's merge. They were not judged or given
a better test, and both bars are listed as open.

A third candidate of an earlier draw of the same release, ``next_find_go``
stuck at 0 in core 5, sends a second search for a command whose search was
already issued. All core and cluster runs pass with it in every core, with
only slower cycle counts (7.52 to 7.98 cycles an order). These were judged
from the RTL and from copies with the mutant in every core, not proved.

Most survivors lay in the cores, where the cluster runs had no collisions,
full tables or reset reads. The mutants are drawn per instance, so every
new case is made once in each core. The survivors and what was done about
them are listed below. A mutant marked as unobservable was judged so from the
RTL, not proved.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - action
   * - core 2 hash: bank of a new entry inverted in bit 0
     - killed by the hash groups of the directed run
   * - core 0 book: owner of one book not reset
     - killed by the book information reads after the first reset
   * - report arbiter: credit for the reject buffer inverted
     - killed by the burst of 40 cluster rejects in the lanes runs
   * - dispatch: entry 193 written by every table write
     - killed by the table sweep of the directed run
   * - core 2 match: ``store_full`` stuck at 0
     - killed by the full tables (status 4 with reason 12)
   * - core 4 match: level count compare inverted in ``level_known``
     - killed by the full tables (a new best right behind a cancel that
       empties a level at 256 levels)
   * - core 4 match: ``level_room[1]`` inverted (run T13)
     - killed by ``test=posted``. Below 255 ask levels (254 with a second
       request queued) the mutant only makes a new best ask wait until the
       tree is idle. Above, it lets the ask decide on a level count that a
       posted request is still changing. A posted delete had already lowered
       the count when the ask decided, so a new best right behind a cancel
       at 256 levels rests in both. A posted
       insert raises the count only as it answers, so at 255 levels a second
       new best right behind a first one rests in the mutant and must get
       status 13. The copy fails with ``cycle 9572: update of core 4
       differs`` (instrument 144 shows an ask of 1950 x 2) and passes the
       twelve other runs.
   * - core 2 match: bit 0 of ``entry_price[1][0]`` not written (run T13)
     - killed by ``test=posted``. As Yosys reads the RTL (``read_slang``),
       ``entry_price[0][0]`` is bits 63:48, so bit 16 is bit 0 of the ask
       side's entry 0. The entry's price becomes the book's best price when
       a posted insert of a new best completes. The insert is posted from
       ``CHECK``, ``DECIDE`` or ``REST``, each with its own write of the
       array. From ``DECIDE`` it is posted only by a new best whose ID hits a
       tag and that waits for the level count at 255 or 256 levels, which
       none of the twelve earlier runs reached. The copy with the write from
       ``CHECK`` mutated fails all twelve earlier runs, the one for ``REST``
       six of them. The copy for ``DECIDE`` passes all twelve and fails the posted run with
       ``cycle 9302: lane 0: report 669 of core 2 differs`` (a one-lot buy
       at 1896 finds the ask at 1897 and gets status 13 instead of a fill),
       so the survivor is taken to be that write.
   * - core 6 match: ``found_near`` stuck at 1 for the new best tail
     - killed by the level chains of the directed run
   * - core 6 book: one side's tail loaded from the other side
     - killed by the best appends of the directed run
   * - core 4 command queue: overflow flag stuck at 0
     - unobservable in the cluster: a core gets a command only with a
       credit, so its queue never overflows
   * - book merge: pair 0 left out of the wrap-around pick
     - unobservable as a fault: it changes only which of several waiting
       pairs goes first, and the order of updates of different cores is
       free. A lone pair 0 is still picked, by the default value.
   * - report FIFO: ring entry 0 loaded while the FIFO is empty
     - unobservable: the word goes to the head register, and the loaded
       entry is free and written again before it is read
   * - core 6 bid tree: ``S_DELETE_KEY`` confused with ``S_LINK_WRITE`` for
       the levels address
     - unobservable: in ``S_DELETE_KEY`` the default address, the request
       level, equals the deleted level, and ``S_LINK_WRITE`` doesn't enable
       the levels RAM
   * - core 1 ask tree: ``a_next_valid`` also loaded in ``S_READ_RECORD``
     - unobservable: every path that reads it loads it first
   * - core 4 ask tree: reset of ``a_ptr`` lost
     - unobservable: ``a_ptr`` is loaded before every use
   * - core 4 match: ``moved`` not set when a modify is decided in
       ``CHECK``
     - unobservable: a modify's level search walks a tree that holds the
       order, so it can't have ended by ``CHECK``
   * - core 2 bid tree: key compare of ``reuse_path`` stuck at 1, and core 0
       ask tree: ``path_valid`` stuck at 1
     - not killed. A trial with 24 levels a side in two books of every core
       and 900 cancels and new orders at the best and other prices didn't
       fail them. A kept path is used only by an insert, which the match
       unit issues right after the search of the same key or for a new
       best price.
   * - core 5 match: ``crosses`` inverted for ``find_record``
     - not killed by the level chains, which rest orders back to back at
       existing levels
   * - core 0 bid tree: ``a_prev`` in the write path, core 4 match:
       ``moved`` in ``CHECK``, report FIFO entry 0 (last run)
     - unobservable, for the reasons given in Verification for the
       previous-leaf links and above for ``moved`` and the ring entry
   * - core 1 ask tree: ``p_ptr`` on insert, core 2 match: reset of
       ``pend_rsp_key``, core 5 match: ``found`` inverted for
       ``find_record``, core 5 command queue: ``pop`` stuck at 1 for
       ``cmd_side``, core 1 match: a compare inverted in ``early_go`` (last
       run)
     - drawn only in the last run, on RTL that changed while it ran, and
       not examined
   * - report arbiter: lane 1 never takes one source as its second report
     - not killed. It costs throughput only: the random workload fell from
       0.987 to 0.984 orders a cycle, which is not judged, and the rotation
       workload kept its goals, which now are.
   * - book merge: bit 1 of the wrap-around pick stuck at 1
     - judged equivalent from the mutated netlist of the release run of
       T16. The mutant forces bit 1 of the value that the stage of pair 1
       passes on when pair 1 does not wait. That value comes from the
       stages of pairs 2 and 3 (the stage muxes of pairs 0, 1 and 2 take the
       constants 0, 1 and 2 on their other inputs), so its bit 1 is 0 only
       when neither pair waits. With
       pairs 0 and 1 empty too nothing is sent, and the pick is read only
       when something is sent. The argument rests on reading the chain's
       muxes as the RTL's stages. It was not proved, because sign-off's
       equivalence search for survivors does not run at this size.
   * - core 5 match: bit 126 inverted in the opcode compare of
       ``same_book_pop`` (T14)
     - not killed, and taken to change timing only. The compare accepts a
       new order in place of a modify, so a modify queued right behind a
       best write of its book waits for the ahead registers, and a new
       order there is dequeued from the working copy. The working copy
       follows every best write of its book, so the new order sees the same
       book as it would a cycle later, and only starts its level search in
       ``LOOK`` instead of at the dequeue. The earlier runs already reach
       the case in core 5 (24 such modifies and 192 such new orders over the
       twelve runs, none in the posted run), and ``modify_chains`` reaches
       it 122 and 118 times, with the same cycle count as the real RTL. The
       bench judges no modify throughput, so no run can fail it.
   * - core 2 bid tree: bit 0 of the constant in the entry count compare
       of ``kept_match_pos`` (T14)
     - killed by ``modify_chains`` if the mutant lies in the compare of
       slot 1, where a stale slot-1 entry of a one-key leaf is taken as
       the moved level. The slot 3 reading fails ``test=reset_access`` and
       so is not the survivor. In slots 0 and 2 the mutant misses the match
       in a leaf of one or three keys, so ``move_ok`` is false, the tree
       refuses the MOVE and the match unit unlinks and rests the order as
       for any refused MOVE, with the same reports and updates. Those two
       readings are unobservable except as cycles.
   * - core 7 match: ``cmd_op == OP_CANCEL`` stuck at 0 for ``move_best``
       (T14)
     - unobservable: a cancel then loads ``move_best`` when a MOVE is
       ready, but ``move_best`` is read only in ``V_WAIT``, which is entered
       only through the MOVE issue, which loads it. The copy loads it once
       in each of ``test=random``, ``test=random,seed=2`` and
       ``test=reset``, and passes every run.

Limits
------

The bench can't see the point where the synchronized reset reaches the
ingress, so orders taken in the first three edges of a reset are allowed and
treated as lost. A run checks that none of them is answered after the reset,
not that the cluster never took them.

Reports of different cores, and cluster rejects against core reports, may
come in any order, and the bench doesn't check their relative order.

Full tables are reached only at the end of the directed run, once in each
core, with one book of each core at the edge. The posted run reaches 256
levels a side in every core, with one order a level and no full order store.
Hash collisions in the cluster runs use one group of IDs per core. The
deeper cases stay with the core testbench.

Only ``NUM_CORES`` = 8 is simulated. Rejects for an absent core, and the
information register for 4 or 6 cores, are not exercised.

Only the rotation workload is judged against the goals. The random
workload's figures are printed, not judged. Elsewhere a cluster that is
correct but slow passes the bench, except for core 0's modify stream in the
timed run. That run's bound is the time of three control accesses, about
94 cycles each, so a change to the control port's latency moves it. It
allows about 9.3 cycles a modify over the 30, not 8, and it judges one core with a
full queue, not the rotation, in which a core at the offered rate of one
order every 8 cycles has no queue to search ahead from.

The access abandoned by a management reset is always a read. Whether a write
cut short by that reset takes effect is not tested, because Interface leaves
it open.

The main reset after an acknowledge is made at four offsets and widths, for
one table write followed by one change of fields to a core register write.
A reset after the copy and before the access is done (made again, possibly
twice) is not aimed at, as the bench can't see when the copy happens.
Level counts are read 64 cycles after the last report, so counts that
settle late but within that time pass.

The order of a core's reports against its updates is not checked, because
they leave on different ports.
