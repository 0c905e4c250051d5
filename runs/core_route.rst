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
