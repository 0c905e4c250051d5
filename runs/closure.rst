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
hold (the flow's own figures, SS and FF), with no sign-off run. The
floorplan now takes the frozen width from the flow's settings (review R32).

The cluster's whole run on T11 was stopped in its drc check, with 312 of the
762 windows done, when the machine was restarted. Those windows had shown
markers of eight rules that stock blocks do not break (GCUT.AUX.1,
M4.W.5, V1.M2.EN.2, M2.A.1, M5.W.5, M3.A.1, M3.W.1 and M6.W.5), which
were not traced before the run was lost. Two earlier whole runs of T11 had
been stopped by the kernel's memory limit, the first while flat timing ran
beside both sign-off runs, the second in a routing tile of the routing check
(``openroad exited with -9``) with the check reading 13 tools at a time.

Rebuild on the frozen outline
-----------------------------

Both levels were rebuilt from a fresh clone into an empty build folder with
the frozen core width. The core's whole run failed one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 245 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ord_data[125]

Timing-driven global placement had already put a repair buffer
(``rebuffer1``) on ``ord_data[125]``, so the port-buffering step saw the port
as buffered and gave it none. Setup repair at ``2_4_repair`` then removed
that buffer, and the port drove its capture flop directly. The placement
stage now keeps the buffer behind every functional input from repair
(``flow/core/2_3_detail_place.tcl``). The scan inputs are left free, since
the chains are stitched again after the tree. The run was stopped there, and
the core was rebuilt from placement as run C9, with the cluster on its views
as run T12.

The cluster's whole run on T12 then failed lvs within 11 minutes:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 629 s
         fail gds/cells: 8 cells differ between the GDS and the database:
         g_pair2_cores.u_core5 (mce_core) is not at its place in the GDS, ...
         only the GDS has a mce_core at 785.088 319.104 um and 3 more

The four east cores (MY) stood a core's width east of their places, beyond
the die's edge. The stream reads the DEF with the LEF files and shifted every
flipped core by its width, since the reader had mirrored each one about its
origin. That was so only because the core's LEF, named by a relative path,
was looked for from the DEF's folder and silently not read, so the reader
did not know the core's size. The builds of this rebuild lie under an
absolute path, the reader found the LEF and placed the cores itself, and the
shift then moved them off. Reading the same DEF with the core's LEF named
both ways put the origin of ``u_core1`` (MY) at x = 289.728 um with the
relative path and at 537.408 um with the full one. The stream now gives the reader full paths, drops
the shift, and stops unless every core's outline starts at its DEF location
(``flow/cluster/stream.py``). Its check stopped on a trial copy with the old
shift put back (``mce_core copy at 537.408, 319.104 um is at no DEF
location``). The run was stopped and started again on the new stream.

The core's whole run on C9 passed every check and failed goals only on the
pending row of the die area, under which nothing failed any more. The row was
removed, and the core was run whole again, since the cluster's levels check
needs a core run that reads PASS or OPEN on the same layout.

The same run of T12 also failed electrical on five pins over the slew limit
at every corner, on two nets:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 372 s
         fail slew/func/SS: 5 pins over; worst g_pair[3].g_report_hop[2].u_hop.data_out[112]$_DFF_P_/D
         0.3753 ns (at most 0.32), _074477_/A 0.3682 ns (at most 0.32)

The flow's final report showed them too (394 to 401 ps). One net runs from
``rpt_capture[127]`` of pair 0's merge in the spine to three gates of the
report buffer in the band, the other from a repair buffer to a report hop's
flop, each about 80 um apart across the corner where the spine meets the
band. Each carried 38 fF of wire after detailed routing, and the estimate at
global routing read 140 ps on the same pins, so the router had taken both
far around that crowded corner. The cluster now extracts its wires after
detailed routing, repairs slew and capacitance on them with 5% margin,
legalizes only the new and resized cells and routes their nets again
(``flow/cluster/5_detail_route.tcl``). In T13 that put 7 buffers on 7 nets
and resized 5 cells, and the final report has no slew violation. Setup,
hold and the hold buffer count did not change.

The clips of the T11 markers could not be cut, since that build was lost with
the restart. Instead, the flow's deck was run in KLayout's batch mode on 79
windows of 10 um cut from the T13 stream, 37 of them in the spine and the
band, where the T11 markers had been, and 42 in the cores. Apart from rules
that stock blocks break too, it marked nothing. The whole drc check of the
cluster's sign-off run is the verdict.

The first whole run of T13 passed lvs, electrical and routing, and then its
ir check passed with VDD 0.64% and VSS 0.86%. Its script gave every core
0 W, and the power check noted that the power of ``mce_core`` was only what
its Liberty states: the core's run had not yet been copied under the new
build folder when the cluster's run started, so the cores' power was left
out of both checks. The run was stopped and started again with the core's
run in place.

Results
-------

The core's second whole run on C9 (``make signoff-core
SIGNOFF_ARGS=--record``) passed every check, with goals open on the two
modify streams alone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 311 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  rtl          7 of 7 items passed, 1892 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN mce_core (not signed off): 27 passed; open: goals

