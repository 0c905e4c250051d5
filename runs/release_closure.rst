Release 1.1 closure
===================

The release 1.1 RTL (one MOVE a modify, runs/core_throughput.rst) was built
at both levels in the working build folder, not yet from a fresh clone.

Core, run C10
-------------

``make signoff-core SIGNOFF_ARGS=--record`` on C10 gave SIGNOFF PASS: 27
checks pass, and the two modify goals that release 1.0 left open are met.

.. list-table::
   :header-rows: 1

   * - figure
     - C9 (release 1.0)
     - C10
   * - modify, mixed and one book (cycles)
     - 20.2, 24.0
     - 7.92, 7.15
   * - workload (cycles an order)
     - 7.74
     - 7.52
   * - sign-off setup, hold (ps)
     - +6.6, +6.2
     - +12.0, +6.5
   * - power on the workload (mW)
     - 111.6
     - 113.5
   * - cells after synthesis, registers
     - 59,015, 12,538
     - 61,383, 12,718
   * - mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - lines, branches
     - 99.4%, 98.6%
     - 99.5%, 98.95%
   * - static drop VDD, VSS
     - 0.35%, 0.32%
     - 0.29%, 0.35%

Two of the four control survivors are new, both in the tree:
``after_key[1]`` stuck at 0 in the successor compare of ``u_ask_tree``, and
``read_count[2]`` stuck at 1 where ``u_bid_tree`` takes a node index. They
have no better test yet. The other two are of kinds listed for release 1.0
(``rest_now`` and bit 192 of a posted entry's word).

The placed utilization is 65.8% against the 62% of the specification (the
floorplan check allows 3 points, and release 1.0 stood at 64.7%). The
outline is frozen, and the modify path added about 380 um2 of cells at
synthesis. The miss stands in ``signoff/pending`` as ``floorplan_targets``;
no attempt to recover the area has been made yet.

Cluster, run T14
----------------

The cluster was built on the C10 views. Sign-off's slack check
(``--only slack,clocks``) fails one item:

::

    fail setup/func/SS: -0.081707 ns (at least 0), scan_lockup_in_6/Q to
    u_core3/scan_in[0]; 8 of 56636 endpoints miss

The eight paths run from the top's lockup latches, opened by the falling
edge, into ``scan_in[0]`` of each core. The core's timing view keeps the
shift paths (``scan_en`` free when the view is written), and in C10 the
setup of ``scan_in[0]`` in that view is +86 ps, against -24 ps in C9. The
stitch deals clock leaves out in bands from south to north, and chain 0 now
starts at ``cfg_wdata_q[22]``, 110 um south of the scan ports, which all sit
at the north end of the spine-facing edge. Its first hop took 237 ps through
the repair's inverters, against a clock 205 ps into the core.

A strong buffer at the port's buffer for a far chain head was tried in a
separate build folder: the view's setup at ``scan_in[0]`` fell to +36.5 ps,
which would still leave about 45 ps to find, so it was not kept. The
cluster stage of that build stopped on a procedure name it shared with the
cluster's scan script, since fixed in the trial. The next step is a chain
head chosen near its scan port, or the view written so that the top's
functional timing does not take the shift paths. The flow also reported a
port-register window of 44.8 ps at T14 (31.1 ps at T13).

The cluster's mutant check on the release 1.1 RTL (``--only mutants``, with
the extra bench run ``posted``) passes the sign-off bars: 26 of 30 and 15 of
20 (release 1.0, T13: 27 of 30 and 14 of 20). Its survivors include three in
the new core logic (the opcode compare of ``same_book_pop`` in core 5, the
entry count compare of ``kept_match_pos`` in core 2, and ``move_best``'s
condition in core 7) and the reset of a tree's ``a_ptr`` in core 4; none has
a better test yet. The clocks check passes (16 of 16).

Not run yet on the release 1.1 RTL: the cluster's whole sign-off, flat
timing, ``make own-checks``, the release runs and ``make signoff`` from a
fresh clone.
