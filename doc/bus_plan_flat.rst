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

The figures below come from the routed cluster and the routed core of this
revision, in func and shift mode, each at three corners.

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
     - core parasitics
     - cluster parasitics
   * - slow
     - SS
     - ``final_slow.spef``
     - ``final_slow.spef`` if present, else ``final.spef``
   * - fast
     - FF
     - ``final_fast.spef``
     - ``final_fast.spef`` if present, else ``final.spef``
   * - typical
     - TT
     - ``final_typical.spef``
     - ``final_typical.spef`` if present, else ``final.spef``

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
     - -29.8
     - 19.6
     - 173.5
     - 1.7
     - 120.6
     - 12.4
   * - top to core input register
     - -88.8
     - 120.6
     - 219.1
     - 45.2
     - 139.7
     - 74.3
   * - core output register to top
     - -41.8
     - 50.6
     - 278.1
     - 21.7
     - 197.7
     - 29.9
   * - inside a core
     - -140.9
     - 22.8
     - 228.5
     - 9.8
     - 119.8
     - 14.8

Inside the cores the flat figures equal those of the core timed alone with
its own constraints, at the slow corner (-140.9 ps setup, 22.8 ps hold) and
at the fast one (228.5 ps and 9.8 ps). The SRAMs keep the wider derate that
the core's constraints give them, because they have a typical view only.

The two boundary classes are where the levels meet, and both miss setup at
the slow corner:

* Top to core. The ``cfg_`` write data from station 0 to ``u_core1``
  (``cfg_wdata_q[9]``) arrives 88.8 ps late. The station register is clocked
  at 766 ps and the core's input register at 666 ps, so the path loses
  100 ps to skew before its wire and five of the core's hold buffers. Its
  first gate is an INVx1 that drives 22.8 fF with a 360 ps slew, and the same
  register's path to station 1 misses by 29.8 ps. Three more bits of this
  bus into ``u_core1`` miss by 12 to 24 ps.
* Core to top. ``rpt_valid`` of ``u_core6`` into the link register of the pair
  merge of pair 3 (``link_rpt_data[13]``) misses by 41.8 ps, through eight
  repair buffers and five hold buffers at the top. The core's output
  register is clocked at 755 ps and the merge register at 732 ps.

The worst hold path out of a core is from the register on the scan output
of ``u_core3`` into the top's lockup latch of that chain (21.7 ps at the fast
corner), and into a core it is the reset from station 2 to ``u_core4``
(45.2 ps).

In shift mode (10 ns clock) the boundary and core classes keep more than
4.5 ns of setup. The top's worst setup path in that mode is the 851 ps bound
from ``rst_n`` to the reset synchronizer (34.2 ps at the slow corner). The
worst hold slack of each class in shift mode is the same as in func mode at
every corner.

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
     - 46.9
     - 41.8
     - 450.6
     - 14.5
     - 316.4
     - 22.6
   * - order
     - 1
     - 6.9
     - 38.0
     - 428.7
     - 11.7
     - 277.6
     - 24.3
   * - order
     - 2
     - 18.9
     - 45.6
     - 428.7
     - 9.8
     - 282.4
     - 24.4
   * - order
     - 3
     - 10.0
     - 49.5
     - 467.2
     - 15.2
     - 303.3
     - 27.0
   * - report link
     - 0
     - 55.5
     - 48.1
     - 398.2
     - 13.4
     - 282.1
     - 27.4
   * - report link
     - 1
     - -19.0
     - 31.0
     - 369.0
     - 12.7
     - 240.9
     - 19.6
   * - report link
     - 2
     - 26.3
     - 23.7
     - 382.8
     - 12.0
     - 258.3
     - 23.4
   * - report link
     - 3
     - -41.8
     - 26.9
     - 336.7
     - 7.2
     - 208.3
     - 19.2
   * - update link
     - 0
     - 11.1
     - 40.2
     - 294.4
     - 12.2
     - 197.7
     - 23.5
   * - update link
     - 1
     - 80.9
     - 42.3
     - 428.6
     - 14.0
     - 304.7
     - 23.5
   * - update link
     - 2
     - 105.5
     - 49.0
     - 445.1
     - 14.3
     - 324.2
     - 28.4
   * - update link
     - 3
     - 110.1
     - 46.3
     - 428.3
     - 15.8
     - 314.8
     - 27.5
   * - ``cfg_`` chain
     - 0
     - -88.8
     - 34.1
     - 359.3
     - 8.6
     - 205.1
     - 19.7
   * - ``cfg_`` chain
     - 1
     - -29.8
     - 50.9
     - 385.6
     - 15.8
     - 239.4
     - 28.4
   * - ``cfg_`` chain
     - 2
     - 150.9
     - 45.4
     - 486.0
     - 14.0
     - 365.7
     - 26.7
   * - ``cfg_`` chain
     - 3
     - 94.0
     - 50.4
     - 246.4
     - 14.7
     - 194.2
     - 29.1
   * - reset
     - 0
     - 113.6
     - 92.5
     - 408.1
     - 31.9
     - 318.8
     - 56.2
   * - reset
     - 1
     - 139.6
     - 56.6
     - 472.4
     - 17.7
     - 360.8
     - 32.5
   * - reset
     - 2
     - 167.3
     - 19.6
     - 470.0
     - 9.1
     - 368.1
     - 13.0
   * - reset
     - 3
     - 112.2
     - 122.8
     - 253.3
     - 57.3
     - 204.5
     - 83.8

Every bus holds at every corner, with 7.2 ps or more. At the slow corner
two buses miss setup. The ``cfg_`` chain misses into pair 0 (-88.8 ps, at the
core's port) and from station 0 to station 1 (-29.8 ps, in the spine, from
the same register). The report links of pairs 1 and 3 miss from the cores'
output registers into the pair merge (-19.0 and -41.8 ps). The order bus keeps 6.9 ps at its worst
(pair 1, at the core's port). At the slow corner the reset reaches every
core's ``rst_n`` input register with more than 450 ps to spare.

Limits
------

* Both levels were extracted with the platform's single rule file, so the
  slow and fast corners differ in their cells, not in their wires. An
  extraction at maximum and minimum RC can lower both the slow setup and
  the fast hold figures.
* The cluster layout timed here was built against an earlier timing view of
  the core than the routed core. The top's own report gave its worst path
  on the cores' ``rst_n`` inputs (-96 ps). The flat timing, with the routed
  core's netlist, gives those inputs more than 450 ps.
* The placed-cluster estimate times every clock as ideal, so it says nothing
  about skew across the boundary.
