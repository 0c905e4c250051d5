=================
Integration notes
=================

The matching cluster ``mce_cluster`` is handed to chip integration as one hard
block. Its bounding box is 537.408 x 678.208 um. The northeast corner of the
box, 247.68 um wide and 40 um deep, is a notch that is not part of the
cluster and holds the order gateway. The cluster without the notch covers
0.3546 mm². These figures follow the current core, and the derivation of the
outline and the size of the cluster as last routed are given in Albite-MCE
specification, section "Sizes and margins". The cluster contains eight hardened
cores ``mce_core`` and 112 SRAMs, and uses M1 to M7 for signals and M8 and M9
for its power grid. The chip routes no signal over the cluster.

The formats, handshakes and registers of every port are given in Interface.
The outline, the clock structure and the power grid are given in Albite-MCE
specification, sections "Floorplan", "Clock structure" and "Power grid".

Ports and faces
===============

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - face
     - clock
     - budget outside the cluster
   * - gateway orders
     - ``ord_valid``, ``ord_data[127:0]`` in, ``ord_ready`` out
     - 130
     - notch south face, from 1 um east of the inner corner, M5
     - ``clk``
     - 300 ps input delay, 340 ps output delay
   * - gateway reports
     - ``rpt0_valid``, ``rpt0_data[127:0]``, ``rpt1_valid``,
       ``rpt1_data[127:0]`` out, ``rpt0_ready``, ``rpt1_ready`` in
     - 260
     - notch west face, from about 1.2 um above its foot, M4 and M6
     - ``clk``
     - 300 ps input delay, 340 ps output delay
   * - publisher
     - ``book_valid``, ``book_data[95:0]`` out, ``book_credit`` in
     - 98
     - south edge, centred on the foot of the spine, M5
     - ``clk``
     - 380 ps output delay, 380 ps input delay
   * - control
     - ``mgmt_clk``, ``mgmt_rst_n``, ``ctl_req``, ``ctl_we``,
       ``ctl_addr[11:0]``, ``ctl_wdata[31:0]`` in, ``ctl_ack``,
       ``ctl_rdata[31:0]`` out
     - 81
     - north edge, west part, east of the scan pins, M5
     - ``mgmt_clk``
     - 5 ns input and output delay
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - north edge, at the head of the spine, M5
     -
     -
   * - scan
     - ``scan_en``, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
     - 35
     - north edge, from 4 um east of the west corner, M5
     - mode ``shift``
     -

The pins of the two notch faces stand 0.096 um back from the notch. The
place, layer and pitch of each group, and the length of face it takes, are
given in Albite-MCE specification, section "Sizes and margins".

Every gateway and publisher output leaves a flip-flop next to its pin, and
every such input goes straight into one, except ``rpt0_ready`` and
``rpt1_ready``. These two are used in the cycle in which they arrive, so the
gateway must drive them from its own flops within the 300 ps input delay.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - the chip's main clock
     - 851 ps (1.175 GHz)
     - enters at the head of the spine; the gateway and the publisher run on
       it
   * - ``mgmt_clk``
     - the management controller's clock
     - 10 ns
     - asynchronous to ``clk``; no phase relation is needed

In mode ``shift`` both clocks run at 10 ns. Every top register of the cluster
sees one target clock latency, which the cluster's Liberty views give. The
chip's clock tree must deliver ``clk`` to the gateway's and the publisher's
port registers at that latency, because the budgets above assume that both
sides of each port share one clock edge.

Resets
======

``rst_n`` and ``mgmt_rst_n`` are asynchronous, active low, and synchronized
inside the cluster. They are independent, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - seen at the ports
   * - ``rst_n``
     - books, dispatch table, counters, credits, sequence number
     - the control port front end
     - ``ord_ready`` low from the first cycle of the reset until every
       present core has cleared its hash and returned its credits; transfers
       in flight are lost
   * - ``mgmt_rst_n``
     - the control port front end and its synchronizers
     - books, dispatch table, counters
     - an access in progress is abandoned

The top holds its reset for at least 16 cycles after ``rst_n`` rises, and each
core then clears its hash in 256 cycles. ``ord_ready`` therefore stays low for
at least 272 cycles after ``rst_n`` rises. The gateway must wait for
``ord_ready`` and not count cycles.

The synchronizer brings a fall of ``rst_n`` to the ingress three cycles
later. Orders taken in those cycles are lost with the other transfers in
flight and get no acknowledge. A pulse of ``rst_n`` shorter than one ``clk``
period can be missed by the synchronizer, so ``rst_n`` must be held low for at
least two ``clk`` cycles, and ``mgmt_rst_n`` for two ``mgmt_clk`` cycles.

The publisher's link logic must be reset with the cluster, whenever ``rst_n``
is asserted and at no other time. It must discard the updates that it holds
when the reset starts and return no credit for them, and it must not send
credits of its own after the reset, because the cluster starts with all 8.

Gateway
=======

