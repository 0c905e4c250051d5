Closure rebuild
===============

Both levels were rebuilt into an empty build folder from the RTL with the
second posted tree request per side, the moved core port budgets, the chains
stitched again after the clock tree, the core abstract with its supply pins
on M6 alone, the cluster routed from M2 up and the denser M8 and M9 mesh.
The core is run C8 and the cluster run T11.

Equivalence of the first rebuild
--------------------------------

The first rebuild of the core gave SIGNOFF FAIL on equiv and gatesim. Sign-off
found 40 of 12,538 registers whose next state differed from the synthesized
netlist, all in the register unit:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 641 s
           fail registers: 40 of 12538 registers' next states differ from the
           synthesised netlist: u_regs.book_select[0], u_regs.book_select[1], ...
   FAIL  gatesim      15 of 24 items passed, 1626 s
           fail final/test=directed: ... register event 40: expected 00000001
           mask ffffffff, got 00000000

The final netlist's gates were evaluated against the synthesized netlist's on
random register values, and the stage databases were read back one by one.
Design repair at placement had put a buffer (``load_slew10846``) on the output
of ``cfg_addr_q[2]``, the last flop of chain 0, and the buffer fed both the
scan output's port buffer and the inverter ``_060451_`` of the register
decode. When the chains were stitched again after the tree, the chain's exit
was found by walking back from ``scan_out[0]`` through every buffer, so the
new last flop (``cfg_wdata_q[24]``) was connected to that buffer's input, and
the decode read the wrong register:

.. list-table::
   :header-rows: 1

   * - stage
     - input of ``load_slew10846``
     - loads of its output
   * - 2_4_repair
     - ``cfg_addr_q[2]``
     - ``scan_out_buffer_0``, ``_060451_``
   * - 3_1_cts
     - ``cfg_wdata_q[24]``
     - ``scan_out_buffer_0``, ``_060451_``

The walk now stops at a buffer whose output also feeds other loads, so the
restitch moves only the port buffer's input (``flow/scan_order.tcl``). The
cluster's chains use the same procedure. The core and the cluster were then
rebuilt from the clock tree.

Hold at the cluster's scan inputs
---------------------------------

A sign-off slack run on the first cluster rebuild missed hold by 4.9 ps from
``scan_in[11]`` to its first flop, where the hold ECO's session read
+13.9 ps. Sign-off took the capture clock 22 ps later (471 against 449 ps at
FF), the 5% late derate over a clock path that a port path shares with
nothing. The ECO now buffers input-port endpoints below 25 ps instead of
12 ps. It buffered 53 endpoints in T11.

Results
-------

The core's whole run (``signoff run signoff/mce_core.toml -j 6 --record``)
passed 27 checks and failed goals:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 2607 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  mutants      2 of 2 items passed, 3256 s
   FAIL  goals        2 of 5 items passed, 0 s
         fail die_area_um2: 38128 (at most 37100)
         fail bench_core_cycles_per_modify: 20.162 (at most 8) [open: ...]
         fail bench_core_cycles_per_modify_one_book: 24.017 (at most 8) [open: ...]
   SIGNOFF FAIL mce_core (not signed off): 27 passed; failed: goals

.. list-table:: Core, C6 against C8 (sign-off)
   :header-rows: 1

   * - figure
     - C6
     - C8
   * - setup, worst over corners and modes (ps)
     - +15.5
     - +14.6
   * - hold (ps)
     - +10.1
     - +6.8
   * - power on the workload (mW)
     - 110.3
     - 112.7
   * - synthesized cells
     - 54,070
     - 59,015
   * - static drop
     - 0.33%
     - 0.32%
   * - mutants, all and control
     - 93.3%, 70.0%
     - 96.7%, 75.0%
   * - lines and branches
     - 98.9%, 97.9%
     - 99.4%, 98.6%
   * - die area (um2)
     - 37,093
     - 38,128

The die area is over the ceiling set by the outline frozen with the RTL. The
floorplan script derives the core's width from the synthesized area at 62%
utilization, so the 864 flops of the second posted tree request per side
widened the core from 247.680 to 254.592 um, and the cluster from 537.408 to
551.232 um with it. The outline must hold instead, with the core's
utilization rising to about 64%. A trial build with the frozen width taken
from the settings placed at -32.3 ps and routed at +3.7 ps setup and +3.7 ps
hold (the flow's own figures, SS and FF), with no sign-off run. That change
is not in this revision, since the cluster could not be signed off on it in
the time left, and the miss stands in signoff/pending.

Two whole runs of the cluster were lost before the one below. The first was
stopped by the kernel's memory limit while flat timing ran beside both
sign-off runs, and in the second a routing tile of the routing check was
stopped the same way (``openroad exited with -9``) with the check reading 13
tools at a time. The run below used 8, with nothing heavy beside it.

CLUSTER_RESULTS
