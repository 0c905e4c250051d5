Bus plan: flat timing
=====================

The top is signed off with each core as a timing view, so its reports leave
out the paths inside the cores and cannot show whether the two levels'
budgets meet. The flat timing closes that gap. The cluster's routed netlist
is linked with the routed netlist of ``mce_core`` under each of the eight core
instances, and every copy takes the core's extracted parasitics under its own
instance name. The clock enters each core at its ``clk`` pin from the top's
tree and runs on through the core's own tree to its registers. Only the
cluster's constraints apply, and of the core's own only the derate of the
SRAM cells.

The tables below are written by ``make doc-tables`` from the flat timing of
the routed core and the routed cluster, each timed on the extraction of its
whole sign-off run, in func and shift mode, each at three corners. Each table
names its runs.

Running it
----------

``make flat-timing`` runs six sessions of the router, one for each corner and
mode, since two corners loaded in one session mix their clock latencies. Each
session took 176 to 283 s for the 1.66 million instances (fill and tap
cells included), with three running side by side (``-j3``), and the six
took 7 min 54 s in all. The results go to ``build/flat``:

.. list-table:: Results of the flat timing
   :header-rows: 1

   * - file
     - contents
   * - ``summary.txt``
     - ``FIGURE`` lines, worst over all corners and modes
   * - ``report.txt``
     - for each corner and mode: slack by path class and by bus, the worst
       setup and hold path inside a core in each copy, and the worst setup
       and hold path of each boundary class
   * - ``CORNER_MODE_setup.rpt``, ``CORNER_MODE_hold.rpt``
     - the ten worst paths of each path group
   * - ``CORNER_MODE_unannotated.txt``
     - drivers with loads and without parasitics

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - parasitics, with both levels' sign-off runs of the same layouts
     - parasitics otherwise
   * - slow
     - SS
     - ``SS.spef`` of each level's sign-off run
     - the core's ``final_slow.spef``, the cluster's ``final.spef``
   * - fast
     - FF
     - ``FF.spef`` of each level's sign-off run
     - the core's ``final_fast.spef``, the cluster's ``final.spef``
   * - typical
     - TT
     - ``TT.spef`` of each level's sign-off run
     - the core's ``final_typical.spef``, the cluster's ``final.spef``

The sign-off runs' extraction is used when each run's copy of the routed DEF
equals the flow's (``FLAT_PARASITICS=flow`` or ``signoff`` forces one). It sets
the via resistances of the kit's layer values before it extracts, and the
flow's own extraction does not. On runs C6 and T6, at the slow corner in func
mode, the flow's extraction read the worst path inside a core at +15.9 ps
(against +15.5 ps), the worst path into a core at +3.6 ps (against +7.1 ps)
and the worst hold at +14.3 ps (against +23.4 ps).

The SRAMs have a typical view only, which serves at every corner.

A session fails, and says why, when a netlist or parasitics file is missing,
when the link finds other than eight cores, when more than 100 drivers
that have loads are left without parasitics, or when the worst path inside a
core differs by more than 1 ps between the copies. Drivers without a load (the
unused carry outputs of the full adders, the SRAM read bits that are not used
and a few dangling buffers, 1,434 in all) and tie cells need no wire and are
not counted. On this revision every loaded driver was annotated.

The eight copies share one netlist and one parasitics file, and both ends of
a path inside a core take their clock from the same core pin. Such a path
must therefore read alike in every copy. Each session times its worst setup
and hold path inside a core once more in each copy, and the summary gives the
largest spread (``flat_core_internal_setup_copy_spread_ps`` and
``flat_core_internal_hold_copy_spread_ps``). It was 0.0 ps in every session.

The router's timer by default takes the inputs of some gates as switching
together, and adds about 10 ps to each of their arcs. It picks those gates by
the instance's name. The core alone under the name ``u_core1`` read the path
from ``u_match.cmd_qty[0]`` to ``u_match.near_quantity[1][25]`` at +5.4 ps at
the slow corner, and under the name ``g_pair2_cores.u_core4`` at +34.8 ps, on
the same netlist, parasitics and constraints. In the flat run the same path
read from +5.4 to +34.8 ps over the eight copies, because three ``MAJx2``
stages took the extra 10 ps in some copies and not in others. The sign-off
timer has no such term. The flat sessions therefore time the inputs of a gate
one by one (``tools/flat_hooks.tcl``), and the path then reads +35.6 ps in
every copy, against +35.8 ps for the core alone in OpenROAD's timer.

When the cluster has no routed netlist yet, its placed netlist is timed with
wires estimated from the placement (one file for all corners), and every
clock is ideal, because the top has no clock tree then. The summary then
marks every figure as an estimate.

The port budgets of the cluster's constraints are measured from the mean
clock arrival at the top's own registers, as in the sign-off run, so the
cores' registers are kept out of that mean.

Path classes
------------

