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
     - ``scan_en``, ``scan_in[11:0]``
     - 200
     - 10

The late input delay is the station's clock-to-output, the spine wire and the
clock window (80 + 70 + 30 = 180 ps), rounded up to 200 ps. The core keeps
626 ps for its pin-to-register path, which needs one port buffer. The early
delay is the fastest clock-to-output and wire less the clock window (35 + 5 -
30 = 10 ps), and it sets the hold that the core's input registers must meet.

``rst_n`` is a synchronous input driven from a station register, so it gets
the same budget as the order bus. ``scan_in`` comes from the lockup latch that
ends the top's part of its chain, next to the core. ``scan_en`` is not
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
     - -274.1
     - 399.1
     - 161.4
     - -17.4
     - 507.4
     - 501.1
   * - credits
     - input
     - -259.9
     - 428.3
     - 176.4
     - -7.7
     - 516.5
     - 513.6
   * - credits
     - output
     - -248.4
     - 364.2
     - 153.8
     - -103.1
     - 545.0
     - 460.8
   * - reports
     - output
     - -346.5
     - 350.3
     - 77.5
     - -152.6
     - 540.3
     - 411.4
   * - updates
     - output
     - -244.9
     - 352.2
     - 133.0
     - -96.5
     - 539.5
     - 459.2
   * - configuration
     - input
     - -308.0
     - 396.9
     - 115.0
     - -64.2
     - 506.6
     - 457.4
   * - configuration
     - output
     - -334.8
     - 387.3
     - 110.7
     - -126.8
     - 548.9
     - 449.5
   * - reset
     - input
     - 45.9
     - 350.0
     - 399.4
     - 144.2
     - 483.4
     - 628.7
   * - scan
     - input
     - 77.0
     - -86.8
     - 7.1
     - 164.9
     - 48.3
     - 215.3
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
     - 121.2
     - -16.7
     - 127.9
     - 101.3
     - 125.6
     - 241.6

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C6 and T6).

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
     - 79.9
     - -6.4
     - 96.4
     - 19.8
     - -6.5
     - 27.7
   * - credits
     - input
     - 99.5
     - 2.2
     - 108.7
     - 31.7
     - -3.2
     - 30.9
   * - credits
     - output
     - 48.5
     - 149.1
     - 224.4
     - 40.7
     - 47.2
     - 98.9
   * - reports
     - output
     - -71.1
     - 112.8
     - 73.5
     - -21.8
     - 32.7
     - 28.2
   * - updates
     - output
     - -61.5
     - 132.2
     - 78.9
     - -9.1
     - 41.3
     - 38.2
   * - configuration
     - input
     - 92.4
     - 25.1
     - 128.9
     - 28.2
     - 6.2
     - 36.4
   * - configuration
     - output
     - -18.7
     - 122.2
     - 109.0
     - 15.3
     - 36.2
     - 54.9
   * - reset
     - input
     - 87.3
     - 2.7
     - 91.6
     - 21.8
     - 1.3
     - 24.1
   * - scan
     - input
     - 134.5
     - -1.5
     - 249.1
     - 63.8
     - 2.5
     - 112.3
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
     - -43.7
     - 82.8
     - 103.8
     - 3.7
     - 12.4
     - 50.2

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C6 and T6).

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
     - -274.1
     - 9548.1
     - 9310.4
     - -17.4
     - 9656.4
     - 9650.1
   * - credits
     - input
     - -259.9
     - 9577.3
     - 9325.4
     - -7.7
     - 9665.5
     - 9662.6
   * - credits
     - output
     - -248.4
     - 9513.2
     - 9302.8
     - -103.1
     - 9694.0
     - 9609.8
   * - reports
     - output
     - -346.5
     - 9499.3
     - 9226.5
     - -152.6
     - 9689.3
     - 9560.4
   * - updates
     - output
     - -244.9
     - 9501.2
     - 9282.0
     - -96.5
     - 9688.5
     - 9608.2
   * - configuration
     - input
     - -308.0
     - 9545.9
     - 9264.0
     - -64.2
     - 9655.6
     - 9606.4
   * - configuration
     - output
     - -334.8
     - 9536.3
     - 9259.7
     - -126.8
     - 9697.9
     - 9598.5
   * - reset
     - input
     - 45.9
     - 9499.0
     - 9548.4
     - 144.2
     - 9632.4
     - 9777.7
   * - scan
     - input
     - 77.0
     - 4487.7
     - 4581.6
     - 164.9
     - 4622.8
     - 4789.8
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
     - 121.2
     - 4557.8
     - 4702.4
     - 101.3
     - 4700.1
     - 4816.1

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C6 and T6).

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
     - 79.9
     - -6.4
     - 96.4
     - 19.8
     - -6.5
     - 27.7
   * - credits
     - input
     - 99.5
     - 2.2
     - 108.7
     - 31.7
     - -3.2
     - 30.9
   * - credits
     - output
     - 48.5
     - 149.1
     - 224.4
     - 40.7
     - 47.2
     - 98.9
   * - reports
     - output
     - -71.1
     - 112.8
     - 73.5
     - -21.8
     - 32.7
     - 28.2
   * - updates
     - output
     - -61.5
     - 132.2
     - 78.9
     - -9.1
     - 41.3
     - 38.2
   * - configuration
     - input
     - 92.4
     - 25.1
     - 128.9
     - 28.2
     - 6.2
     - 36.4
   * - configuration
     - output
     - -18.7
     - 122.2
     - 109.0
     - 15.3
     - 36.2
     - 54.9
   * - reset
     - input
     - 87.3
     - 2.7
     - 91.6
     - 21.8
     - 1.3
     - 24.1
   * - scan
     - input
     - 134.5
     - -1.5
     - 249.1
     - 63.8
     - 2.5
     - 112.3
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
     - -43.7
     - 82.8
     - 103.8
     - 3.7
     - 12.4
     - 50.2

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C6 and T6).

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
     - 200.0
     - 10.0
     - 535.0
     - 20.0
     - setup to the top 335 ps, hold to the core 10 ps
   * - credits
     - input
     - 200.0
     - 10.0
     - 540.0
     - 25.0
     - setup to the top 340 ps, hold to the core 15 ps
   * - credits
     - output
     - 150.0
     - -35.0
     - 455.0
     - -35.0
     - setup to the top 305 ps
   * - reports
     - output
     - 150.0
     - -35.0
     - 495.0
     - -60.0
     - setup to the top 345 ps, hold to the top 25 ps
   * - updates
     - output
     - 150.0
     - -35.0
     - 445.0
     - -60.0
     - setup to the top 295 ps, hold to the top 25 ps
   * - configuration
     - input
     - 200.0
     - 10.0
     - 550.0
     - 20.0
     - setup to the top 350 ps, hold to the core 10 ps
   * - configuration
     - output
     - 150.0
     - -35.0
     - 510.0
     - -45.0
     - setup to the top 360 ps, hold to the top 10 ps
   * - reset
     - input
     - 200.0
     - 10.0
     - 200.0
     - 20.0
     - hold to the core 10 ps
   * - scan
     - input
     - 200.0
     - 10.0
     - 200.0
     - 40.0
     - hold to the core 30 ps
   * - scan enable
     - input
     - 200.0
     - 10.0
     - 200.0
     - 10.0
     - kept
   * - scan
     - output
     - 150.0
     - -35.0
     - 150.0
     - -35.0
     - kept

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C6 and T6).

.. end of generated block budgets_after

The budgets after are proposed, and the constraints still hold the budgets
before, with which the runs above were built. A move changes the core's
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
