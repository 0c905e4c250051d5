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
     - 26.1
     - 16.2
     - 250.1
     - 6.1
     - 180.4
     - 10.5
   * - top to core input register
     - 104.6
     - 104.4
     - 253.1
     - 33.6
     - 199.4
     - 61.3
   * - core output register to top
     - 33.8
     - 63.8
     - 261.0
     - 32.7
     - 227.2
     - 43.1
   * - inside a core
     - 19.0
     - 20.8
     - 213.0
     - 6.6
     - 154.1
     - 12.7
   * - all
     - 19.0
     - 16.2
     - 213.0
     - 6.1
     - 154.1
     - 10.5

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
     - 518.9
     - 16.2
     - 692.5
     - 6.1
     - 630.7
     - 10.5
   * - top to core input register
     - 4679.1
     - 104.4
     - 4827.6
     - 33.6
     - 4773.9
     - 61.3
   * - core output register to top
     - 4746.0
     - 63.8
     - 4835.5
     - 32.7
     - 4801.7
     - 43.1
   * - inside a core
     - 9168.0
     - 20.8
     - 9362.0
     - 6.6
     - 9303.1
     - 12.7
   * - all
     - 518.9
     - 16.2
     - 692.5
     - 6.1
     - 630.7
     - 10.5

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C34 and T23).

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
     - 115.3
     - 62.4
     - 475.5
     - 21.6
     - 348.1
     - 37.2
   * - order bundle, pair 1
     - 146.4
     - 56.6
     - 293.6
     - 18.5
     - 244.4
     - 33.1
   * - order bundle, pair 2
     - 107.8
     - 63.4
     - 478.3
     - 21.8
     - 348.3
     - 37.8
   * - order bundle, pair 3
     - 133.2
     - 63.2
     - 499.5
     - 21.2
     - 372.0
     - 37.3
   * - report link, pair 0
     - 126.7
     - 24.6
     - 423.1
     - 9.1
     - 317.5
     - 15.6
   * - report link, pair 1
     - 89.8
     - 25.2
     - 402.9
     - 9.3
     - 293.0
     - 15.7
   * - report link, pair 2
     - 26.1
     - 34.6
     - 255.2
     - 11.8
     - 221.4
     - 22.5
   * - report link, pair 3
     - 33.8
     - 20.3
     - 265.4
     - 7.8
     - 224.0
     - 13.4
   * - update link, pair 0
     - 92.7
     - 54.9
     - 445.5
     - 20.8
     - 323.9
     - 32.1
   * - update link, pair 1
     - 138.6
     - 52.0
     - 487.4
     - 19.6
     - 365.3
     - 30.2
   * - update link, pair 2
     - 136.4
     - 63.8
     - 278.2
     - 22.6
     - 240.6
     - 39.4
   * - update link, pair 3
     - 178.1
     - 42.5
     - 495.2
     - 18.0
     - 386.7
     - 28.1
   * - ``cfg_`` chain, pair 0
     - 143.1
     - 45.5
     - 268.2
     - 19.0
     - 229.3
     - 30.3
   * - ``cfg_`` chain, pair 1
     - 144.4
     - 62.9
     - 464.0
     - 21.8
     - 353.3
     - 37.6
   * - ``cfg_`` chain, pair 2
     - 124.7
     - 59.3
     - 469.5
     - 21.0
     - 354.1
     - 36.9
   * - ``cfg_`` chain, pair 3
     - 203.3
     - 55.2
     - 494.7
     - 21.5
     - 395.3
     - 34.6
   * - reset, pair 0
     - 108.2
     - 45.5
     - 451.6
     - 19.0
     - 338.4
     - 30.3
   * - reset, pair 1
     - 225.4
     - 51.9
     - 528.3
     - 24.0
     - 424.3
     - 33.4
   * - reset, pair 2
     - 232.7
     - 72.5
     - 500.3
     - 31.6
     - 406.7
     - 48.0
   * - reset, pair 3
     - 204.9
     - 106.0
     - 516.6
     - 43.2
     - 408.0
     - 67.5

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C34 and T23).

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
     - 6105.9
     - 62.4
     - 7058.0
     - 21.6
     - 6724.2
     - 37.2
   * - order bundle, pair 1
     - 4721.2
     - 56.6
     - 4868.1
     - 18.5
     - 4818.9
     - 33.1
   * - order bundle, pair 2
     - 5632.1
     - 63.4
     - 6805.1
     - 21.8
     - 6397.3
     - 37.8
   * - order bundle, pair 3
     - 5382.7
     - 63.2
     - 6670.4
     - 21.2
     - 6222.6
     - 37.3
   * - report link, pair 0
     - 6402.7
     - 24.6
     - 7185.1
     - 9.1
     - 6915.3
     - 15.6
   * - report link, pair 1
     - 6159.1
     - 25.2
     - 7078.2
     - 9.3
     - 6755.7
     - 15.7
   * - report link, pair 2
     - 4742.9
     - 34.6
     - 4829.7
     - 11.8
     - 4795.9
     - 22.5
   * - report link, pair 3
     - 4722.3
     - 20.3
     - 4839.9
     - 7.8
     - 4798.5
     - 13.4
   * - update link, pair 0
     - 5733.9
     - 54.9
     - 6838.8
     - 20.8
     - 6458.9
     - 32.1
   * - update link, pair 1
     - 5528.7
     - 52.0
     - 6760.5
     - 19.6
     - 6333.3
     - 30.2
   * - update link, pair 2
     - 4740.6
     - 63.8
     - 4852.7
     - 22.6
     - 4815.1
     - 39.4
   * - update link, pair 3
     - 5750.1
     - 42.5
     - 6841.7
     - 18.0
     - 6463.3
     - 28.1
   * - ``cfg_`` chain, pair 0
     - 4741.0
     - 45.5
     - 4842.7
     - 19.0
     - 4803.8
     - 30.3
   * - ``cfg_`` chain, pair 1
     - 5924.0
     - 62.9
     - 6943.5
     - 21.8
     - 6588.0
     - 37.6
   * - ``cfg_`` chain, pair 2
     - 5630.7
     - 59.3
     - 6811.9
     - 21.0
     - 6400.5
     - 36.9
   * - ``cfg_`` chain, pair 3
     - 5598.9
     - 55.2
     - 6768.4
     - 21.5
     - 6365.8
     - 34.6
   * - reset, pair 0
     - 6528.0
     - 45.5
     - 7248.1
     - 19.0
     - 6999.7
     - 30.3
   * - reset, pair 1
     - 6189.4
     - 51.9
     - 7073.1
     - 24.0
     - 6768.3
     - 33.4
   * - reset, pair 2
     - 6049.8
     - 72.5
     - 6994.8
     - 31.6
     - 6669.9
     - 48.0
   * - reset, pair 3
     - 6088.0
     - 106.0
     - 7016.4
     - 43.2
     - 6696.7
     - 67.5

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C34 and T23).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
