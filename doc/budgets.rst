Core port budgets
=================

Every port of ``mce_core`` is registered at the core's boundary, and the top
drives and captures each core pin from a station register on the spine. A path
across the core's edge therefore holds one register at each end and no logic
but buffers. The top's share of such a path is the station's clock-to-output
and the spine wire for an input, and the spine wire and the station's setup for
an output. The core's SDC gives the top's share as the port delay, counted
from the mean clock arrival at the core's registers (``at_mean_arrival``), so
the core is left the rest of the 851 ps period less the 25 ps setup
uncertainty.

Late figures are at the slow corner (SS, 0.63 V, 100 C) and early ones at the
fast corner (FF), each with its 5% derate, for a ``DFFHQNx2`` station register
in LVT that drives one repeater and a short wire (3 to 6 fF).

.. list-table:: Parts of a crossing
   :header-rows: 1

   * - part
     - late (ps)
     - early (ps)
     - basis
   * - station clock-to-output
     - 80
     - 35
     - Liberty tables of the flop: 76 ps at SS into 5.8 fF, 36 ps at FF into
       2.9 fF
   * - spine wire to the core pin
     - 70
     - 5
     - up to 42 um across the spine and 75 um along the core's edge, one
       repeater (estimate, below)
   * - station setup or hold
     - 30
     - 10
     - Liberty tables of the flop
   * - clock placement between the station and the core's registers
     - 30
     - 30
     - part of the 42.5 ps that sign-off allows a port register from the
       mean latency (Albite-MCE specification, section "Clock structure")

The late wire figure was 60 ps for the first-cut spine of 30 um, a path of
up to 105 um. The 42.048 um spine lengthens it to 117 um. On M5 (19.3 ohm and
0.172 fF a micron) the wire's own delay (0.5 RC) grows from 18 ps to 23 ps,
and the repeater drives 2 fF more, about 3 ps. The row therefore takes 68 ps,
rounded up to 70 ps. The early figure belongs to the station next to the pin
and does not change.

The window of the last row is taken once in each direction. The top pads each
core's clock to the same target latency as its stations, so the window covers
what that padding leaves.

Inputs
------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - max (ps)
     - min (ps)
   * - orders
     - ``ord_valid``, ``ord_data[164:0]``
     - 200
     - 10
   * - credits
     - ``rpt_credit``, ``upd_credit``
     - 200
     - 10
   * - configuration
     - ``cfg_valid``, ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - 200
     - 10
   * - reset
     - ``rst_n``
     - 200
     - 10
   * - scan
     - ``scan_en``, ``scan_in[5:1]``, ``scan_in[11:7]``
     - 200
     - 10
   * - scan after a lockup latch
     - ``scan_in[0]``, ``scan_in[6]``
     - 200 after the falling edge
     - 20 after the falling edge

The late input delay is the station's clock-to-output, the spine wire and the
clock window (80 + 70 + 30 = 180 ps), rounded up to 200 ps. The core keeps
626 ps for its pin-to-register path, which needs one port buffer. The early
delay is the fastest clock-to-output and wire less the clock window (35 + 5 -
30 = 10 ps), and it sets the hold that the core's input registers must meet.

``rst_n`` is a synchronous input driven from a station register, so it gets
the same budget as the order bus. ``scan_in[0]`` and ``scan_in[6]`` start
the core's part of a top chain, behind a lockup latch of the top next to the
core. The latch is open while the clock is low, so these two inputs are
budgeted from the falling edge and keep less than half a period inside the
core (851 / 2 - 200 - 25 = 200 ps). Their early delay lies half a period after
the capturing edge, so they need no hold delay. Each of the other scan inputs
is driven by the core's own ``scan_out`` of the chain before it, through the
top's wire, and is budgeted like a station input. ``scan_en`` is not
registered on the way. It comes from the top's ``scan_en`` port through its own
buffer tree, and it is given the same budget so that both modes time the core
alike.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - max (ps)
     - min (ps)
   * - order credit
     - ``ord_credit``
     - 150
     - -35
   * - reports
     - ``rpt_valid``, ``rpt_data[127:0]``
     - 150
     - -35
   * - updates
     - ``upd_valid``, ``upd_data[95:0]``
     - 150
     - -35
   * - configuration
     - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - 150
     - -35
   * - scan
     - ``scan_out[11:0]``
     - 150
     - -35