Each path is put in one of four classes by where it starts and ends: the
top's registers and ports, or the registers of a core. A path from a top
register to a core register is always to one of the core's input registers,
since every core port is registered.

.. generated block classes

.. list-table:: Worst slack by path class, mode func (ps)
   :header-rows: 1

   * - class
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - top to top
     - 44.4
     - 11.2
     - 229.1
     - 6.9
     - 194.7
     - 8.1
   * - top to core input register
     - 119.2
     - 132.1
     - 267.1
     - 35.4
     - 216.4
     - 70.7
   * - core output register to top
     - 31.3
     - 92.4
     - 186.1
     - 36.2
     - 129.0
     - 57.4
   * - inside a core
     - 12.0
     - 19.1
     - 223.0
     - 6.8
     - 154.3
     - 12.0
   * - all
     - 12.0
     - 11.2
     - 186.1
     - 6.8
     - 129.0
     - 8.1

.. list-table:: Worst slack by path class, mode shift (ps)
   :header-rows: 1

   * - class
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - top to top
     - 538.5
     - 11.2
     - 706.1
     - 6.9
     - 647.2
     - 8.1
   * - top to core input register
     - 4699.1
     - 132.1
     - 4841.6
     - 35.4
     - 4790.9
     - 70.7
   * - core output register to top
     - 4605.8
     - 92.4
     - 4760.6
     - 36.2
     - 4703.5
     - 57.4
   * - inside a core
     - 9161.0
     - 19.1
     - 9372.0
     - 6.8
     - 9303.3
     - 12.0
   * - all
     - 538.5
     - 11.2
     - 706.1
     - 6.8
     - 647.2
     - 8.1

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C26 and T21).

.. end of generated block classes

The worst path of each boundary class, setup and hold, is printed in full in
``report.txt`` for each corner and mode. The worst path into a core starts at
a lockup latch of the top, which launches on the falling edge, and ends at a
scan input of a core, so in mode ``func`` it keeps only what is left of half
a period. In mode ``shift`` (10 ns) the boundary and core classes keep more
than 4.5 ns of setup. The split of each crossing between the top and the core
is given in Core port budgets, section "Rebudget after flat timing".

In one case the same path inside a core gave different figures in different
copies. On runs C6 and T6 the worst setup path inside a core ran in
``u_core1`` from ``u_match.cmd_qty[0]`` to ``u_match.near_quantity[1][25]``,
and kept more slack in the other seven copies and in the core's own sign-off
run, with the same clock arrivals. Three ``MAJx2`` stages were slower in
``u_core1`` than in ``u_core4`` with the same load and slew, so the timer chose
other arcs of those cells there. The cause is not settled.

Buses
-----

Each bus is judged at the cores' ports of its pair (paths through them) and
at its own registers in the spine (paths into and out of them). The tables
give the worse of the two.

.. list-table:: Buses and their stations
   :header-rows: 1

   * - bus
     - stations, from the source
   * - order, pair p
     - ingress, stations 0 to p, the input registers of cores 2p and 2p+1,
       and credits back from the cores to station p
   * - report link, pair p
     - the output registers of cores 2p and 2p+1, the pair merge, hops 0 to
       p-1 (none for pair 0), the arbiter
   * - update link, pair p
     - the output registers of cores 2p and 2p+1, the pair merge, hops p+1 to
       3 (none for pair 3), the book merge
   * - ``cfg_`` chain, pair p
     - control port, stations 0 to p, the input registers of cores 2p and
       2p+1, and read data back through the same stations
   * - reset, pair p
     - station reset registers 0 to p, the ``rst_n`` input register of cores
       2p and 2p+1

.. generated block buses_func

