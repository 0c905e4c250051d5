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
     - 13.4
     - 22.7
     - 228.5
     - 2.9
     - 175.1
     - 14.3
   * - top to core input register
     - 119.7
     - 109.4
     - 257.7
     - 29.3
     - 209.3
     - 57.8
   * - core output register to top
     - 46.0
     - 76.4
     - 258.8
     - 37.7
     - 226.9
     - 49.1
   * - inside a core
     - 15.7
     - 9.2
     - 229.9
     - 2.6
     - 156.6
     - 5.1
   * - all
     - 13.4
     - 9.2
     - 228.5
     - 2.6
     - 156.6
     - 5.1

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
     - 50.0
     - 22.7
     - 361.0
     - 2.9
     - 248.5
     - 14.3
   * - top to core input register
     - 4694.2
     - 109.4
     - 4832.2
     - 29.3
     - 4783.8
     - 57.8
   * - core output register to top
     - 4751.6
     - 76.4
     - 4833.3
     - 37.7
     - 4801.4
     - 49.1
   * - inside a core
     - 9164.7
     - 9.2
     - 9378.9
     - 2.6
     - 9305.6
     - 5.1
   * - all
     - 50.0
     - 9.2
     - 361.0
     - 2.6
     - 248.5
     - 5.1

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C11 and T16).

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
     - 110.5
     - 36.8
     - 462.5
     - 17.4
     - 336.9
     - 25.0
   * - order bundle, pair 1
     - 161.6
     - 53.0
     - 292.8
     - 20.7
     - 267.5
     - 31.4
   * - order bundle, pair 2
     - 112.4
     - 44.1
     - 459.2
     - 16.2
     - 334.8
     - 27.6
   * - order bundle, pair 3
     - 95.4
     - 61.2
     - 311.4
     - 21.3
     - 277.1
     - 36.6
   * - report link, pair 0
     - 13.4
     - 38.5
     - 407.7
     - 18.3
     - 284.5
     - 27.4
   * - report link, pair 1
     - 63.8
     - 34.1
     - 228.5
     - 13.8
     - 194.0
     - 22.2
   * - report link, pair 2
     - 58.3
     - 49.5
     - 386.1
     - 19.1
     - 278.5
     - 33.3
   * - report link, pair 3
     - 49.1
     - 44.5
     - 310.8
     - 16.1
     - 271.1
     - 28.9
   * - update link, pair 0
     - 61.3
     - 53.7
     - 385.1
     - 16.2
     - 280.3
     - 31.5
   * - update link, pair 1
     - 107.6
     - 54.5
     - 292.6
     - 17.2
     - 253.8
     - 32.1
   * - update link, pair 2
     - 156.6
     - 60.9
     - 425.3
     - 21.4
     - 327.8
     - 37.1
   * - update link, pair 3
     - 136.8
     - 49.8
     - 477.0
     - 21.4
     - 359.1
     - 32.5
   * - ``cfg_`` chain, pair 0
     - 46.0
     - 59.5
     - 414.0
     - 19.7
     - 282.9
     - 34.0
   * - ``cfg_`` chain, pair 1
     - 82.3
     - 34.0
     - 321.0
     - 14.2
     - 281.2
     - 23.2
   * - ``cfg_`` chain, pair 2
     - 84.1
     - 61.7
     - 271.2
     - 21.5
     - 230.1
     - 37.6
   * - ``cfg_`` chain, pair 3
     - 166.0
     - 62.7
     - 470.7
     - 21.9
     - 359.9
     - 37.6
   * - reset, pair 0
     - 97.9
     - 36.8
     - 414.8
     - 17.4
     - 314.3
     - 25.0
   * - reset, pair 1
     - 86.9
     - 109.4
     - 429.5
     - 29.3
     - 303.8
     - 57.8
   * - reset, pair 2
     - 105.0
     - 60.3
     - 425.1
     - 18.8
     - 316.0
     - 34.2
   * - reset, pair 3
     - 131.6
     - 67.5
     - 465.9
     - 24.1
     - 355.0
     - 40.8

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C11 and T16).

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
     - 6127.5
     - 36.8
     - 7066.6
     - 17.4
     - 6737.7
     - 25.0
   * - order bundle, pair 1
     - 4803.2
     - 53.0
     - 4867.3
     - 20.7
     - 4842.0
     - 31.4
   * - order bundle, pair 2
     - 5668.1
     - 44.1
     - 6836.1
     - 16.2
     - 6427.4
     - 27.6
   * - order bundle, pair 3
     - 4784.0
     - 61.2
     - 4885.9
     - 21.3
     - 4851.6
     - 36.6
   * - report link, pair 0
     - 6482.8
     - 38.5
     - 7232.0
     - 18.3
     - 6970.3
     - 27.4
   * - report link, pair 1
     - 4713.1
     - 34.1
     - 4803.0
     - 13.8
     - 4768.5
     - 22.2
   * - report link, pair 2
     - 6078.6
     - 49.5
     - 7049.8
     - 19.1
     - 6706.8
     - 33.3
   * - report link, pair 3
     - 4764.8
     - 44.5
     - 4885.3
     - 16.1
     - 4845.6
     - 28.9
   * - update link, pair 0
     - 5659.9
     - 53.7
     - 6825.6
     - 16.2
     - 6420.4
     - 31.5
   * - update link, pair 1
     - 4767.1
     - 54.5
     - 4867.1
     - 17.2
     - 4828.3
     - 32.1
   * - update link, pair 2
     - 5658.3
     - 60.9
     - 6821.8
     - 21.4
     - 6418.5
     - 37.1
   * - update link, pair 3
     - 5623.7
     - 49.8
     - 6800.8
     - 21.4
     - 6391.6
     - 32.5
   * - ``cfg_`` chain, pair 0
     - 6215.3
     - 59.5
     - 7107.8
     - 19.7
     - 6794.1
     - 34.0
   * - ``cfg_`` chain, pair 1
     - 4780.7
     - 34.0
     - 4895.5
     - 14.2
     - 4855.7
     - 23.2
   * - ``cfg_`` chain, pair 2
     - 4727.6
     - 61.7
     - 4845.7
     - 21.5
     - 4804.6
     - 37.6
   * - ``cfg_`` chain, pair 3
     - 5853.1
     - 62.7
     - 6907.1
     - 21.9
     - 6544.2
     - 37.6
   * - reset, pair 0
     - 6419.1
     - 36.8
     - 7199.7
     - 17.4
     - 6925.2
     - 25.0
   * - reset, pair 1
     - 6261.3
     - 109.4
     - 7109.6
     - 29.3
     - 6817.2
     - 57.8
   * - reset, pair 2
     - 6049.0
     - 60.3
     - 7013.1
     - 18.8
     - 6679.6
     - 34.2
   * - reset, pair 3
     - 6126.7
     - 67.5
     - 7042.8
     - 24.1
     - 6726.1
     - 40.8

Written by ``scripts/bus_table.py`` from ``build/flat`` (runs C11 and T16).

.. end of generated block buses_shift

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
