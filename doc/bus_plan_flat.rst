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

The figures below come from the routed core of run C6 and the routed cluster
of run T6, each timed on the extraction of its whole sign-off run, in func and
shift mode, each at three corners.

Running it
----------

``make flat-timing`` runs six sessions of the router, one for each corner and
mode, since two corners loaded in one session mix their clock latencies. Each
session took 126 to 168 s for the 1.64 million instances (fill and tap
cells included), with three running side by side (``-j3``), and the six
took 5 min 8 s in all. The results go to ``build/flat``:

.. list-table:: Results of the flat timing
   :header-rows: 1

   * - file
     - contents
   * - ``summary.txt``
     - ``FIGURE`` lines, worst over all corners and modes
   * - ``report.txt``
     - for each corner and mode: slack by path class and by bus, and the
       worst setup and hold path of each boundary class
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
flow's own extraction does not. On runs C6 and T6 the flow's extraction read
the worst path inside a core 9.2 ps slower (-3.8 ps against +5.4 ps).

The SRAMs have a typical view only, which serves at every corner.

A session fails, and says why, when a netlist or parasitics file is missing,
when the link finds other than eight cores, or when more than 100 drivers
that have loads are left without parasitics. Drivers without a load (the
unused carry outputs of the full adders, the SRAM read bits that are not used
and a few dangling buffers, 1,352 in all) and tie cells need no wire and are
not counted. On this revision every loaded driver was annotated.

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

.. list-table:: Worst slack by path class, func mode (ps)
   :header-rows: 1

   * - class
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - setup typical
     - hold typical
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

Every class meets setup and hold at every corner. The worst setup path inside
a core runs in ``u_core1`` from ``u_match.cmd_qty[0]`` to
``u_match.near_quantity[1][25]`` (+5.4 ps at the slow corner). The same path
keeps +29.5 ps in the core's own sign-off run, and from +15.3 to +34.8 ps in
the other seven cores of the flat run. The clock arrivals at both registers are
the same in every copy. Three ``MAJx2`` stages of the path take 10 ps more each
in ``u_core1`` than in ``u_core4``, with the same load and slew, so the timer
chose other arcs of those cells there. The cause is not settled.

The worst path into a core starts at the lockup latch ``scan_lockup_in_4``
and ends at a scan input of ``u_core2`` (+7.1 ps), and the worst out of a core
keeps 77.5 ps. The worst hold path is the top's own (+7.5 ps at the fast
corner). In shift mode (10 ns clock) the boundary and core classes keep more
than 4.5 ns of setup, and the worst hold slack of each class is the same as in
func mode.


Buses
-----

Each bus is judged at the cores' ports of its pair (paths through them) and
at its own registers in the spine (paths into and out of them). The table
gives the worse of the two in func mode.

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

.. list-table:: Worst slack of each bus, func mode (ps)
   :header-rows: 1

   * - bus
     - pair
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - setup typical
     - hold typical
   * - order
     - 0
     - 111.3
     - 38.6
     - 472.5
     - 11.1
     - 347.3
     - 25.2
   * - order
     - 1
     - 121.2
     - 45.2
     - 455.3
     - 15.8
     - 344.1
     - 30.2
   * - order
     - 2
     - 121.2
     - 29.8
     - 455.3
     - 14.6
     - 344.1
     - 20.6
   * - order
     - 3
     - 124.6
     - 45.2
     - 459.8
     - 13.0
     - 355.0
     - 25.8
   * - report link
     - 0
     - 55.2
     - 47.9
     - 409.6
     - 16.7
     - 283.2
     - 29.9
   * - report link
     - 1
     - 41.5
     - 36.1
     - 385.5
     - 14.5
     - 263.2
     - 23.1
   * - report link
     - 2
     - 87.6
     - 25.5
     - 426.3
     - 13.0
     - 306.1
     - 19.2
   * - report link
     - 3
     - 49.7
     - 31.2
     - 399.7
     - 10.5
     - 274.6
     - 19.1
   * - update link
     - 0
     - 100.9
     - 39.4
     - 444.7
     - 11.7
     - 322.2
     - 24.6
   * - update link
     - 1
     - 188.2
     - 38.7
     - 496.2
     - 13.1
     - 390.8
     - 21.2
   * - update link
     - 2
     - 181.9
     - 51.0
     - 498.7
     - 16.0
     - 386.9
     - 30.1
   * - update link
     - 3
     - 169.9
     - 50.9
     - 490.8
     - 16.1
     - 379.1
     - 30.2
   * - ``cfg_`` chain
     - 0
     - 110.7
     - 32.3
     - 449.5
     - 14.9
     - 332.6
     - 24.1
   * - ``cfg_`` chain
     - 1
     - 109.4
     - 25.5
     - 441.4
     - 12.3
     - 324.9
     - 19.2
   * - ``cfg_`` chain
     - 2
     - 62.4
     - 38.9
     - 206.7
     - 10.3
     - 157.0
     - 20.3
   * - ``cfg_`` chain
     - 3
     - 127.6
     - 51.1
     - 266.8
     - 14.9
     - 219.0
     - 29.4
   * - reset
     - 0
     - 135.8
     - 61.8
     - 447.6
     - 33.1
     - 344.7
     - 42.0
   * - reset
     - 1
     - 114.9
     - 70.0
     - 460.3
     - 24.9
     - 341.7
     - 42.2
   * - reset
     - 2
     - 152.5
     - 74.7
     - 463.3
     - 24.1
     - 358.4
     - 43.5
   * - reset
     - 3
     - 144.9
     - 39.4
     - 474.2
     - 15.4
     - 365.3
     - 25.8

Every bus meets setup and hold at every corner, with 10.3 ps of hold or more
at the fast corner. The tightest setup is on the report link of pair 1
(+41.5 ps at the slow corner) and the ``cfg_`` chain of pair 2 (+62.4 ps).


Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