.. list-table:: Worst slack of each bus, mode func (ps)
   :header-rows: 1

   * - bus
     - setup SS func
     - hold SS func
     - setup FF func
     - hold FF func
     - setup TT func
     - hold TT func
   * - order bundle, pair 0
     - 204.8
     - 51.0
     - 523.0
     - 16.8
     - 414.3
     - 30.7
   * - order bundle, pair 1
     - 113.5
     - 51.3
     - 280.2
     - 13.9
     - 252.2
     - 28.3
   * - order bundle, pair 2
     - 68.3
     - 43.1
     - 267.2
     - 19.7
     - 232.8
     - 28.0
   * - order bundle, pair 3
     - 152.8
     - 61.0
     - 334.1
     - 21.8
     - 317.1
     - 37.7
   * - report link, pair 0
     - 86.5
     - 30.8
     - 415.5
     - 14.2
     - 302.5
     - 19.8
   * - report link, pair 1
     - 92.0
     - 25.2
     - 229.1
     - 14.4
     - 194.7
     - 18.0
   * - report link, pair 2
     - 85.6
     - 47.7
     - 324.6
     - 14.9
     - 289.6
     - 30.7
   * - report link, pair 3
     - 85.8
     - 38.9
     - 409.2
     - 14.2
     - 299.0
     - 26.2
   * - update link, pair 0
     - 92.5
     - 52.9
     - 431.9
     - 17.8
     - 312.2
     - 31.9
   * - update link, pair 1
     - 119.8
     - 61.5
     - 278.5
     - 19.8
     - 231.9
     - 35.7
   * - update link, pair 2
     - 130.2
     - 63.0
     - 471.8
     - 21.5
     - 351.9
     - 37.4
   * - update link, pair 3
     - 147.1
     - 47.6
     - 501.1
     - 20.2
     - 378.1
     - 29.1
   * - ``cfg_`` chain, pair 0
     - 99.4
     - 51.9
     - 429.0
     - 17.2
     - 318.9
     - 30.3
   * - ``cfg_`` chain, pair 1
     - 52.5
     - 59.9
     - 411.1
     - 21.9
     - 284.5
     - 37.6
   * - ``cfg_`` chain, pair 2
     - 97.2
     - 46.7
     - 280.5
     - 19.6
     - 244.3
     - 29.8
   * - ``cfg_`` chain, pair 3
     - 102.6
     - 61.7
     - 451.4
     - 21.5
     - 330.6
     - 37.3
   * - reset, pair 0
     - 205.1
     - 67.7
     - 451.6
     - 34.9
     - 369.4
     - 48.3
   * - reset, pair 1
     - 146.8
     - 119.2
     - 475.0
     - 37.3
     - 356.1
     - 72.3
   * - reset, pair 2
     - 107.1
     - 97.1
     - 467.8
     - 35.4
     - 343.9
     - 65.4
   * - reset, pair 3
     - 102.6
     - 56.3
     - 471.3
     - 19.4
     - 340.8
     - 34.3

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C26 and T21).

.. end of generated block buses_func

.. generated block buses_shift

.. list-table:: Worst slack of each bus, mode shift (ps)
   :header-rows: 1

   * - bus
     - setup SS shift
     - hold SS shift
     - setup FF shift
     - hold FF shift
     - setup TT shift
     - hold TT shift
   * - order bundle, pair 0
     - 6170.8
     - 51.0
     - 7103.6
     - 16.8
     - 6775.1
     - 30.7
   * - order bundle, pair 1
     - 4784.0
     - 51.3
     - 4854.7
     - 13.9
     - 4826.7
     - 28.3
   * - order bundle, pair 2
     - 4755.4
     - 43.1
     - 4841.7
     - 19.7
     - 4807.3
     - 28.0
   * - order bundle, pair 3
     - 4866.4
     - 61.0
     - 4908.6
     - 21.8
     - 4891.6
     - 37.7
   * - report link, pair 0
     - 6247.3
     - 30.8
     - 7132.4
     - 14.2
     - 6821.0
     - 19.8
   * - report link, pair 1
     - 4716.4
     - 25.2
     - 4803.6
     - 14.4
     - 4769.2
     - 18.0
   * - report link, pair 2
     - 4802.8
     - 47.7
     - 4899.1
     - 14.9
     - 4864.1
     - 30.7
   * - report link, pair 3
     - 5997.7
     - 38.9
     - 6985.8
     - 14.2
     - 6646.3
     - 26.2
   * - update link, pair 0
     - 5769.6
     - 52.9
     - 6886.0
     - 17.8
     - 6496.7
     - 31.9
   * - update link, pair 1
     - 4732.5
     - 61.5
     - 4853.0
     - 19.8
     - 4806.4
     - 35.7
   * - update link, pair 2
     - 5599.2
     - 63.0
     - 6795.7
     - 21.5
     - 6378.2
     - 37.4
   * - update link, pair 3
     - 5789.6
     - 47.6
     - 6896.2
     - 20.2
     - 6508.7
     - 29.1
   * - ``cfg_`` chain, pair 0
     - 6165.4
     - 51.9
     - 7101.4
     - 17.2
     - 6771.6
     - 30.3
   * - ``cfg_`` chain, pair 1
     - 5768.6
     - 59.9
     - 6873.0
     - 21.9
     - 6492.4
     - 37.6
   * - ``cfg_`` chain, pair 2
     - 4743.9
     - 46.7
     - 4855.0
     - 19.6
     - 4818.8
     - 29.8
   * - ``cfg_`` chain, pair 3
     - 5686.0
     - 61.7
     - 6839.7
     - 21.5
     - 6435.7
     - 37.3
   * - reset, pair 0
     - 6744.2
     - 67.7
     - 7367.8
     - 34.9
     - 7150.3
     - 48.3
   * - reset, pair 1
     - 6258.6
     - 119.2
     - 7132.4
     - 37.3
     - 6825.3
     - 72.3
   * - reset, pair 2
     - 6172.0
     - 97.1
     - 7063.6
     - 35.4
     - 6759.2
     - 65.4
   * - reset, pair 3
     - 5614.8
     - 56.3
     - 6810.3
     - 19.4
     - 6393.6
     - 34.3

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C26 and T21).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
