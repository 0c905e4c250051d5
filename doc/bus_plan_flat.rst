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
     - 46.4
     - 21.3
     - 230.5
     - 9.2
     - 189.6
     - 15.1
   * - top to core input register
     - 39.8
     - 126.7
     - 236.2
     - 37.8
     - 170.0
     - 70.2
   * - core output register to top
     - 50.7
     - 96.4
     - 232.2
     - 48.8
     - 186.1
     - 66.1
   * - inside a core
     - 6.6
     - 20.3
     - 226.0
     - 6.2
     - 149.4
     - 12.4
   * - all
     - 6.6
     - 20.3
     - 226.0
     - 6.2
     - 149.4
     - 12.4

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
     - 46.4
     - 21.3
     - 358.9
     - 9.2
     - 245.0
     - 15.1
   * - top to core input register
     - 4614.3
     - 126.7
     - 4810.7
     - 37.8
     - 4744.5
     - 70.2
   * - core output register to top
     - 4680.9
     - 96.4
     - 4806.7
     - 48.8
     - 4760.6
     - 66.1
   * - inside a core
     - 9155.6
     - 20.3
     - 9375.0
     - 6.2
     - 9298.4
     - 12.4
   * - all
     - 46.4
     - 20.3
     - 358.9
     - 6.2
     - 245.0
     - 12.4

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C9 and T13).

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
     - 104.0
     - 44.7
     - 295.2
     - 9.2
     - 258.1
     - 22.2
   * - order bundle, pair 1
     - 123.0
     - 52.7
     - 484.3
     - 18.3
     - 356.2
     - 32.2
   * - order bundle, pair 2
     - 91.7
     - 57.7
     - 285.8
     - 19.8
     - 256.1
     - 34.2
   * - order bundle, pair 3
     - 117.2
     - 61.6
     - 330.9
     - 21.6
     - 310.8
     - 37.0
   * - report link, pair 0
     - 88.7
     - 26.9
     - 405.4
     - 13.5
     - 309.5
     - 17.9
   * - report link, pair 1
     - 69.8
     - 21.3
     - 230.5
     - 11.0
     - 189.6
     - 15.1
   * - report link, pair 2
     - 60.6
     - 44.4
     - 395.3
     - 13.3
     - 285.7
     - 25.5
   * - report link, pair 3
     - 55.7
     - 31.1
     - 383.8
     - 10.7
     - 275.4
     - 19.1
   * - update link, pair 0
     - 50.7
     - 53.4
     - 376.1
     - 17.3
     - 259.9
     - 31.6
   * - update link, pair 1
     - 110.6
     - 53.3
     - 385.9
     - 18.2
     - 304.4
     - 30.7
   * - update link, pair 2
     - 114.0
     - 60.7
     - 254.2
     - 22.0
     - 206.2
     - 37.6
   * - update link, pair 3
     - 157.2
     - 43.0
     - 498.0
     - 19.2
     - 379.7
     - 26.5
   * - ``cfg_`` chain, pair 0
     - 69.3
     - 45.5
     - 430.2
     - 21.3
     - 309.0
     - 35.2
   * - ``cfg_`` chain, pair 1
     - 100.9
     - 45.5
     - 451.1
     - 21.7
     - 322.2
     - 35.2
   * - ``cfg_`` chain, pair 2
     - 85.5
     - 60.9
     - 442.8
     - 20.7
     - 316.7
     - 36.7
   * - ``cfg_`` chain, pair 3
     - 179.5
     - 62.4
     - 498.9
     - 21.8
     - 388.2
     - 37.7
   * - reset, pair 0
     - 151.2
     - 67.6
     - 455.7
     - 28.3
     - 345.2
     - 43.6
   * - reset, pair 1
     - 131.3
     - 79.5
     - 469.1
     - 26.5
     - 346.0
     - 48.1
   * - reset, pair 2
     - 134.9
     - 79.4
     - 472.2
     - 29.6
     - 350.4
     - 48.4
   * - reset, pair 3
     - 167.5
     - 84.6
     - 494.5
     - 33.1
     - 384.5
     - 53.4

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C9 and T13).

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
     - 4758.0
     - 44.7
     - 4869.7
     - 9.2
     - 4832.6
     - 22.2
   * - order bundle, pair 1
     - 6170.9
     - 52.7
     - 7067.2
     - 18.3
     - 6756.0
     - 32.2
   * - order bundle, pair 2
     - 4783.9
     - 57.7
     - 4860.3
     - 19.8
     - 4830.6
     - 34.2
   * - order bundle, pair 3
     - 4856.6
     - 61.6
     - 4905.4
     - 21.6
     - 4885.3
     - 37.0
   * - report link, pair 0
     - 6451.5
     - 26.9
     - 7235.8
     - 13.5
     - 6968.4
     - 17.9
   * - report link, pair 1
     - 4700.5
     - 21.3
     - 4805.0
     - 11.0
     - 4764.1
     - 15.1
   * - report link, pair 2
     - 6181.0
     - 44.4
     - 7056.7
     - 13.3
     - 6754.2
     - 25.5
   * - report link, pair 3
     - 5762.6
     - 31.1
     - 6861.9
     - 10.7
     - 6479.3
     - 19.1
   * - update link, pair 0
     - 5447.5
     - 53.4
     - 6709.1
     - 17.3
     - 6268.8
     - 31.6
   * - update link, pair 1
     - 5466.8
     - 53.3
     - 6730.0
     - 18.2
     - 6287.2
     - 30.7
   * - update link, pair 2
     - 4688.5
     - 60.7
     - 4828.7
     - 22.0
     - 4780.7
     - 37.6
   * - update link, pair 3
     - 5228.4
     - 43.0
     - 6599.4
     - 19.2
     - 6121.8
     - 26.5
   * - ``cfg_`` chain, pair 0
     - 6297.3
     - 45.5
     - 7123.7
     - 21.3
     - 6838.3
     - 35.2
   * - ``cfg_`` chain, pair 1
     - 6055.8
     - 45.5
     - 6999.7
     - 21.7
     - 6672.6
     - 35.2
   * - ``cfg_`` chain, pair 2
     - 5363.8
     - 60.9
     - 6682.0
     - 20.7
     - 6220.2
     - 36.7
   * - ``cfg_`` chain, pair 3
     - 5289.1
     - 62.4
     - 6641.1
     - 21.8
     - 6169.3
     - 37.7
   * - reset, pair 0
     - 6386.8
     - 67.6
     - 7177.0
     - 28.3
     - 6903.8
     - 43.6
   * - reset, pair 1
     - 6212.0
     - 79.5
     - 7070.6
     - 26.5
     - 6775.6
     - 48.1
   * - reset, pair 2
     - 5986.3
     - 79.4
     - 6979.3
     - 29.6
     - 6633.2
     - 48.4
   * - reset, pair 3
     - 6077.9
     - 84.6
     - 7011.2
     - 33.1
     - 6687.6
     - 53.4

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C9 and T13).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
