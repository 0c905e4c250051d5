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
     - 5.0
     - 23.4
     - 206.7
     - 7.5
     - 148.8
     - 15.4
   * - top to core input register
     - 7.1
     - 91.6
     - 215.3
     - 24.1
     - 143.3
     - 49.3
   * - core output register to top
     - 77.5
     - 73.5
     - 241.6
     - 28.2
     - 200.9
     - 48.5
   * - inside a core
     - 5.4
     - 25.0
     - 220.8
     - 10.1
     - 151.8
     - 14.9
   * - all
     - 5.0
     - 23.4
     - 206.7
     - 7.5
     - 143.3
     - 14.9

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
     - 5.0
     - 23.4
     - 332.8
     - 7.5
     - 213.9
     - 15.4
   * - top to core input register
     - 4581.6
     - 91.6
     - 4789.8
     - 24.1
     - 4717.8
     - 49.3
   * - core output register to top
     - 4702.4
     - 73.5
     - 4816.1
     - 28.2
     - 4775.4
     - 48.5
   * - inside a core
     - 9154.4
     - 25.0
     - 9369.8
     - 10.1
     - 9300.8
     - 14.9
   * - all
     - 5.0
     - 23.4
     - 332.8
     - 7.5
     - 213.9
     - 14.9

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C6 and T6).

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
     - 111.3
     - 38.6
     - 472.5
     - 11.1
     - 347.3
     - 25.2
   * - order bundle, pair 1
     - 121.2
     - 45.2
     - 455.3
     - 15.8
     - 344.1
     - 30.2
   * - order bundle, pair 2
     - 121.2
     - 29.8
     - 455.3
     - 14.6
     - 344.1
     - 20.6
   * - order bundle, pair 3
     - 124.6
     - 45.2
     - 459.8
     - 13.0
     - 355.0
     - 25.8
   * - report link, pair 0
     - 55.2
     - 47.9
     - 409.6
     - 16.7
     - 283.2
     - 29.9
   * - report link, pair 1
     - 41.5
     - 36.1
     - 385.5
     - 14.5
     - 263.2
     - 23.1
   * - report link, pair 2
     - 87.6
     - 25.5
     - 426.3
     - 13.0
     - 306.1
     - 19.2
   * - report link, pair 3
     - 49.7
     - 31.2
     - 399.7
     - 10.5
     - 274.6
     - 19.1
   * - update link, pair 0
     - 100.9
     - 39.4
     - 444.7
     - 11.7
     - 322.2
     - 24.6
   * - update link, pair 1
     - 188.2
     - 38.7
     - 496.2
     - 13.1
     - 390.8
     - 21.2
   * - update link, pair 2
     - 181.9
     - 51.0
     - 498.7
     - 16.0
     - 386.9
     - 30.1
   * - update link, pair 3
     - 169.9
     - 50.9
     - 490.8
     - 16.1
     - 379.1
     - 30.2
   * - ``cfg_`` chain, pair 0
     - 110.7
     - 32.3
     - 449.5
     - 14.9
     - 332.6
     - 24.1
   * - ``cfg_`` chain, pair 1
     - 109.4
     - 25.5
     - 441.4
     - 12.3
     - 324.9
     - 19.2
   * - ``cfg_`` chain, pair 2
     - 62.4
     - 38.9
     - 206.7
     - 10.3
     - 157.0
     - 20.3
   * - ``cfg_`` chain, pair 3
     - 127.6
     - 51.1
     - 266.8
     - 14.9
     - 219.0
     - 29.4
   * - reset, pair 0
     - 135.8
     - 61.8
     - 447.6
     - 33.1
     - 344.7
     - 42.0
   * - reset, pair 1
     - 114.9
     - 70.0
     - 460.3
     - 24.9
     - 341.7
     - 42.2
   * - reset, pair 2
     - 152.5
     - 74.7
     - 463.3
     - 24.1
     - 358.4
     - 43.5
   * - reset, pair 3
     - 144.9
     - 39.4
     - 474.2
     - 15.4
     - 365.3
     - 25.8

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C6 and T6).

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
     - 6109.6
     - 38.6
     - 7056.2
     - 11.1
     - 6726.1
     - 25.2
   * - order bundle, pair 1
     - 5884.8
     - 45.2
     - 6950.4
     - 15.8
     - 6577.6
     - 30.2
   * - order bundle, pair 2
     - 5352.1
     - 29.8
     - 6701.5
     - 14.6
     - 6230.4
     - 20.6
   * - order bundle, pair 3
     - 5444.4
     - 45.2
     - 6728.7
     - 13.0
     - 6282.4
     - 25.8
   * - report link, pair 0
     - 6204.2
     - 47.9
     - 7119.7
     - 16.7
     - 6799.0
     - 29.9
   * - report link, pair 1
     - 6218.3
     - 36.1
     - 7115.3
     - 14.5
     - 6803.1
     - 23.1
   * - report link, pair 2
     - 5595.3
     - 25.5
     - 6813.3
     - 13.0
     - 6389.3
     - 19.2
   * - report link, pair 3
     - 6058.9
     - 31.2
     - 7030.6
     - 10.5
     - 6693.2
     - 19.1
   * - update link, pair 0
     - 5356.0
     - 39.4
     - 6703.4
     - 11.7
     - 6232.3
     - 24.6
   * - update link, pair 1
     - 5438.0
     - 38.7
     - 6734.3
     - 13.1
     - 6281.2
     - 21.2
   * - update link, pair 2
     - 5353.9
     - 51.0
     - 6694.4
     - 16.0
     - 6224.7
     - 30.1
   * - update link, pair 3
     - 5640.9
     - 50.9
     - 6814.9
     - 16.1
     - 6408.9
     - 30.2
   * - ``cfg_`` chain, pair 0
     - 6221.2
     - 32.3
     - 7103.2
     - 14.9
     - 6799.0
     - 24.1
   * - ``cfg_`` chain, pair 1
     - 6006.1
     - 25.5
     - 7005.3
     - 12.3
     - 6658.9
     - 19.2
   * - ``cfg_`` chain, pair 2
     - 4636.9
     - 38.9
     - 4781.2
     - 10.3
     - 4731.5
     - 20.3
   * - ``cfg_`` chain, pair 3
     - 4702.1
     - 51.1
     - 4841.3
     - 14.9
     - 4793.5
     - 29.4
   * - reset, pair 0
     - 6800.3
     - 61.8
     - 7383.4
     - 33.1
     - 7185.6
     - 42.0
   * - reset, pair 1
     - 6380.5
     - 70.0
     - 7167.0
     - 24.9
     - 6896.6
     - 42.2
   * - reset, pair 2
     - 5832.9
     - 74.7
     - 6913.8
     - 24.1
     - 6540.0
     - 43.5
   * - reset, pair 3
     - 5636.9
     - 39.4
     - 6825.3
     - 15.4
     - 6413.0
     - 25.8

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C6 and T6).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
