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
     - 87.0
     - -16.1
     - 164.8
     - 335.8
     - 122.9
     - 502.2
   * - credits
     - input
     - 79.6
     - 85.1
     - 179.6
     - 322.2
     - 184.1
     - 513.4
   * - credits
     - output
     - 71.8
     - 28.3
     - 116.0
     - 195.9
     - 204.3
     - 403.9
   * - reports
     - output
     - 2.9
     - -16.5
     - 59.8
     - 175.0
     - 188.1
     - 382.2
   * - updates
     - output
     - 67.6
     - -11.7
     - 90.5
     - 215.3
     - 187.1
     - 433.6
   * - configuration
     - input
     - -14.9
     - 75.8
     - 97.0
     - 230.6
     - 182.8
     - 432.0
   * - configuration
     - output
     - -10.4
     - 21.9
     - 64.3
     - 197.7
     - 196.5
     - 416.6
   * - reset
     - input
     - 42.3
     - 420.5
     - 463.3
     - 143.6
     - 517.5
     - 661.5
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
     - 128.9
     - -26.5
     - 122.8
     - 105.9
     - 116.1
     - 235.6

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C29 and T22).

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
     - 73.3
     - -4.0
     - 85.7
     - 14.7
     - -4.6
     - 17.1
   * - credits
     - input
     - 83.7
     - 8.5
     - 104.1
     - 16.6
     - 1.3
     - 24.7
   * - credits
     - output
     - 50.1
     - 165.0
     - 216.6
     - 67.7
     - 42.3
     - 111.3
   * - reports
     - output
     - -46.2
     - 124.1
     - 96.5
     - 8.1
     - 25.1
     - 45.4
   * - updates
     - output
     - -32.0
     - 128.2
     - 100.9
     - 23.3
     - 34.9
     - 60.8
   * - configuration
     - input
     - 81.1
     - 23.9
     - 120.1
     - 13.3
     - 5.9
     - 27.2
   * - configuration
     - output
     - 3.8
     - 127.7
     - 135.6
     - 40.4
     - 33.2
     - 76.1
   * - reset
     - input
     - 78.5
     - 17.8
     - 106.1
     - 14.5
     - 7.9
     - 27.8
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
     - -49.9
     - 69.4
     - 121.2
     - -0.2
     - 11.7
     - 59.9

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C29 and T22).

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
     - 87.0
     - 9132.9
     - 9313.8
     - 335.8
     - 9271.9
     - 9651.2
   * - credits
     - input
     - 79.6
     - 9234.1
     - 9328.6
     - 322.2
     - 9333.1
     - 9662.4
   * - credits
     - output
     - 71.8
     - 9177.3
     - 9265.0
     - 196.0
     - 9353.3
     - 9553.0
   * - reports
     - output
     - 2.9
     - 9132.5
     - 9208.8
     - 175.0
     - 9337.1
     - 9531.2
   * - updates
     - output
     - 67.6
     - 9137.3
     - 9239.5
     - 215.3
     - 9336.1
     - 9582.6
   * - configuration
     - input
     - -14.9
     - 9224.8
     - 9246.0
     - 230.6
     - 9331.8
     - 9581.0
   * - configuration
     - output
     - -10.4
     - 9170.9
     - 9213.3
     - 197.7
     - 9345.5
     - 9565.6
   * - reset
     - input
     - 42.3
     - 9569.5
     - 9612.3
     - 143.6
     - 9666.5
     - 9810.5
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
     - 128.9
     - 4548.0
     - 4697.3
     - 105.9
     - 4690.6
     - 4810.1

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C29 and T22).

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
     - 73.3
     - -4.0
     - 85.7
     - 14.7
     - -4.6
     - 17.1
   * - credits
     - input
     - 83.7
     - 8.5
     - 104.1
     - 16.6
     - 1.3
     - 24.7
   * - credits
     - output
     - 50.1
     - 165.0
     - 216.6
     - 67.7
     - 42.3
     - 111.3
   * - reports
     - output
     - -46.2
     - 124.1
     - 96.5
     - 8.1
     - 25.1
     - 45.4
   * - updates
     - output
     - -32.0
     - 128.2
     - 100.9
     - 23.3
     - 34.9
     - 60.8
   * - configuration
     - input
     - 81.1
     - 23.9
     - 120.1
     - 13.3
     - 5.9
     - 27.2
   * - configuration
     - output
     - 3.8
     - 127.7
     - 135.6
     - 40.4
     - 33.2
     - 76.1
   * - reset
     - input
     - 78.5
     - 17.8
     - 106.1
     - 14.5
     - 7.9
     - 27.8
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
     - -49.9
     - 69.4
     - 121.2
     - -0.2
     - 11.7
     - 59.9

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C29 and T22).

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
     - 480.0
     - 25.0
     - setup to the core 50 ps, hold to the core 5 ps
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
     - 445.0
     - -60.0
     - setup to the core 35 ps
   * - configuration
     - input
     - 530.0
     - 20.0
     - 575.0
     - 20.0
     - setup to the top 45 ps
   * - configuration
     - output
     - 480.0
     - -60.0
     - 495.0
     - -60.0
     - setup to the top 15 ps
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
     - -40.0
     - hold to the top 5 ps

Written by ``scripts/budget_table.py`` from ``build/flat_groups`` (runs C29 and T22).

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
