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
     - clock
     - budget outside the cluster
   * - gateway orders
     - ``ord_valid``, ``ord_data[127:0]`` in, ``ord_ready`` out
     - ``clk``
     - 300 ps input delay, 340 ps output delay
   * - gateway reports
     - ``rpt0_valid``, ``rpt0_data[127:0]``, ``rpt1_valid``,
       ``rpt1_data[127:0]`` out, ``rpt0_ready``, ``rpt1_ready`` in
     - ``clk``
     - 300 ps input delay, 340 ps output delay
   * - publisher
     - ``book_valid``, ``book_data[95:0]`` out, ``book_credit`` in
     - ``clk``
     - 380 ps output delay, 380 ps input delay
   * - control
     - ``mgmt_clk``, ``mgmt_rst_n``, ``ctl_req``, ``ctl_we``,
       ``ctl_addr[11:0]``, ``ctl_wdata[31:0]`` in, ``ctl_ack``,
       ``ctl_rdata[31:0]`` out
     - ``mgmt_clk``
     - 5 ns input and output delay
   * - clock and reset
     - ``clk``, ``rst_n``
     -
     -
   * - scan
     - ``scan_en``, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
     - mode ``shift``
     -

The orders come in on the south face of the notch and the reports leave by
its west face, so both reach the gateway that sits in the notch. The
publisher's pins are centred on the foot of the spine at the south edge, and
the control, scan, clock and reset pins lie on the north edge west of the
notch. The table below is read from the routed database (``make bus-query``).
The pins of the two notch faces stand 0.096 um back from the notch, because
the router takes the notch for wide metal.

.. generated block pins

.. list-table:: Cluster pins by face
   :header-rows: 1

   * - face
     - interface
     - pins
     - layers (pins)
     - extent (um)
   * - north edge
     - scan
     - 35
     - M5 (35)
     - x 4.044 to 14.700
   * - north edge
     - control
     - 81
     - M5 (81)
     - x 23.052 to 47.964
   * - north edge
     - clock and reset
     - 2
     - M5 (2)
     - x 267.756 to 269.676
   * - notch south face (y = 638.016)
     - gateway orders
     - 130
     - M5 (130)
     - x 290.748 to 317.580
   * - notch west face (x = 289.536)
     - gateway reports
     - 260
     - M4 (130), M6 (130)
     - y 639.372 to 668.176
   * - south edge
     - publisher
     - 98
     - M5 (98)
     - x 259.308 to 279.612

Written by ``scripts/integration_tables.py`` from runs C37 and T25.

.. end of generated block pins

Every gateway and publisher output leaves a flip-flop next to its pin, and
every such input goes straight into one, except ``rpt0_ready`` and
``rpt1_ready``. These two are used in the cycle in which they arrive, so the
gateway must drive them from its own flops within the 300 ps input delay.

Port timing
-----------

The table gives the worst slack at the cluster's ports in flat timing, where
both levels are timed together on their sign-off extraction with the budgets
above outside the ports (``make flat-groups``). For an output it also gives
when the data is valid at the pin, after the mean clock arrival at the top's
registers of ``clk``: the latest at the slow corner and the earliest at the
fast corner. The gateway and the publisher see the same clock edge at their
port registers (section "Clocks"), so their own timing counts an output's
valid time from that edge. The control port runs on ``mgmt_clk`` and has its
slack only.

.. generated block port_timing

