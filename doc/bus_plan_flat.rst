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
     - 27.2
     - 12.1
     - 226.0
     - 5.9
     - 178.1
     - 9.3
   * - top to core input register
     - 73.4
     - 85.7
     - 240.8
     - 17.1
     - 182.3
     - 42.8
   * - core output register to top
     - 59.8
     - 96.5
     - 235.6
     - 45.4
     - 196.9
     - 64.5
   * - inside a core
     - 13.2
     - 20.6
     - 218.8
     - 5.9
     - 150.8
     - 11.6
   * - all
     - 13.2
     - 12.1
     - 218.8
     - 5.9
     - 150.8
     - 9.3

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
     - 483.6
     - 12.1
     - 677.5
     - 5.9
     - 608.8
     - 9.3
   * - top to core input register
     - 4647.9
     - 85.7
     - 4815.3
     - 17.1
     - 4756.8
     - 42.8
   * - core output register to top
     - 4697.3
     - 96.5
     - 4810.1
     - 45.4
     - 4771.4
     - 64.5
   * - inside a core
     - 9162.2
     - 20.6
     - 9367.8
     - 5.9
     - 9299.8
     - 11.6
   * - all
     - 483.6
     - 12.1
     - 677.5
     - 5.9
     - 608.8
     - 9.3

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C29 and T22).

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
     - 246.8
     - 47.6
     - 547.6
     - 17.2
     - 438.3
     - 31.4
   * - order bundle, pair 1
     - 96.0
     - 59.8
     - 486.9
     - 21.9
     - 349.7
     - 37.4
   * - order bundle, pair 2
     - 96.0
     - 60.0
     - 278.5
     - 17.1
     - 231.2
     - 35.1
   * - order bundle, pair 3
     - 116.0
     - 62.5
     - 335.4
     - 21.8
     - 306.9
     - 37.4
   * - report link, pair 0
     - 115.3
     - 30.7
     - 406.1
     - 13.2
     - 303.5
     - 20.0
   * - report link, pair 1
     - 95.0
     - 25.8
     - 244.4
     - 12.7
     - 217.2
     - 18.0
   * - report link, pair 2
     - 62.2
     - 30.0
     - 402.3
     - 13.4
     - 289.3
     - 19.2
   * - report link, pair 3
     - 59.8
     - 26.6
     - 252.2
     - 10.5
     - 216.5
     - 20.2
   * - update link, pair 0
     - 90.5
     - 31.8
     - 433.6
     - 10.6
     - 320.5
     - 19.5
   * - update link, pair 1
     - 144.3
     - 47.9
     - 474.0
     - 18.0
     - 365.6
     - 27.9
   * - update link, pair 2
     - 116.9
     - 55.9
     - 485.7
     - 19.6
     - 354.6
     - 34.2
   * - update link, pair 3
     - 136.1
     - 61.3
     - 481.5
     - 20.1
     - 360.6
     - 35.2
   * - ``cfg_`` chain, pair 0
     - 64.3
     - 21.7
     - 416.6
     - 8.7
     - 294.4
     - 14.4
   * - ``cfg_`` chain, pair 1
     - 132.2
     - 25.2
     - 332.1
     - 11.4
     - 296.5
     - 16.6
   * - ``cfg_`` chain, pair 2
     - 111.9
     - 45.3
     - 263.3
     - 15.6
     - 205.3
     - 27.9
   * - ``cfg_`` chain, pair 3
     - 180.9
     - 60.7
     - 490.9
     - 20.1
     - 389.2
     - 35.6
   * - reset, pair 0
     - 138.8
     - 21.7
     - 457.4
     - 8.7
     - 345.2
     - 14.4
   * - reset, pair 1
     - 238.5
     - 25.2
     - 489.3
     - 12.7
     - 416.7
     - 16.6
   * - reset, pair 2
     - 202.5
     - 63.6
     - 492.8
     - 24.6
     - 390.6
     - 40.5
   * - reset, pair 3
     - 192.8
     - 41.9
     - 493.9
     - 15.6
     - 390.5
     - 26.9

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C29 and T22).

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
     - 6241.2
     - 47.6
     - 7118.8
     - 17.2
     - 6810.8
     - 31.4
   * - order bundle, pair 1
     - 6032.7
     - 59.8
     - 7021.0
     - 21.9
     - 6675.7
     - 37.4
   * - order bundle, pair 2
     - 4709.1
     - 60.0
     - 4853.0
     - 17.1
     - 4805.7
     - 35.1
   * - order bundle, pair 3
     - 4861.3
     - 62.5
     - 4909.9
     - 21.8
     - 4890.2
     - 37.4
   * - report link, pair 0
     - 6349.2
     - 30.7
     - 7169.7
     - 13.2
     - 6883.9
     - 20.0
   * - report link, pair 1
     - 4749.2
     - 25.8
     - 4818.9
     - 12.7
     - 4791.7
     - 18.0
   * - report link, pair 2
     - 6237.1
     - 30.0
     - 7107.7
     - 13.4
     - 6802.4
     - 19.2
   * - report link, pair 3
     - 4735.3
     - 26.6
     - 4826.7
     - 10.5
     - 4791.0
     - 20.2
   * - update link, pair 0
     - 5910.8
     - 31.8
     - 6942.1
     - 10.6
     - 6581.9
     - 19.5
   * - update link, pair 1
     - 5897.8
     - 47.9
     - 6927.7
     - 18.0
     - 6568.0
     - 27.9
   * - update link, pair 2
     - 5905.5
     - 55.9
     - 6937.0
     - 19.6
     - 6579.0
     - 34.2
   * - update link, pair 3
     - 5806.8
     - 61.3
     - 6877.0
     - 20.1
     - 6503.9
     - 35.2
   * - ``cfg_`` chain, pair 0
     - 6032.1
     - 21.7
     - 7021.1
     - 8.7
     - 6675.8
     - 14.4
   * - ``cfg_`` chain, pair 1
     - 4799.4
     - 25.2
     - 4906.6
     - 11.4
     - 4871.0
     - 16.6
   * - ``cfg_`` chain, pair 2
     - 4686.4
     - 45.3
     - 4837.8
     - 15.6
     - 4779.8
     - 27.9
   * - ``cfg_`` chain, pair 3
     - 5862.6
     - 60.7
     - 6913.6
     - 20.1
     - 6549.7
     - 35.6
   * - reset, pair 0
     - 6715.6
     - 21.7
     - 7355.9
     - 8.7
     - 7134.1
     - 14.4
   * - reset, pair 1
     - 6271.0
     - 25.2
     - 7107.5
     - 12.7
     - 6817.1
     - 16.6
   * - reset, pair 2
     - 6251.4
     - 63.6
     - 7095.0
     - 24.6
     - 6805.4
     - 40.5
   * - reset, pair 3
     - 6245.7
     - 41.9
     - 7094.2
     - 15.6
     - 6806.0
     - 26.9

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C29 and T22).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
