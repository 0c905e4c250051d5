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
     - 3.1
     - 22.5
     - 217.1
     - 10.3
     - 166.9
     - 16.1
   * - top to core input register
     - 37.6
     - 80.4
     - 224.4
     - 20.9
     - 158.5
     - 42.1
   * - core output register to top
     - 17.8
     - 68.4
     - 253.9
     - 36.6
     - 219.1
     - 45.8
   * - inside a core
     - 14.5
     - 20.2
     - 217.1
     - 6.9
     - 153.4
     - 11.7
   * - all
     - 3.1
     - 20.2
     - 217.1
     - 6.9
     - 153.4
     - 11.7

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
     - 45.9
     - 22.5
     - 357.6
     - 10.3
     - 245.4
     - 16.1
   * - top to core input register
     - 4612.1
     - 80.4
     - 4798.9
     - 20.9
     - 4733.0
     - 42.1
   * - core output register to top
     - 4738.3
     - 68.4
     - 4828.4
     - 36.6
     - 4793.6
     - 45.8
   * - inside a core
     - 9163.5
     - 20.2
     - 9366.1
     - 6.9
     - 9302.4
     - 11.7
   * - all
     - 45.9
     - 20.2
     - 357.6
     - 6.9
     - 245.4
     - 11.7

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C8 and T11).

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
     - 70.8
     - 37.6
     - 451.4
     - 19.2
     - 317.8
     - 25.3
   * - order bundle, pair 1
     - 84.0
     - 49.1
     - 431.2
     - 15.8
     - 305.7
     - 29.4
   * - order bundle, pair 2
     - 84.0
     - 55.9
     - 282.7
     - 20.9
     - 252.1
     - 35.1
   * - order bundle, pair 3
     - 130.4
     - 62.5
     - 309.6
     - 21.9
     - 274.7
     - 37.5
   * - report link, pair 0
     - 76.9
     - 35.3
     - 433.3
     - 15.3
     - 317.3
     - 22.2
   * - report link, pair 1
     - 89.1
     - 22.5
     - 429.8
     - 10.3
     - 313.0
     - 16.1
   * - report link, pair 2
     - 70.1
     - 33.1
     - 414.4
     - 14.2
     - 291.9
     - 21.1
   * - report link, pair 3
     - 17.8
     - 39.3
     - 326.2
     - 13.1
     - 237.6
     - 26.0
   * - update link, pair 0
     - 61.5
     - 48.1
     - 406.3
     - 17.3
     - 298.8
     - 30.2
   * - update link, pair 1
     - 113.9
     - 47.4
     - 293.5
     - 17.7
     - 253.0
     - 30.8
   * - update link, pair 2
     - 225.9
     - 54.4
     - 514.5
     - 20.0
     - 414.5
     - 31.3
   * - update link, pair 3
     - 167.6
     - 45.8
     - 484.7
     - 18.2
     - 373.9
     - 29.6
   * - ``cfg_`` chain, pair 0
     - 45.9
     - 59.4
     - 416.8
     - 17.6
     - 287.9
     - 38.1
   * - ``cfg_`` chain, pair 1
     - 115.4
     - 63.1
     - 255.7
     - 22.5
     - 215.7
     - 38.4
   * - ``cfg_`` chain, pair 2
     - 112.5
     - 59.4
     - 462.6
     - 22.4
     - 340.7
     - 37.4
   * - ``cfg_`` chain, pair 3
     - 115.4
     - 62.6
     - 487.9
     - 21.9
     - 355.8
     - 37.5
   * - reset, pair 0
     - 145.3
     - 60.8
     - 466.5
     - 22.0
     - 360.3
     - 37.1
   * - reset, pair 1
     - 193.8
     - 60.7
     - 461.7
     - 25.2
     - 363.8
     - 38.6
   * - reset, pair 2
     - 159.3
     - 75.1
     - 482.1
     - 22.5
     - 367.9
     - 48.1
   * - reset, pair 3
     - 115.4
     - 66.8
     - 487.8
     - 26.5
     - 355.8
     - 41.9

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C8 and T11).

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
     - 6100.1
     - 37.6
     - 7081.6
     - 19.2
     - 6737.0
     - 25.3
   * - order bundle, pair 1
     - 6240.1
     - 49.1
     - 7133.8
     - 15.8
     - 6820.9
     - 29.4
   * - order bundle, pair 2
     - 4778.7
     - 55.9
     - 4857.2
     - 20.9
     - 4826.6
     - 35.1
   * - order bundle, pair 3
     - 4778.4
     - 62.5
     - 4884.1
     - 21.9
     - 4849.2
     - 37.5
   * - report link, pair 0
     - 6298.8
     - 35.3
     - 7167.2
     - 15.3
     - 6860.9
     - 22.2
   * - report link, pair 1
     - 6282.8
     - 22.5
     - 7152.5
     - 10.3
     - 6852.3
     - 16.1
   * - report link, pair 2
     - 6118.8
     - 33.1
     - 7045.9
     - 14.2
     - 6727.4
     - 21.1
   * - report link, pair 3
     - 4804.6
     - 39.3
     - 4900.7
     - 13.1
     - 4865.7
     - 26.0
   * - update link, pair 0
     - 5684.6
     - 48.1
     - 6836.6
     - 17.3
     - 6437.1
     - 30.2
   * - update link, pair 1
     - 4763.2
     - 47.4
     - 4868.0
     - 17.7
     - 4827.5
     - 30.8
   * - update link, pair 2
     - 5684.4
     - 54.4
     - 6831.0
     - 20.0
     - 6431.4
     - 31.3
   * - update link, pair 3
     - 5620.1
     - 45.8
     - 6809.8
     - 18.2
     - 6395.0
     - 29.6
   * - ``cfg_`` chain, pair 0
     - 6324.8
     - 59.4
     - 7171.3
     - 17.6
     - 6877.5
     - 38.1
   * - ``cfg_`` chain, pair 1
     - 4725.5
     - 63.1
     - 4830.2
     - 22.5
     - 4790.2
     - 38.4
   * - ``cfg_`` chain, pair 2
     - 5731.5
     - 59.4
     - 6859.1
     - 22.4
     - 6469.4
     - 37.4
   * - ``cfg_`` chain, pair 3
     - 5835.7
     - 62.6
     - 6899.1
     - 21.9
     - 6530.9
     - 37.5
   * - reset, pair 0
     - 6519.0
     - 60.8
     - 7258.6
     - 22.0
     - 6998.1
     - 37.1
   * - reset, pair 1
     - 6544.7
     - 60.7
     - 7247.1
     - 25.2
     - 7003.5
     - 38.6
   * - reset, pair 2
     - 6428.5
     - 75.1
     - 7192.5
     - 22.5
     - 6928.2
     - 48.1
   * - reset, pair 3
     - 6443.1
     - 66.8
     - 7186.6
     - 26.5
     - 6934.4
     - 41.9

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C8 and T11).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