.. list-table:: Port timing in flat timing, mode func (ps)
   :header-rows: 1

   * - interface
     - direction
     - pins
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - output valid, latest at SS
     - output valid, earliest at FF
   * - control
     - input
     - 48
     - 497.6
     - 57.3
     - 684.3
     - 20.8
     -  
     -  
   * - control
     - output
     - 33
     - 4636.6
     - 190.5
     - 4812.2
     - 89.6
     -  
     -  
   * - gateway orders
     - input
     - 129
     - 85.3
     - 99.8
     - 306.4
     - 24.4
     -  
     -  
   * - gateway orders
     - output
     - 1
     - 125.4
     - 150.0
     - 314.2
     - 82.0
     - 282.5
     - 122.6
   * - gateway reports
     - input
     - 2
     - 74.5
     - 61.9
     - 273.7
     - 18.0
     -  
     -  
   * - gateway reports
     - output
     - 258
     - 131.0
     - 37.1
     - 318.6
     - 23.4
     - 277.0
     - 63.9
   * - publisher
     - input
     - 1
     - 91.9
     - 76.8
     - 261.7
     - 24.0
     -  
     -  
   * - publisher
     - output
     - 97
     - 125.3
     - 128.8
     - 255.1
     - 40.1
     - 292.4
     - 91.0

Written by ``scripts/integration_tables.py`` from runs C37 and T25.

.. end of generated block port_timing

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

``mgmt_clk`` may stop while no access is in progress, that is while
``ctl_req`` and ``ctl_ack`` are both low.

In mode ``shift`` both clocks run at 10 ns. Every top register of the cluster
sees one target clock latency, which the cluster's Liberty views give. The
chip's clock tree must deliver ``clk`` to the gateway's and the publisher's
port registers at that latency, because the budgets above assume that both
sides of each port share one clock edge. The clock pin, the latency at the
registers and the window of the port registers are:

.. generated block clock

