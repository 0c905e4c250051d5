Cluster clock tree
==================

The top's clock is built as the plan has it. A trunk of BUFx16f buffers,
80 um apart, runs from ``clk`` at the spine's head down the middle of the spine
to the split point, halfway between the band's tap (the band's middle, y =
658 um) and the foot's tap (y = 15 um). From there a north and a south branch
pass their pairs at the same distances, mirrored: the north branch reaches pair
1, pair 0 and the band, the south branch pair 2, pair 3 and the foot. Each tap
is a BUFx12f whose net the tree builder takes as one of its ``-clk_nets``,
with the nets behind the clock gates and ``mgmt_clk``. Sinks go to the tap of
their place (the band north of the columns, the foot south of y = 50 um, and
each pair with half of each channel).

Padding
-------

Padding is done in three steps, each against a target that is fixed before
it, so that no round chases its own result.

1. Every tap is padded with BUFx4f cells (17.5 ps each) up to the latest
   tap's mean latency.
2. The registers behind a clock gate come about 100 ps later than the rest of
   their tap, since the gate and its own tree sit in their path. Each register
   leaf (the registers on one net) is brought to the latest leaf's mean. A pad
   is put as high in the tree as the whole branch below it allows, and the
   leaves that are then still a pad or more short get one of their own. That
   took 1,582 pads, against 9,941 when every leaf was padded apart.
3. Each core's clock pin has its own BUFx24 driver on its pair's branch and is
   padded to the target less the core's insertion delay (250.2 ps, the
   ``max_clock_tree_path`` arc of the core's view).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tap latencies before padding
     - 432.5 ps (foot) to 653.8 ps (band)
   * - pads at the taps and in the trees
     - 40 and 1,582
   * - register latency after padding, all taps
     - 752.1 ps to 788.4 ps, target 763.9 ps
   * - port registers (gateway, publisher), 486
     - 754.3 ps to 779.5 ps, a window of 25.2 ps (limit 42.5 ps)
   * - core clock pins, target 513.7 ps
     - 512.2 ps to 524.6 ps
   * - ``mgmt_clk`` tree (86 registers)
     - 143.6 ps to 145.9 ps
   * - worst setup and hold slack after the tree and repair
     - -99.0 ps and +6.9 ps

The latencies are those of the slow corner on the placement estimate. The
remaining setup misses are the cores' ``rst_n`` inputs (see "Cluster
placement with the real core views", section Results). The final figures,
with extracted wires, are in "Cluster routing", section Timing.

Hold is repaired at the slow and the fast corner, with a margin of 10 ps. That
took 15,569 buffers at this stage and 15,343 more at global route, against
about 4,900 at each stage with the slow corner alone. Nearly all of them sit
on scan shift paths (a register's QN to the next one's SI), whose registers
often hang on different leaves; the pads balance the leaves at the slow
corner, where cell and wire delays scale differently from the fast one.

Without the leaf padding the registers of one tap spread over 200 ps (557 ps
to 768 ps), because the tree builder does not balance the trees behind the
clock gates against the rest when it is given the nets. With the core view of
the placed core (no tree inside, 5.6 pF on ``clk``) the core pins arrived
near 2,000 ps, so this stage needs the core's view after its own tree.

The latency is long, about 750 ps. The trunk and a branch take 390 ps, the
taps' trees 90 ps to 140 ps, and the gates' trees the rest. A shorter trunk
would need the clock pin nearer the spine's middle, which the plan does not
allow.