The late output delay is the spine wire, the station's setup and the clock
window (70 + 30 + 30 = 130 ps), rounded up to 150 ps. The core keeps 676 ps
from its output register to the pin. The early delay is the shortest wire less
the station's hold and the clock window (5 - 10 - 30 = -35 ps), taken as it
is, so the core must hold each output at least 35 ps after the edge. Its
output registers and hold repair do so.

Rebudget after flat timing
--------------------------

Flat timing links the routed cluster with the routed core in every copy, each
on its sign-off extraction, so it measures how much of each crossing the top
and the core really use. ``make flat-groups`` loads the flat session at the
slow and fast corners in both modes (``flow/flat_groups.tcl``, which sources
``flow/flat_timing.tcl``) and reads every core port at its port buffer inside
the core: the load of an input, the driver of an output. Each crossing is
split at that pin against the budget of the core's SDC, with the mean clock
arrival at that core's registers as reference:

* input, setup: the top's side is the late budget less the pin's arrival after
  the reference, and the core's side is the rest of the flat slack;
* input, hold: the top's side is the pin's early arrival after the reference
  less the early budget;
* output, setup: the core's side is the period less the setup uncertainty, the
  late budget and the pin's arrival after the reference, and the top has the
  rest;
* output, hold: the core's side is the pin's early arrival after the
  reference, plus the early budget, less the hold uncertainty.

The two sides of one pin add up to its flat slack. Each column below is the
worst over all pins of the group in all eight cores, so the three columns of
a row come from different pins and need not add up. The lockup latches of the
top launch ``scan_in`` and capture ``scan_out`` on the falling edge, so half a
period of each scan crossing is counted to the top's side. ``scan_en`` has no
figure: the cluster holds it at 0 in mode ``func``, and the core's shift
constraints hold it at 1 and give it no budget.

.. generated block sides_func_setup

.. list-table:: Setup slack on each side of the boundary, mode func (ps)
   :header-rows: 1

   * - group
     - direction
     - top SS
     - core SS
     - flat SS
     - top FF
     - core FF
     - flat FF
   * - orders
     - input
     - 85.4
     - 20.6
     - 132.3
     - 313.9
     - 130.1
     - 493.2
   * - credits
     - input
     - 101.5
     - 67.7
     - 170.7
     - 343.3
     - 174.4
     - 521.9
   * - credits
     - output
     - 119.2
     - 38.9
     - 162.4
     - 271.9
     - 209.9
     - 484.6
   * - reports
     - output
     - -4.5
     - -15.2
     - 78.9
     - 175.1
     - 188.4
     - 404.7
   * - updates
     - output
     - -16.9
     - -0.3
     - 49.2
     - 153.9
     - 196.8
     - 396.1
   * - configuration
     - input
     - -15.3
     - 43.3
     - 68.5
     - 240.8
     - 164.5
     - 421.1
   * - configuration
     - output
     - 57.6
     - 36.6
     - 119.3
     - 219.3
     - 208.1
     - 437.6
   * - reset
     - input
     - 30.4
     - 395.1
     - 435.7
     - 132.8
     - 504.3
     - 643.1
   * - scan
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan enable
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan
     - output
     - 134.4
     - -49.2
     - 174.1
     - 110.2
     - 103.7
     - 262.9

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C37 and T25).

.. end of generated block sides_func_setup

.. generated block sides_func_hold

