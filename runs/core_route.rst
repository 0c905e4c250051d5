Core routing
============

Run C3 takes the core through the clock tree, routing and the final layout,
with the RTL that had the low-bit hash tag and the boundary reset register
(placement at -139 ps).

Clock tree
----------

One tree of BUFx12f with a BUFx16f root, 453 buffers and 397 leaves, depth 6.
The tree builder took the 14 SRAM clock pins as sinks of the register tree, on
leaves of their own, so no macro tree was built. Insertion 234 to 256 ps at
the slow corner, skew 21.8 ps, SRAM clock pins at 251 to 269 ps. Hold repair
put in 1,872 buffers, most of them for the SRAM inputs' 50 ps hold.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ps)
     - slow TNS (ns)
     - slow hold (ps)
     - fast hold (ps)
   * - placement, ideal clocks
     - -139.0
     - -14.8
     - +1.6
     -
   * - after the tree and repair
     - -155.1
     - -25.3
     - +14.3
     - +8.3
   * - global route, after repair
     - -159.2
     - -81.5
     - +23.0
     - +9.9
   * - detailed route, extracted
     - -140.8
     - -53.7
     - +22.8
     - +9.8

Global routing ended with no overflow at 23.3% use, and detailed routing with
no DRC violation, antenna fault or open, on M2 to M6.

Sign-off on this layout
-----------------------

``signoff run signoff/mce_core.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical``:

.. code-block:: text

   PASS placement, macros, grid, routing, clocks (skew 20 ps, port skew 7 ps, clock slew 27 ps)
   FAIL slack setup/func/SS -130.4 ps, u_match.remaining[11] to u_match.filled[15], 1,145 endpoints, -43.4 ns
   PASS hold SS +22.6 ps, TT +14.6 ps, FF +9.6 ps
   FAIL electrical port_buffers: rst_n, ord_valid, cfg_valid, rpt_credit, upd_credit drive gates directly

The flow's last slack was within 10 ps of the sign-off figure. The input
ports now get buffers before repair (``buffer_ports -inputs`` in the detailed
placement stage). Setup was not closed here: the RTL changed again after this
run (C4 places at -41 ps), and the next routed run starts from it. Not run on
this layout: drc, lvs, power, ir, equivalence and the function checks on the
final netlist.

C5: the core at the last RTL change
-----------------------------------

The same stages on the RTL of the last core change (level writes queued behind
a running search, the next search started in the decision cycle, and the trade
arithmetic on one operand) closed setup without any change to the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ps)
     - slow TNS (ps)
     - slow hold (ps)
     - fast hold (ps)
   * - after the tree and repair
     - -4.7
     - -8.0
     - +21.7
     - +9.1
   * - final
     - -0.7
     - -1.4
     - +25.4
     - +10.2

Sign-off on the routed core (``signoff run signoff/mce_core.toml``, the whole
run, 4 cores):

.. code-block:: text

   PASS  placement, grid, macros, routing (no violation), electrical, parasitics, corners
   PASS  slack        36 of 36 items: setup +3.0 ps, hold +10.1 ps over SS, TT and FF in func and shift
   PASS  clocks, sdc, constrained, exceptions
   PASS  design, bench, coverage, equiv, crossings, lvs, size, power
   FAIL  structure    40 unread inputs: ord_data[39:0], the reserved command bits

The reserved bits are now listed under ``[[allow]]`` with their reason. The
checks still running when this record was written are given in the pending
list with their state.

Earlier clocks for store banks 0 and 1
--------------------------------------

On the routed core the last setup miss was -19.7 ps in the flow (-14.4 ps at
sign-off, 38 endpoints). Every failing path ran from a read of a store bank
(``u_store.u_store_bankN.u_macro/rd_out``) to ``u_match.find_record``, and the
bank's clock pin arrived about 40 ps after the capturing flops' (253 ps
against 214 ps). Each SRAM already had a leaf buffer of its own, so a second
tap beside it would have arrived no earlier. The clock tree stage now
connects the clock pins of banks 0 and 1 to the net one level up and removes
their leaf buffers, which moves them 18 ps earlier on the estimated tree.
Timing repair then runs as before. On the routed core the two banks' clock
arrived 30 ps earlier and the capturing flops' 11 ps earlier, so these paths
lose 20 ps to skew instead of 39 ps.

Both directions were measured on the routed core before the change. An
earlier SRAM clock gains on the bank's reads and loses on the setup of its
inputs, while hold into the bank improves and hold from its reads (above
200 ps at the fast corner) shrinks. Writes of one bank from the other's read
see no change, because the two banks move together. Banks 2 and 3 were left
on their leaves, since their reads passed and the level above bank 3 lies
47 um away.

.. list-table:: SRAM slack on the routed core, slow setup and fast hold (ps)
   :header-rows: 1

   * - SRAM
     - clock arrival
     - read setup
     - input setup
     - input hold
   * - store bank 0
     - 253.3 to 223.3
     - -19.7 to +4.7
     - +2.1 to +6.0
     - +21.7 to +27.6
   * - store bank 1
     - 260.9 to 230.3
     - -2.6 to +5.2
     - +21.8 to +23.5
     - +26.9 to +28.3
   * - store bank 2
     - 261.6 to 253.0
     - +4.0 to +8.7
     - +8.0 to +5.2
     - +34.5 to +37.7
   * - store bank 3
     - 259.5 to 253.5
     - +18.2 to +16.2
     - +3.0 to +5.6
     - +28.1 to +26.4
   * - bid tree keys
     - 255.5 to 248.6
     - +1.9 to +2.1
     - +7.1 to +8.6
     - +19.4 to +18.6

.. list-table:: Timing by stage, before and after the change
   :header-rows: 1

   * - stage
     - slow setup WNS (ps)
     - slow TNS (ns)
     - slow hold (ps)
     - fast hold (ps)
   * - clock tree, before repair
     - -98.0 to -90.0
     - -13.55 to -12.31
     - -24.0 to -26.9
     - -32.4 to -32.7
   * - clock tree, after repair
     - -97.4 to -87.0
     - -13.25 to -10.46
     - +9.4 to +13.3
     - +6.5 to +7.6
   * - global route, after repair
     - -131.3 to -120.3
     - -24.58 to -24.07
     - +15.4 to +21.9
     - +8.0 to +7.0
   * - route repair
     - -19.3 to -0.1
     - -0.311 to -0.0001
     - +12.0 to +14.9
     - +2.7 to +8.0
   * - final
     - -19.7 to -0.1
     - -0.328 to -0.0001
     - +14.2 to +15.0
     - +2.7 to +8.0

Placement is unchanged. The one endpoint left below zero in the flow is an
output port (``rpt_data[27]`` at -0.1 ps, from a flop clocked at 241.9 ps
against the 199.7 ps mean that sets the port budget). Its slack had not been
recorded before the change. Routing ended with no DRC violation or antenna
fault.

``signoff run signoff/mce_core.toml --only timing`` on this layout:

.. code-block:: text

   PASS  parasitics, electrical, corners, constrained, clocks, sdc
   PASS  slack        36 of 36 items: setup +6.7 ps (func SS, from a read of the
                      bid tree's keys), hold +8.0 ps FF, +13.1 ps TT, +19.5 ps SS

The views, the GDS and the other sign-off checks were not run on this layout.
