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
     - 64.2
     - 11.6
     - 220.6
     - 6.0
     - 187.0
     - 9.2
   * - top to core input register
     - 68.5
     - 81.8
     - 238.3
     - 19.3
     - 184.2
     - 41.3
   * - core output register to top
     - 49.2
     - 67.8
     - 262.9
     - 35.8
     - 230.0
     - 47.1
   * - inside a core
     - 13.6
     - 19.5
     - 221.9
     - 6.5
     - 154.5
     - 11.7
   * - all
     - 13.6
     - 11.6
     - 220.6
     - 6.0
     - 154.5
     - 9.2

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
     - 497.6
     - 11.6
     - 684.3
     - 6.0
     - 619.1
     - 9.2
   * - top to core input register
     - 4659.4
     - 81.8
     - 4812.8
     - 19.3
     - 4758.7
     - 41.3
   * - core output register to top
     - 4748.6
     - 67.8
     - 4837.4
     - 35.8
     - 4804.5
     - 47.1
   * - inside a core
     - 9162.6
     - 19.5
     - 9370.9
     - 6.5
     - 9303.5
     - 11.7
   * - all
     - 497.6
     - 11.6
     - 684.3
     - 6.0
     - 619.1
     - 9.2

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C37 and T25).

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
     - 202.6
     - 34.1
     - 313.4
     - 18.4
     - 278.3
     - 25.6
   * - order bundle, pair 1
     - 132.3
     - 55.4
     - 466.4
     - 18.9
     - 350.4
     - 33.1
   * - order bundle, pair 2
     - 124.0
     - 62.2
     - 269.5
     - 19.3
     - 220.9
     - 37.0
   * - order bundle, pair 3
     - 144.4
     - 19.3
     - 349.4
     - 9.3
     - 339.1
     - 13.3
   * - report link, pair 0
     - 64.2
     - 26.5
     - 421.2
     - 12.9
     - 298.9
     - 19.3
   * - report link, pair 1
     - 95.1
     - 34.6
     - 423.9
     - 15.3
     - 323.3
     - 23.4
   * - report link, pair 2
     - 93.2
     - 25.0
     - 409.2
     - 11.3
     - 300.8
     - 16.1
   * - report link, pair 3
     - 78.9
     - 29.2
     - 256.7
     - 13.5
     - 224.3
     - 19.2
   * - update link, pair 0
     - 49.2
     - 45.4
     - 396.1
     - 14.7
     - 274.5
     - 26.5
   * - update link, pair 1
     - 143.5
     - 56.4
     - 270.7
     - 17.1
     - 229.8
     - 32.4
   * - update link, pair 2
     - 134.4
     - 54.1
     - 261.2
     - 16.3
     - 219.0
     - 31.4
   * - update link, pair 3
     - 169.0
     - 51.2
     - 503.6
     - 17.7
     - 385.9
     - 30.5
   * - ``cfg_`` chain, pair 0
     - 68.5
     - 26.8
     - 421.1
     - 9.7
     - 298.3
     - 16.9
   * - ``cfg_`` chain, pair 1
     - 119.3
     - 40.4
     - 437.6
     - 14.4
     - 324.7
     - 24.7
   * - ``cfg_`` chain, pair 2
     - 134.6
     - 55.7
     - 440.8
     - 21.1
     - 327.0
     - 35.4
   * - ``cfg_`` chain, pair 3
     - 161.8
     - 62.1
     - 479.4
     - 21.4
     - 361.9
     - 37.2
   * - reset, pair 0
     - 210.8
     - 60.7
     - 437.6
     - 26.2
     - 354.1
     - 41.2
   * - reset, pair 1
     - 161.4
     - 57.8
     - 459.7
     - 27.6
     - 359.2
     - 39.6
   * - reset, pair 2
     - 167.0
     - 64.4
     - 476.0
     - 20.3
     - 370.0
     - 35.9
   * - reset, pair 3
     - 191.0
     - 84.1
     - 500.0
     - 32.6
     - 392.4
     - 53.4

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C37 and T25).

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
     - 4790.4
     - 34.1
     - 4887.9
     - 18.4
     - 4852.8
     - 25.6
   * - order bundle, pair 1
     - 6349.1
     - 55.4
     - 7138.7
     - 18.9
     - 6865.3
     - 33.1
   * - order bundle, pair 2
     - 4698.5
     - 62.2
     - 4844.0
     - 19.3
     - 4795.4
     - 37.0
   * - order bundle, pair 3
     - 4900.8
     - 19.3
     - 4923.9
     - 9.3
     - 4913.6
     - 13.3
   * - report link, pair 0
     - 6562.5
     - 26.5
     - 7262.7
     - 12.9
     - 7019.2
     - 19.3
   * - report link, pair 1
     - 6339.5
     - 34.6
     - 7143.2
     - 15.3
     - 6863.9
     - 23.4
   * - report link, pair 2
     - 6224.6
     - 25.0
     - 7072.6
     - 11.3
     - 6778.2
     - 16.1
   * - report link, pair 3
     - 4749.0
     - 29.2
     - 4831.2
     - 13.5
     - 4798.8
     - 19.2
   * - update link, pair 0
     - 5822.1
     - 45.4
     - 6879.1
     - 14.7
     - 6511.1
     - 26.5
   * - update link, pair 1
     - 4728.3
     - 56.4
     - 4845.2
     - 17.1
     - 4804.3
     - 32.4
   * - update link, pair 2
     - 4708.9
     - 54.1
     - 4835.7
     - 16.3
     - 4793.5
     - 31.4
   * - update link, pair 3
     - 5811.9
     - 51.2
     - 6886.3
     - 17.7
     - 6511.7
     - 30.5
   * - ``cfg_`` chain, pair 0
     - 6614.7
     - 26.8
     - 7289.2
     - 9.7
     - 7054.1
     - 16.9
   * - ``cfg_`` chain, pair 1
     - 6207.3
     - 40.4
     - 7077.5
     - 14.4
     - 6774.2
     - 24.7
   * - ``cfg_`` chain, pair 2
     - 5542.5
     - 55.7
     - 6747.7
     - 21.1
     - 6325.8
     - 35.4
   * - ``cfg_`` chain, pair 3
     - 5671.7
     - 62.1
     - 6818.8
     - 21.4
     - 6416.9
     - 37.2
   * - reset, pair 0
     - 7180.9
     - 60.7
     - 7547.5
     - 26.2
     - 7424.2
     - 41.2
   * - reset, pair 1
     - 6480.6
     - 57.8
     - 7188.6
     - 27.6
     - 6944.2
     - 39.6
   * - reset, pair 2
     - 6374.9
     - 64.4
     - 7146.4
     - 20.3
     - 6879.5
     - 35.9
   * - reset, pair 3
     - 6021.3
     - 84.1
     - 6973.8
     - 32.6
     - 6640.2
     - 53.4

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C37 and T25).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