.. list-table:: Hold slack on each side of the boundary, mode func (ps)
   :header-rows: 1

   * - group
     - direction
     - top SS
     - core SS
     - flat SS
     - top FF
     - core FF
     - flat FF
   * - orders
     - input
     - 78.9
     - -3.6
     - 81.8
     - 17.6
     - 0.1
     - 19.3
   * - credits
     - input
     - 110.8
     - 44.3
     - 167.9
     - 31.9
     - 16.3
     - 56.8
   * - credits
     - output
     - 13.7
     - 145.8
     - 171.7
     - 33.2
     - 36.3
     - 77.6
   * - reports
     - output
     - -40.4
     - 115.4
     - 92.1
     - 1.8
     - 20.4
     - 41.2
   * - updates
     - output
     - -57.4
     - 104.9
     - 67.8
     - 8.0
     - 15.4
     - 35.8
   * - configuration
     - input
     - 80.0
     - 50.9
     - 145.0
     - 17.7
     - 22.6
     - 47.6
   * - configuration
     - output
     - -16.1
     - 117.8
     - 105.0
     - 28.8
     - 27.9
     - 57.1
   * - reset
     - input
     - 77.1
     - 41.3
     - 127.2
     - 14.3
     - 21.9
     - 41.0
   * - scan
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan enable
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan
     - output
     - -51.8
     - 98.8
     - 70.0
     - -1.8
     - 23.6
     - 36.0

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C37 and T25).

.. end of generated block sides_func_hold

.. generated block sides_shift_setup

.. list-table:: Setup slack on each side of the boundary, mode shift (ps)
   :header-rows: 1

   * - group
     - direction
     - top SS
     - core SS
     - flat SS
     - top FF
     - core FF
     - flat FF
   * - orders
     - input
     - 85.4
     - 9169.6
     - 9281.3
     - 313.9
     - 9279.1
     - 9642.2
   * - credits
     - input
     - 101.5
     - 9216.7
     - 9319.7
     - 343.3
     - 9323.4
     - 9670.9
   * - credits
     - output
     - 119.2
     - 9187.9
     - 9311.4
     - 271.9
     - 9358.9
     - 9633.6
   * - reports
     - output
     - -4.5
     - 9133.8
     - 9227.9
     - 175.1
     - 9337.4
     - 9553.7
   * - updates
     - output
     - -16.9
     - 9148.7
     - 9198.2
     - 153.9
     - 9345.8
     - 9545.1
   * - configuration
     - input
     - -15.3
     - 9192.3
     - 9217.5
     - 240.8
     - 9313.5
     - 9570.1
   * - configuration
     - output
     - 57.6
     - 9185.6
     - 9268.3
     - 219.3
     - 9357.1
     - 9586.6
   * - reset
     - input
     - 30.4
     - 9544.1
     - 9584.7
     - 132.8
     - 9653.3
     - 9792.1
   * - scan
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan enable
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan
     - output
     - 134.4
     - 4525.3
     - 4748.6
     - 110.2
     - 4678.2
     - 4837.4

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C37 and T25).

.. end of generated block sides_shift_setup

.. generated block sides_shift_hold

.. list-table:: Hold slack on each side of the boundary, mode shift (ps)
   :header-rows: 1

   * - group
     - direction
     - top SS
     - core SS
     - flat SS
     - top FF
     - core FF
     - flat FF
   * - orders
     - input
     - 78.9
     - -3.6
     - 81.8
     - 17.6
     - 0.1
     - 19.3
   * - credits
     - input
     - 110.8
     - 44.3
     - 167.9
     - 31.9
     - 16.3
     - 56.8
   * - credits
     - output
     - 13.7
     - 145.8
     - 171.7
     - 33.2
     - 36.3
     - 77.6
   * - reports
     - output
     - -40.4
     - 115.4
     - 92.1
     - 1.8
     - 20.4
     - 41.2
   * - updates
     - output
     - -57.4
     - 104.9
     - 67.8
     - 8.0
     - 15.4
     - 35.8
   * - configuration
     - input
     - 80.0
     - 50.9
     - 145.0
     - 17.7
     - 22.6
     - 47.6
   * - configuration
     - output
     - -16.1
     - 117.8
     - 105.0
     - 28.8
     - 27.9
     - 57.1
   * - reset
     - input
     - 77.1
     - 41.3
     - 127.2
     - 14.3
     - 21.9
     - 41.0
   * - scan
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan enable
     - input
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan
     - output
     - -51.8
     - 98.8
     - 70.0
     - -1.8
     - 23.6
     - 36.0

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C37 and T25).

.. end of generated block sides_shift_hold

Budgets after the rebudget
--------------------------

