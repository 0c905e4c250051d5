A search made ahead that is dropped when its tree is busy
=========================================================

A fault in the match unit that only slows the core passed every test of CI on
commit ``fcd6ffc``. It inverts the condition that marks the queue head's
search made ahead as taken by its tree (``rtl/mce_core_match.sv``, the
``early_taken`` load under "search ahead for the queue head"):

.. code-block:: text

   -      if (early_valid && tq_valid[early_held] && tree_req_ready[early_held]) begin
   +      if (!(early_valid && tq_valid[early_held] && tree_req_ready[early_held])) begin

A search that waits for a busy tree is then taken for stale, and the head
searches again once the command before it ends. Reports and updates keep
their contents and order, so every bench run passed. The figures showed it,
but a figure is judged only by the goals check of a whole sign-off run, and
sign-off's mutant and CI steps count a run that fails, nothing else.

Bench figures of the core with and without the fault, from the two-state
simulator on the RTL of ``fcd6ffc`` (every run printed ``BENCH PASS``):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - with the fault
   * - ``regress_behind_deep`` (same-side, height 7)
     - 7.772
     - 10.439
   * - ``regress_behind_books``, ``behind_full``, ``same_behind``
     - 6.482, 6.421, 5.963
     - 8.641, 8.358, 7.736
   * - ``modify``
     - 7.833
     - 9.059
   * - ``regress_modify_deep7``, ``_deep224``, ``_deep248``
     - 7.875 (8.000 in one book)
     - 11.479 (11.500)
   * - ``workload``
     - 6.998
     - 7.150
   * - cluster runs, all fifteen
     - pass, figures unchanged
     - pass, figures unchanged

The cluster's workload deals one order to a core every 8 cycles, so no core
queue holds a head to search ahead for, and its figures did not move.

Fix: timed reads
----------------

The locked benches fail a run only on a wrong or missing transfer, a register
read that differs, a watchdog or, in the cluster, the rotation workload's
goals. A register read made a fixed time after a stream is the one way left
to fail a slow core.

- Core, regress runs ``timed_behind`` and ``timed_modify``
  (``model/gen_timed.py``): after each window of 96 buys behind the best bid,
  or 96 modifies at height 7, the bench idles 75 cycles and reads the
  commands counter, which samples it 79 cycles after the last send (8
  queued commands at 8 cycles and 15 for the last acknowledge).
- Cluster, extra bench run ``timed``: 30 modifies at height 7 offered to
  core 0 alone, then reads of core 0's fills, rejects, errors and commands;
  the commands read reaches the core 290 to 300 cycles after the window's
  first modify.

Spans from a copy of each bench that printed the cycle of every send,
report and register access (copies not kept), for the last send to the
last acknowledge (core) and the first modify at core 0 to its 30th
acknowledge (cluster):

.. list-table::
   :header-rows: 1

   * - run
     - bound
     - RTL
     - with the fault
   * - core ``regress_timed_behind``, 4 windows
     - 79
     - 48, 64, 60, 60
     - 60, 100, 96, 96
   * - core ``regress_timed_modify``, 8 windows
     - 79
     - 69 to 71
     - 99 (one book), 106 (alternating)
   * - cluster ``timed``, 6 windows
     - 290 to 300
     - 242 to 246
     - 345 in the first window

The fault is kept as ``tests/faults/search_ahead_taken.patch`` and named in
both sign-off configurations. Sign-off's faults check plants it in a copy of
the project: at the core the bench check must fail (it did, at
``regress_timed_behind``), at the cluster ``make cluster-timed`` must print
the failed read of core 0's commands counter (it did). CI now runs the
faults check at both levels.

Sign-off's function checks on 2026-12-26, RTL of ``fcd6ffc`` with these
cases and configurations (``--only lock,design,bench,coverage,mutants,faults``
at each level, then ``--only faults`` at the cluster once its fault's test
became ``make cluster-timed``; the first cluster run failed its faults check
because the bench check does not play the extra bench):

.. code-block:: text

   mce_core
   PASS  bench        15 of 15 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  faults       1 of 1 items passed, 26 s
   mce_cluster
   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 154 s
   OPEN  mutants      0 of 2 items passed, 1045 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   FAIL  faults       0 of 1 items passed, 74 s
           fail search_ahead_taken: no item of bench went from pass to fail
   PASS  faults       1 of 1 items passed, 8 s

The core's mutants are 27 of 30 and 16 of 20, the cluster's survivors are
those of the listed rows of ``signoff/pending`` (T22's draw), and coverage
is 99.7% and 99.1% at the core and 98.0% and 97.0% at the cluster (lines
and branches, the design's own bench).

CI and whole runs: ``.ci/run`` passed on a clean clone of commit ``e1ba92b``
with an empty home folder (21 steps pass, ``floorplan_targets`` fails as
listed, 44 minutes); its flow rebuilt the layouts of C29 and T22 to the same
figures (core setup +13.2 ps, hold +5.9 ps; cluster +27.3 ps, +5.9 ps). On
that build ``make signoff-core`` and ``make signoff-cluster`` gave:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 104 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   OPEN  ir           0 of 2 items passed, 1386 s
           fail drop/VDD: 4.915 % (at most 2), 34.4 mV at u_core3 (475.586, 392.901)
           fail drop/VSS: 3.591 % (at most 2), 25.1 mV at u_core1 (475.586, 552.069)
   OPEN  mutants      0 of 2 items passed, 2936 s
   PASS  faults       1 of 1 items passed, 11 s
   SIGNOFF OPEN mce_cluster (not signed off): 28 passed; open: mutants, ir; not applicable: lock, frozen, antenna, rebuilt

The clone lies outside the project's own folder, so the lock check found
nothing to compare there. The drop rows ('tool:') were tried again and read
as before.

Not done: no layout input changed, so C29 and T22 stand as the layouts. The timed bounds are
looser than 8 cycles a command (79 cycles for 9 commands, about 9.3 cycles a
modify in the cluster), and the cluster's bound rests on the control port's
access time.
