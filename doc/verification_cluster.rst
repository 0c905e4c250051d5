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
       stretched reset and 256 of hash clearing)
   * - reports after reset
     - a report taken later than the fourth edge after ``rst_n`` falls must
       come from the restarted cluster
   * - updates after reset
     - an update taken later than 16 cycles after ``rst_n`` rises must come
       from the restarted cluster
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
before the reset, even when ``rst_n`` has risen again after a short pulse. The
publisher's link logic is modelled as reset with the cluster, that is until 16
cycles after ``rst_n`` rises. Updates that arrive until then must match the
updates expected from before the reset, and they are discarded and earn no
credit. Whatever was expected from before the reset and has not arrived by
the end of these windows is dropped.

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
       nothing.
     -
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
     - 500 of the 1,628 commands are orders that cross up to several
       levels (1,102 executions in all). Ready is 35% on lane 0 and 60% on
       lane 1, each held for runs of 1 to 8 cycles, so one lane often stalls
       while the other takes.
     - R4
   * - ``+test=publisher``
     - the publisher withholds credits for 600 cycles from the start and
       for 300 cycles in mid-traffic, and must then hold exactly 8 updates.
       Credits come back after 1 to 20 cycles otherwise. One credit beyond 8
       sets error bit 0, which is read, cleared and read again. A third hold
       then shows that the extra credit was not counted.
     - R16
   * - ``+test=reset``
     - ``rst_n`` low for 3 cycles after 350 orders, with slow credits so
       that the publisher holds updates, then an order and a read of a
       rewritten table entry from the first cycle after the reset. A credit
       hold then shows that the restarted cluster holds exactly 8 publisher
       credits. A second reset of 24 cycles follows after 250 more orders.
       Nothing from before a reset may arrive after the reset windows
       given above.
     - R6, R7, R16, R17
   * - ``+test=reset_access``
     - a read of a rewritten table entry started while ``rst_n`` has been
       low for about 40 cycles. It must not complete while ``rst_n`` is low
       and must return the entry's reset value.
     - R6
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
       cycles of warm-up.
     - R5
   * - ``+test=workload_random``
     - as the workload, with each buy for a random instrument. Prints
       ``FIGURE cluster_random_orders_per_cycle`` and
       ``FIGURE cluster_random_reports_per_cycle`` for information.
     -

Latencies inside the cluster are measured by a separate script, not by this
testbench.

Results
-------

All twelve runs pass in Verilator (``--binary --timing``) and in the
four-state simulator, on the RTL as it stood when this page was written. Both
simulators gave the same verdict and the same figures for every run. The
twelve Verilator runs take about 11 seconds together, process
start included.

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
     - 15,820
     - 192
     - 216
     - 80
     - pass
     - pass
   * - ``test=random``
     - 9,286
     - 1,500
     - 1,913
     - 808
     - pass
     - pass
   * - ``test=random,seed=2``
     - 9,263
     - 1,500
     - 1,913
     - 808
     - pass
     - pass
   * - ``test=remap``
     - 15,326
     - 619
     - 792
     - 415
     - pass
     - pass
   * - ``test=lanes``
     - 10,520
     - 1,628
     - 2,730
     - 1,003
     - pass
     - pass
   * - ``test=lanes,seed=2``
     - 10,638
     - 1,628
     - 2,730
     - 1,003
     - pass
     - pass
   * - ``test=publisher``
     - 9,145
     - 950
     - 1,257
     - 563
     - pass
     - pass
   * - ``test=reset``
     - 9,333
     - 1,083
     - 1,199
     - 627
     - pass
     - pass
   * - ``test=reset_access``
     - 7,735
     - 600
     - 723
     - 401
     - pass
     - pass
   * - ``test=mgmt_reset``
     - 8,229
     - 900
     - 1,135
     - 524
     - pass
     - pass
   * - ``test=workload``
     - 6,419
     - 3,056
     - 5,856
     - 3,056
     - pass
     - pass
   * - ``test=workload_random``
     - 6,466
     - 3,056
     - 5,856
     - 3,056
     - pass
     - pass

The counts cover the whole run, transfers before a reset included. Every run
also passed in Verilator with seeds 3 to 7, and the reset, publisher and
management reset runs passed with ready down to 5% on both lanes and credit
delays of up to 60 cycles.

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
     - 0.996
     -
   * - ``cluster_random_reports_per_cycle``
     - 0.776
     - 1.980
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
ended. At the 3-cycle reset the publisher held 8 updates. The read made
during the long reset completed 119 cycles after ``rst_n`` rose. With an
earlier RTL, one report arrived at the fourth edge after ``rst_n`` fell and one
update at the fifth, after a 3-cycle ``rst_n`` had risen again. Both were the
expected reports of the traffic before the reset. The bench first treated
every transfer after ``rst_n`` rose as traffic of the restarted cluster and
failed on them. It now allows the windows described under Checks, because
Interface doesn't say when the outputs stop after ``rst_n`` falls.

All runs together reach 97.0% of the points of Verilator's line coverage
(lines and branch arms) of the RTL, merged over all instances of a module.
Every top module reaches at least 95%. This is Verilator's count, not that of
the sign-off coverage check.

Limits
------

The bench can't see the point where the synchronized reset reaches the
ingress, so orders taken in the first three edges of a reset are allowed and
treated as lost. A run checks that none of them is answered after the reset,
not that the cluster never took them.

Reports of different cores, and cluster rejects against core reports, may
come in any order, and the bench doesn't check their relative order.

The directed run covers none of the rejects 11, 12 and 13 and no status 4.
The core testbench covers them, and the cluster only passes them through.

The run lengths stay short for simulation time, so no core holds more than
83 resting orders in any run, and no side or order store is ever full.

Only ``NUM_CORES`` = 8 is simulated. Rejects for an absent core, and the
information register for 4 or 6 cores, are not exercised.

The workload figures are printed, not judged. A cluster that is correct but
slow passes the bench, and only the sign-off goals catch it.

The access abandoned by a management reset is always a read. Whether a write
cut short by that reset takes effect is not tested, because Interface leaves
it open.

The order of a core's reports against its updates is not checked, because
they leave on different ports.