**Orders.** The cluster takes ``ord_data`` in a cycle in which ``ord_valid``
and ``ord_ready`` are both high. ``ord_ready`` comes from a flip-flop. Each
order taken gets the next ingress sequence number, which its acknowledge
returns.

**Reports.** A lane holds its valid high, with its data unchanged, until the
gateway takes the report. The gateway must order the reports that it takes by
cycle, with lane 0 before lane 1 within a cycle. Read in that order, the
reports of each core come in the order of that core's commands, and the
cluster's own rejects (status 9) come in their own order. The order between
reports of different cores, and between a cluster reject and a core's report,
is free. Every command gets exactly one acknowledge, and its executions come
before it.

Publisher
=========

The cluster sends one update in each cycle in which ``book_valid`` is high,
and only with a credit. It holds 8 credits after reset, so the publisher must
buffer at least 8 updates. The publisher returns one credit with each cycle
in which it drives ``book_credit`` high. A pulse beyond the 8 credits sets bit
0 of the cluster's error register.

The cluster can emit one update a cycle. It keeps that rate only if the
publisher returns each credit within 5 cycles of the cycle in which
``book_valid`` was high. A slower publisher lowers the rate of the whole
cluster, because the cores stall when their updates back up, but no update is
lost.

Control port
============

The host drives ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``, raises
``ctl_req`` and holds all four until ``ctl_ack`` rises. ``ctl_rdata`` is valid
while ``ctl_ack`` is high. The host then lowers ``ctl_req``, and the cluster
lowers ``ctl_ack``. Only one access is in progress at a time.

An access made while the main domain is in reset completes after that reset
ends. After ``mgmt_rst_n``, the host must wait until ``ctl_ack`` is low before
it starts the next access. The register map is given in Interface, section
"Control port".

Power and bumps
===============

The cluster has one supply (VDD) and one ground (VSS). Its grid is an M8 and
M9 mesh that must be fed from bumps on a 40 um pitch for each rail, over the
whole area of the cluster outside the notch, which is about 220 bumps for each
rail (estimate). The routed mesh has 215 bump sites for VDD and 231 for VSS
where each rail's M8 and M9 straps cross, and the drop analysis feeds the grid
at exactly those points (``signoff/mce_cluster.power.toml``, written by
``make bump-sources``).

The static IR drop inside the cluster is at most 3% of the supply on each
rail, split as 2.0% in the top grid and 1.0% inside each core. The figure is
taken from the bumps, and the drop in the package and the bumps must be
budgeted by the chip. The IR analysis takes 2.0 mW for each
``fakeram_256x64`` and 3.5 mW for each ``fakeram_256x128``, 296 mW for the 112
SRAMs, and the power of the cells from the activity of the cluster workload.

Scan
====

The cluster has 17 scan chains. Chains 0 to 15 run on ``clk`` and each
threads top flops and six whole chains of one core. Chain 16 holds the
``mgmt_clk`` flops. ``scan_en`` also drives the scan enable of every core. Shift runs at 100 MHz with ``scan_en`` high. The chip's
test controller drives ``scan_en`` low in mode ``func``.

Hand-off views
==============

The Makefile target ``make handoff`` builds every view from a clean checkout
and gathers them into ``build/handoff/mce_cluster/`` and
``build/handoff/mce_core/``.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``mce_cluster/``
     - contents
   * - layout
     - ``final.gds``
     - the cluster with its eight cores merged; the SRAMs are empty cells
   * - abstract
     - ``mce_cluster.lef``
     - outline, pins and routing obstructions
   * - timing
     - ``mce_cluster_slow.lib``, ``mce_cluster_typical.lib``,
       ``mce_cluster_fast.lib``
     - one Liberty view for each corner, SS at 0.63 V and 100 C for setup,
       FF for hold, each written with only its own corner loaded and from the
       functional SDC without its driving cells
   * - netlist
     - ``final.v``
     - the routed netlist, each core an instance of ``mce_core``
   * - parasitics
     - ``final.spef``
     - extracted parasitics of the cluster's own nets
   * - constraints
     - ``mce_cluster_func.sdc``, ``mce_cluster_shift.sdc``
     - one SDC for each mode

``mce_core/`` holds the same kinds of view for the core (``final.gds``,
``final.v``, ``mce_core.lef``, ``mce_core_CORNER.lib``, ``final_CORNER.spef``
and its SDC files), which flat timing across both levels needs.

The SRAMs have a typical-only Liberty view, so the timing views take their
delays with a 10% derate, and every figure that rests on them is an estimate.

Status
======

The core is signed off (SIGNOFF PASS, run C6 of the runs table). The cluster
is not signed off: its whole run (T6) failed on three DRC markers of one rule
in the top's cells, and its drop check is open. Its open items, with their
figures, stand in ``signoff/pending``. Flat timing across both levels meets setup and hold at
every corner and mode on the sign-off extraction of runs C6 and T6.