.. list-table:: Clock at the ports
   :header-rows: 1

   * - item
     - figure
     - source
   * - mean clock arrival at the registers of ``clk``, SS
     - 736.8 ps
     - sign-off
   * - mean clock arrival at the registers of ``clk``, TT
     - 557.5 ps
     - sign-off
   * - mean clock arrival at the registers of ``clk``, FF
     - 454.3 ps
     - sign-off
   * - arrival window of the port registers of ``clk``, mode func, SS
     - 30.9 ps
     - sign-off
   * - arrival window of the port registers of ``clk``, mode func, TT
     - 27.5 ps
     - sign-off
   * - arrival window of the port registers of ``clk``, mode func, FF
     - 25.0 ps
     - sign-off
   * - arrival window of the port registers of ``clk``, mode shift, SS
     - 47.1 ps
     - sign-off
   * - arrival window of the port registers of ``clk``, mode shift, TT
     - 47.0 ps
     - sign-off
   * - arrival window of the port registers of ``clk``, mode shift, FF
     - 47.7 ps
     - sign-off
   * - skew of ``clk`` over all registers (sign-off's clock_skew_ns, corner not given)
     - 84.4 ps
     - sign-off
   * - worst clock slew
     - 53.7 ps
     - sign-off
   * - pin ``clk``
     - M5 at (267.756, 678.112) um
     - routed database
   * - pin ``mgmt_clk``
     - M5 at (23.052, 678.112) um
     - routed database

Written by ``scripts/integration_tables.py`` from runs C37 and T25.

.. end of generated block clock

The gateway's port registers stand at the head of the spine and the
publisher's at its foot, about 640 um apart, and the trunk and its two equal
branches keep both inside the window above. Sign-off bounds the window at
42.5 ps in mode func. In mode shift every scan register is a port register,
so the window spans most of the tree, and its bound is 500 ps (5% of the
10 ns shift period).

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

At power-up, ``mgmt_rst_n`` must be low for at least five rising edges of
``mgmt_clk`` before ``rst_n`` rises. Until then the control port's front end
holds its power-up state, which the main domain can take as an access once
it leaves reset.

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

The request and the acknowledge cross between ``mgmt_clk`` and ``clk``
through two-stage synchronizers, and nothing else is synchronized. The held
command and the read data are sampled by the other domain only after the
synchronized request or acknowledge is seen, so the host must keep
``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` stable from the rise of
``ctl_req`` until ``ctl_ack`` rises. Inside the cluster every path between
the two domains is bounded to one ``clk`` period (851 ps) for setup and has
no hold check, so the held bits settle before the synchronized request is
seen.

An access made while the main domain is in reset completes after that reset
ends. After ``mgmt_rst_n``, the host must wait until ``ctl_ack`` is low before
it starts the next access. The register map is given in Interface, section
"Control port".

Power and bumps
===============

The cluster has one supply (VDD) and one ground (VSS). Its grid is an M8 and
M9 mesh that must be fed from bumps on a 40 um pitch for each rail, over the
whole area of the cluster outside the notch. A bump site is a place where a
rail's M8 and M9 straps cross on that pitch. ``make bump-sources`` lists them
from the routed mesh in ``signoff/mce_cluster.power.toml``, and the drop
analysis feeds the grid at exactly those points.

The static IR drop inside the cluster is at most 3% of the supply on each
rail, split as 2.0% in the top grid and 1.0% inside each core. The figure is
taken from the bumps, and the drop in the package and the bumps must be
budgeted by the chip. The analysis takes 2.0 mW for each ``fakeram_256x64``
and 3.5 mW for each ``fakeram_256x128``, and the power of the cells from the
activity of the cluster workload.

.. generated block power

.. list-table:: Power at the bumps
   :header-rows: 1

   * - rail
     - bump sites
     - current (workload power at the supply)
     - sign-off drop (each core at one node)
     - top's own cells (make ir-top)
     - cores' landings (make ir-top)
   * - VDD
     - 215
     - 1279 mA
     - 5.00%
     - 1.101%
     - 1.735%, 2.079% with the core's own
   * - VSS
     - 231
     - 1279 mA
     - 3.65%
     - 0.879%
     - 0.945%, 1.283% with the core's own

The workload power is 895.1 mW, of which the hardened cores draw 877.1 mW, at a supply of 0.700 V.

Written by ``scripts/integration_tables.py`` from runs C37 and T25.

.. end of generated block power

Sign-off's drop analysis of the cluster draws each core's whole power at one
node inside the core's outline, where the top has no wire, so the worst node
of that run is always such a node and not a point of the real grid. That
check stays open as a fault of the command (the ``tool:`` row in section
"Known misses and limits"). It leaves open the drop of the top grid under the
cores, where each core's current really enters through its M6 straps. The
figure that stands in is the drop of the top's own cells, and each core meets
its own 1.0% in its own run. The sum of the two, at a core's worst strap, is
not measured by either run.

Scan
====

The cluster has 17 scan chains. Chains 0 to 15 run on ``clk`` and each
threads top flops and six whole chains of one core. Chain 16 holds the
``mgmt_clk`` flops. A lockup latch, open while the clock is low, stands at
each end of every core's part of a chain. It holds the bit for half a period
where the clock skew between the top and a core is largest. ``scan_en`` drives
the scan enable of every core and forces the enable of every clock gate. The
chip's test controller holds ``scan_en`` high to shift and low in mode
``func``.

.. generated block scan

.. list-table:: Scan chains of the cluster
   :header-rows: 1

   * - ports
     - top flops
     - lockup latches
     - core chains
     - flops in the chain
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 741
     - 2
     - u_core0 chains 0 to 5
     - 7857
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 736
     - 2
     - u_core0 chains 6 to 11
     - 7845
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 736
     - 2
     - u_core1 chains 0 to 5
     - 7852
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 736
     - 2
     - u_core1 chains 6 to 11
     - 7845
   * - ``scan_in[4]`` to ``scan_out[4]``
     - 1282
     - 2
     - u_core2 chains 0 to 5
     - 8398
   * - ``scan_in[5]`` to ``scan_out[5]``
     - 1280
     - 2
     - u_core2 chains 6 to 11
     - 8389
   * - ``scan_in[6]`` to ``scan_out[6]``
     - 1278
     - 2
     - u_core3 chains 0 to 5
     - 8394
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 1278
     - 2
     - u_core3 chains 6 to 11
     - 8387
   * - ``scan_in[8]`` to ``scan_out[8]``
     - 2136
     - 2
     - u_core4 chains 0 to 5
     - 9252
   * - ``scan_in[9]`` to ``scan_out[9]``
     - 2129
     - 2
     - u_core4 chains 6 to 11
     - 9238
   * - ``scan_in[10]`` to ``scan_out[10]``
     - 2128
     - 2
     - u_core5 chains 0 to 5
     - 9244
   * - ``scan_in[11]`` to ``scan_out[11]``
     - 2122
     - 2
     - u_core5 chains 6 to 11
     - 9231
   * - ``scan_in[12]`` to ``scan_out[12]``
     - 2686
     - 2
     - u_core6 chains 0 to 5
     - 9802
   * - ``scan_in[13]`` to ``scan_out[13]``
     - 2686
     - 2
     - u_core6 chains 6 to 11
     - 9795
   * - ``scan_in[14]`` to ``scan_out[14]``
     - 2685
     - 2
     - u_core7 chains 0 to 5
     - 9801
   * - ``scan_in[15]`` to ``scan_out[15]``
     - 2685
     - 2
     - u_core7 chains 6 to 11
     - 9794
   * - ``scan_in[16]`` to ``scan_out[16]``
     - 86
     - 0
     - none
     - 86

Shift runs at 100 MHz (10 ns), the period of ``constraints/mce_cluster_shift.sdc``.

Written by ``scripts/integration_tables.py`` from runs C37 and T25.

.. end of generated block scan

Hand-off views
==============

``make handoff`` builds every view from the checkout, gathers them into
``build/handoff/mce_cluster/`` and ``build/handoff/mce_core/`` and writes
``build/handoff/MANIFEST.csv``. The manifest names each file with its view,
the make target and script that wrote it, the run label (``CORE_RUN`` and
``CLUSTER_RUN`` on the make command line), the commit, the hash of the routed
database it came from and the file's own hash. It also gives the verdict of
each level's sign-off run when that run read the routed DEF that is handed
off.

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
     - ``final_slow.spef``, ``final_typical.spef``, ``final_fast.spef``
     - extracted parasitics of the cluster's own nets at each corner
   * - constraints
     - ``mce_cluster_func.sdc``, ``mce_cluster_shift.sdc``
     - one SDC for each mode

``mce_core/`` holds the same kinds of view for the core (``final.gds``,
``final.v``, ``mce_core.lef``, ``mce_core_CORNER.lib``,
``final_CORNER.spef`` and its SDC files), which flat timing across both
levels needs.

The routed flow extracts the cluster once, into ``final.spef``. The
parasitics handed off are instead those of sign-off's extraction at SS, TT
and FF, which the flat timing and the sign-off timing read. They are taken
from the whole sign-off run of each level when that run read the same routed
DEF, and otherwise ``make handoff`` runs sign-off's extraction alone
(``signoff run ... --only parasitics``) into ``build/handoff/extraction/``.
The kit has one rule file, so the three corners carry the same wires and
differ only in their names.

The SRAMs have a typical-only Liberty view, so the timing views take their
delays with a 10% derate, and every figure that rests on them is an estimate.

Known misses and limits
=======================

The core's whole sign-off run passes. The cluster's does not, and its
misses stand below with their figures, from the sign-off runs of both levels
and the project's list of open items, which also holds a throughput stream
of the core that the project's own check judges.

.. generated block misses

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - run
     - verdict
     - checks passing
     - checks not passing
   * - ``mce_core``, whole run
     - SIGNOFF OPEN
     - 28
     - goals (open)
   * - ``mce_cluster``, whole run
     - SIGNOFF OPEN
     - 27
     - mutants (open), ir (open), levels (open)

.. list-table:: Open items
   :header-rows: 1

   * - key
     - sign-off figure
     - cause (signoff/pending)
   * - ``mce_cluster:ir:drop/VDD``
     - 5.0006 % (at most 2), 35 mV at u_core3 (475.586, 392.901)
     - tool: the drop analysis draws each core's whole power (109.6 mW, run C37) at one node inside the core's outline, 61.8 um in from its outer edge (u_core3 at 475.586, 392.901 um), which it reports on M1, where the abstract has no pin since its supply pins are on M6 alone; that node reads VDD 5.00% in run T25 (4.98% in T23, 4.92% in T22, 4.82% in T21, 5.19% in T16; tried again with sign-off 1.6d in each); the stand-in spreads each core's power over its landings on the core's M6 straps (make ir-top)
   * - ``mce_cluster:ir:drop/VSS``
     - 3.6536 % (at most 2), 25.6 mV at u_core1 (475.586, 552.069)
     - tool: as drop/VDD, VSS 3.65% at the one-node draw of u_core1 in run T25 (475.586, 552.069 um; 3.64% in T23, 3.59% in T22, 3.52% in T21, 3.79% in T16); spread over the landings the top's grid is judged by make ir-top, with the core's own drop added
   * - ``mce_cluster:mutants:control``
     - 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
     - 60.0% (12 of 20) against 70%, in the whole run of T25 (RTL of commit 6068dd9), with the same eight survivors as in T22 and T23: seven inside a core's tree or match unit (the fast INSERT's free-list term, the kept leaf's request and match positions, an entry price enable, the insert-behind-search pass term, a cancel's best move, the early reject term of a modify's moved flag) and a report buffer's gate enable in pair 2's merge, the same kinds as in T21; the cluster bench reaches a core's internals through the ports alone, and none is yet judged or covered by a better test. The 'all' bar passes in T25 (25 of 30)
   * - ``floorplan_targets``
     -  
     - 68.5% placed utilization of the core (make check-floorplan on the layout of commit 6068dd9, run C37) against 62% within the check's 3 points: the outline is frozen at 247.680 x 149.760 um (61.9% of the netlist of the freeze); the trees' child copies (792 flip-flops, 64.8% to 66.1%) and their thin-leaf flags and posted level writes (about 700 flip-flops, 66.1% to 67.9%) and the early insert answer and kept-leaf delete of release 1.4 (67.9% to 68.5%) grew the core inside it; the three attempts of release 1.1 and the clock gates of release 1.2 stand as before, and every other item of the check passes (3,019)
   * - ``mce_core:goals:bench_max_core_cycles_per_order_same_side``
     - 11.392 (at most 8)
     - 11.39 cycles an order (regress run tall_mixed, RTL of commit a425460) against 8. tall_mixed came from review (R58): it starts from 240 bid levels at height 7 with 230 nodes and alternates buys opening a new best level with fills emptying another book's best. Nearly every buy splits a leaf (114 splits in 150 inserts) and no delete frees a node, so the node words run short and thin leaves are rebalanced (14 cycles or more at height 7, 21 on average with the merges that follow up the tree) before most INSERTs; the bid tree is busy in 88% of the cycles of the window, a third of them in rebalances. Every other regress, same-side and workload figure is within 8 (empty_run 7.85, 11.17 before release 1.4)
   * - ``same_side``
     -  
     - 11.39 cycles an order (make same-side, run regress_tall_mixed) against 8, on the RTL of commit a425460; every other stream it runs is within 8 (regress_empty_run 7.85). The cause is that of the row mce_core:goals:bench_max_core_cycles_per_order_same_side (review R58)
   * - ``mce_cluster:levels:mce_core``
     - build/signoff/mce_core/report.json says OPEN
     - not in signoff/pending

Written by ``scripts/integration_tables.py`` from runs C37 and T25.

.. end of generated block misses

Flat timing across both levels covers setup and hold at every corner and mode
on the sign-off extraction (Bus plan: flat timing). The hand-off views give
the top's timing with each core as a timing view, so a change inside a core
needs new views before the chip's timing can see it.
