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
     - 24.5
     - 21.4
     - 239.9
     - 7.0
     - 184.1
     - 13.1
   * - top to core input register
     - 63.4
     - 94.2
     - 254.0
     - 26.4
     - 199.7
     - 52.8
   * - core output register to top
     - 36.4
     - 88.1
     - 228.1
     - 27.3
     - 184.4
     - 51.9
   * - inside a core
     - 2.4
     - 22.5
     - 209.1
     - 8.0
     - 141.8
     - 13.3
   * - all
     - 2.4
     - 21.4
     - 209.1
     - 7.0
     - 141.8
     - 13.1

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
     - 477.0
     - 21.4
     - 677.0
     - 7.0
     - 605.2
     - 13.1
   * - top to core input register
     - 4669.3
     - 94.2
     - 4828.5
     - 26.4
     - 4774.2
     - 52.8
   * - core output register to top
     - 4687.0
     - 88.1
     - 4802.6
     - 27.3
     - 4758.9
     - 51.9
   * - inside a core
     - 9151.4
     - 22.5
     - 9358.1
     - 8.0
     - 9290.8
     - 13.3
   * - all
     - 477.0
     - 21.4
     - 677.0
     - 7.0
     - 605.2
     - 13.1

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C23 and T20).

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
     - 226.2
     - 48.1
     - 525.8
     - 17.6
     - 426.7
     - 27.5
   * - order bundle, pair 1
     - 63.3
     - 49.9
     - 278.8
     - 19.0
     - 228.1
     - 31.2
   * - order bundle, pair 2
     - 63.3
     - 50.1
     - 315.5
     - 20.6
     - 282.2
     - 33.6
   * - order bundle, pair 3
     - 88.5
     - 59.6
     - 312.3
     - 19.9
     - 277.8
     - 34.9
   * - report link, pair 0
     - 71.9
     - 47.6
     - 396.6
     - 19.4
     - 281.0
     - 30.5
   * - report link, pair 1
     - 40.8
     - 50.2
     - 267.8
     - 17.3
     - 234.0
     - 30.9
   * - report link, pair 2
     - 36.4
     - 27.3
     - 408.2
     - 10.9
     - 276.2
     - 18.5
   * - report link, pair 3
     - 56.9
     - 45.4
     - 387.0
     - 13.6
     - 273.8
     - 27.5
   * - update link, pair 0
     - 55.8
     - 53.2
     - 387.2
     - 17.8
     - 269.6
     - 31.8
   * - update link, pair 1
     - 115.9
     - 61.6
     - 258.9
     - 22.4
     - 210.1
     - 36.2
   * - update link, pair 2
     - 129.3
     - 53.5
     - 479.4
     - 18.3
     - 355.5
     - 32.3
   * - update link, pair 3
     - 145.9
     - 54.6
     - 488.7
     - 20.0
     - 370.2
     - 32.2
   * - ``cfg_`` chain, pair 0
     - 24.5
     - 44.0
     - 239.9
     - 19.2
     - 189.5
     - 28.1
   * - ``cfg_`` chain, pair 1
     - 54.5
     - 32.3
     - 411.7
     - 12.9
     - 294.3
     - 21.0
   * - ``cfg_`` chain, pair 2
     - 54.5
     - 63.0
     - 364.7
     - 22.2
     - 286.9
     - 37.9
   * - ``cfg_`` chain, pair 3
     - 211.0
     - 61.4
     - 478.7
     - 21.7
     - 382.8
     - 37.3
   * - reset, pair 0
     - 185.1
     - 23.7
     - 461.9
     - 11.1
     - 378.3
     - 17.1
   * - reset, pair 1
     - 97.4
     - 84.6
     - 475.8
     - 30.7
     - 338.3
     - 53.9
   * - reset, pair 2
     - 175.9
     - 107.8
     - 492.0
     - 34.0
     - 385.1
     - 63.5
   * - reset, pair 3
     - 182.1
     - 75.9
     - 497.3
     - 34.1
     - 389.1
     - 50.6

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C23 and T20).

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
     - 6110.9
     - 48.1
     - 7075.2
     - 17.6
     - 6735.7
     - 27.5
   * - order bundle, pair 1
     - 4704.7
     - 49.9
     - 4853.3
     - 19.0
     - 4802.6
     - 31.2
   * - order bundle, pair 2
     - 4789.4
     - 50.1
     - 4890.0
     - 20.6
     - 4856.7
     - 33.6
   * - order bundle, pair 3
     - 4782.3
     - 59.6
     - 4886.8
     - 19.9
     - 4852.3
     - 34.9
   * - report link, pair 0
     - 6294.9
     - 47.6
     - 7159.8
     - 19.4
     - 6858.5
     - 30.5
   * - report link, pair 1
     - 4754.8
     - 50.2
     - 4842.3
     - 17.3
     - 4808.5
     - 30.9
   * - report link, pair 2
     - 5741.9
     - 27.3
     - 6884.8
     - 10.9
     - 6484.9
     - 18.5
   * - report link, pair 3
     - 6031.9
     - 45.4
     - 7017.2
     - 13.6
     - 6670.8
     - 27.5
   * - update link, pair 0
     - 5451.3
     - 53.2
     - 6735.1
     - 17.8
     - 6283.6
     - 31.8
   * - update link, pair 1
     - 4690.4
     - 61.6
     - 4833.4
     - 22.4
     - 4784.6
     - 36.2
   * - update link, pair 2
     - 5565.2
     - 53.5
     - 6793.1
     - 18.3
     - 6362.7
     - 32.3
   * - update link, pair 3
     - 5461.2
     - 54.6
     - 6739.4
     - 20.0
     - 6290.6
     - 32.2
   * - ``cfg_`` chain, pair 0
     - 4683.8
     - 44.0
     - 4814.4
     - 19.2
     - 4764.0
     - 28.1
   * - ``cfg_`` chain, pair 1
     - 5984.8
     - 32.3
     - 6991.7
     - 12.9
     - 6638.4
     - 21.0
   * - ``cfg_`` chain, pair 2
     - 5522.4
     - 63.0
     - 6774.6
     - 22.2
     - 6334.2
     - 37.9
   * - ``cfg_`` chain, pair 3
     - 5398.9
     - 61.4
     - 6701.8
     - 21.7
     - 6245.0
     - 37.3
   * - reset, pair 0
     - 6526.3
     - 23.7
     - 7254.2
     - 11.1
     - 6998.8
     - 17.1
   * - reset, pair 1
     - 6525.1
     - 84.6
     - 7245.0
     - 30.7
     - 6993.3
     - 53.9
   * - reset, pair 2
     - 6206.7
     - 107.8
     - 7090.1
     - 34.0
     - 6781.8
     - 63.5
   * - reset, pair 3
     - 6158.7
     - 75.9
     - 7071.1
     - 34.1
     - 6753.5
     - 50.6

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C23 and T20).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