A side is short when its worst slack is below 20 ps. The short side then takes
half of the difference between the two sides, in steps of 5 ps, so that both
end with about the same margin. A larger late delay gives the top more of the
period, and a smaller early delay asks the core to hold its outputs longer or
lets the top's inputs arrive sooner. Setup is judged at the slow corner in
mode ``func``, except scan, which is judged in mode ``shift``, where it
operates. Hold is judged at the fast corner in both modes.

.. generated block budgets_after

.. list-table:: Port budgets of the core before and after the flat rebudget (ps)
   :header-rows: 1

   * - group
     - direction
     - max before
     - min before
     - max after
     - min after
     - move
   * - orders
     - input
     - 530.0
     - 20.0
     - 530.0
     - 25.0
     - hold to the core 5 ps
   * - credits
     - input
     - 530.0
     - 20.0
     - 530.0
     - 25.0
     - hold to the core 5 ps
   * - credits
     - output
     - 480.0
     - -60.0
     - 480.0
     - -60.0
     - kept
   * - reports
     - output
     - 480.0
     - -60.0
     - 475.0
     - -65.0
     - setup to the core 5 ps, hold to the top 5 ps
   * - updates
     - output
     - 480.0
     - -60.0
     - 485.0
     - -60.0
     - setup to the top 5 ps
   * - configuration
     - input
     - 530.0
     - 20.0
     - 555.0
     - 20.0
     - setup to the top 25 ps
   * - configuration
     - output
     - 480.0
     - -60.0
     - 480.0
     - -60.0
     - kept
   * - reset
     - input
     - 200.0
     - 20.0
     - 200.0
     - 20.0
     - kept
   * - scan
     - input
     - 200.0
     - 40.0
     - 200.0
     - 40.0
     - kept
   * - scan enable
     - input
     - 200.0
     - 40.0
     - 200.0
     - 40.0
     - kept
   * - scan
     - output
     - 150.0
     - -35.0
     - 150.0
     - -45.0
     - hold to the top 10 ps

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C37 and T25).

.. end of generated block budgets_after

The budgets before are those of the constraints with which runs C9 and T13
were built. They were moved once already, after the flat timing of runs C6
and T6 (review R29): the station inputs from 200 to 530 ps late and from 10
to 20 ps early, the station outputs from 150 to 480 ps late and from -35 to
-60 ps early, and the scan inputs from 10 to 40 ps early, with the reset kept
at 200 ps late. With the first budgets the top's side of most crossings was
250 to 350 ps short and the core's side kept 350 to 430 ps. The budgets after
are what the same rule gives on C9 and T13. They are not applied: every whole
crossing meets in flat timing, the remaining moves are smaller than the first
one, and each needs the core routed again. A move changes the core's
constraints only (``constraints/mce_core_func.sdc`` and
``mce_core_shift.sdc``, which share the values in picoseconds). They give one
late and one early value to each list of ports, so where the groups of one
list differ, the list takes a value that leaves both sides of every group
positive. The cluster sees the core through its timing view, which the core's
flow writes from those constraints without the driving cells, so a new budget
takes effect at the top once the core is routed again and its views are
rewritten. The cluster's own constraints hold no budget of the core's pins.

The late delays of the first derivation assumed that each station register
stands next to the pins it drives, with at most 117 um of wire. The routed
cluster places the stations where their nets pull them, in places more than
100 um along the spine from their pair (Bus plan, section "Stations"), and
its repair puts several repeaters on each crossing, so the top's side is
larger than that estimate on every group but the reset. The flat slack of
each whole crossing stays positive, because the core's side of the budget is
larger still. Where the worst pins of the two sides together keep less than
the 40 ps that two sides of 20 ps need, no budget gives both sides their
margin, and the station registers must be placed nearer the pins instead.

Drivers and loads
-----------------

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 4 fF,
as sign-off requires. The views written for the top leave the driving cell
out, because the timing model would otherwise count it into every arc of the
clock pin.

Shift mode
----------

In mode ``shift`` every clock runs at 10 ns with ``scan_en`` held at 1. The
port delays keep the same values in picoseconds, since the station registers
and wires are the same and the longer period only adds room.