.. list-table:: Core, C8 against C9 (sign-off)
   :header-rows: 1

   * - figure
     - C8
     - C9
   * - setup, worst over corners and modes (ps)
     - +14.6
     - +6.6
   * - hold (ps)
     - +6.8
     - +6.2
   * - power on the workload (mW)
     - 112.7
     - 111.6
   * - static drop, VDD and VSS
     - 0.32%
     - 0.35%, 0.32%
   * - mutants, all and control
     - 96.7%, 75.0%
     - 100%, 80.0%
   * - lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - die area (um2)
     - 38,128
     - 37,093
   * - placed utilization
     - 62%
     - 64.7%

The frozen outline costs the core 8 ps of setup against C8. The worst setup
path of C9 runs from the read of an order-store SRAM
(``u_store.u_store_bank0``) to a key register of the match unit
(``u_match.tq_key``). C8's worst path was not compared.

The cluster's whole run on T13 (``make signoff-cluster SIGNOFF_ARGS=--record``,
50 minutes at ``-j 8``) passed every check of the layout, the timing and the
function, and the deck marked no rule that stock blocks do not break, on 735
of the die's 3,672 windows. V0.M1.AUX.3, the class of T6's three markers, is
not among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 438 s
   PASS  lvs          7 of 7 items passed, 696 s
   PASS  power        4 of 4 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  clocks       16 of 16 items passed, 942 s
   OPEN  ir           0 of 2 items passed, 994 s
         fail drop/VDD: 5.0894 % (at most 2), 35.6 mV at u_core3 (475.586, 392.901) [open: tool: ...]
         fail drop/VSS: 3.7184 % (at most 2), 26 mV at u_core1 (475.586, 552.069) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 3004 s
         note: 536168 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
         fail mce_core: build/signoff/mce_core/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN mce_cluster (not signed off): 27 passed; open: ir, levels

Its levels check reads the core's own whole run, which is OPEN on the modify
goals, so the cluster is OPEN on levels too. The run before it on the same
build read the core's ``--release`` run instead, which had been written
beside the core's run under ``build/signoff``, and failed levels with the
other checks as above; ``make signoff-release`` now writes under
``build/release``. An earlier start was stopped by the kernel's memory limit
while the core's ``--release`` run shared the machine (the cluster's run alone
peaked at 39 GB of the 47, in its first 17 minutes).

.. list-table:: Cluster, T6 against T13 (sign-off)
   :header-rows: 1

   * - figure
     - T6
     - T13
   * - setup, worst over corners and modes (ps)
     - +5.7
     - +45.9
   * - hold (ps)
     - +7.4
     - +9.2
   * - power on the workload, cores included (mW)
     - 900.6
     - 911.0
   * - hold buffers (shift, ports, functional)
     - 34,776 (30,090, 639, 4,047)
     - 4,633 (70, 646, 3,917)
   * - DRC markers beyond a stock block's
     - 3 of V0.M1.AUX.3
     - none
   * - drop at the one-node draw, VDD and VSS (a 'tool:' row)
     - 7.98%, 4.92%
     - 5.09%, 3.72%
   * - drop at the cores' landings with the core's own, VDD and VSS
     - not measured
     - 2.11%, 1.28%
   * - synthesized cells of the top
     - 58,001
     - 57,659

The drop check of sign-off 1.6d was tried again on T13 and still draws each
core's whole 111.6 mW at one node inside its outline, so both rows stay in
``signoff/pending`` as faults of the command, with ``make ir-top`` standing
in (runs/cluster_ir.rst).
