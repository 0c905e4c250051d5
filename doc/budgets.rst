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

Flat timing of the routed cluster with the routed core in every copy (runs C6
and T6, both on their sign-off extraction) measures what each side of a
crossing really uses. The budgets above leave every boundary class with
positive slack at every corner, in both modes:

.. list-table:: Boundary slack in flat timing, func mode (ps)
   :header-rows: 1

   * - class
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - top register to core input register
     - 7.1
     - 91.6
     - 215.3
     - 24.1
     - 143.3
     - 49.3
   * - core output register to top register
     - 77.5
     - 73.5
     - 241.6
     - 28.2
     - 200.9
     - 48.5

The order, configuration and reset inputs keep 110.7 ps of setup or more at
the cores' ports at the slow corner, and the scan inputs, which start at a
lockup latch on the falling edge, keep 7.1 ps. The late input budget of
200 ps is therefore kept for the scan inputs, and the functional inputs could
give up to 100 ps of it to the core. The output side keeps 77.5 ps at its
worst (a report link), which would allow the late output delay to fall from
150 ps to 100 ps. The routed core meets every budget with 15.5 ps of setup at
sign-off, so no budget is moved for this revision, and the measured margins
stay with the spine. The early budgets (10 ps in, -35 ps out) hold with 24.1
and 28.2 ps at the fast corner and are kept.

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
