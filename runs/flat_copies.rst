Flat timing across the core copies
==================================

Flat timing of layouts C6 and T6 (both levels' netlists in one session, each
of the eight core copies annotated from the core's sign-off extraction) read
one path inside the core, ``u_match.cmd_qty[0]`` to
``u_match.near_quantity[1][25]``, at +5.4 ps in ``u_core1`` and up to +34.8 ps
in other copies at SS. The cells, loads and input slews on the path were the
same in every copy, and the three ``MAJx2`` arcs on it differed by 10 ps.

Cause
-----

The delay calculator of the flow's timer treats the inputs of some gates as
switching together and adds about 10 ps to their arcs. It chooses the gates
by instance name. The report of the delay calculation shows the term on the A
and C arcs of ``u_core1/_087350_`` and not on the same cell of
``g_pair2_cores.u_core4``:

.. code-block:: text

   Inputs that switch together: delay 10.3641, slew 2.8892

The core timed alone under a one-instance wrapper, with the same netlist,
parasitics and constraints, reproduced each copy's figure from the instance
name alone:

.. list-table::
   :header-rows: 1

   * - instance name
     - slack (ps)
     - ``MAJx2`` arcs (ps)
   * - ``u_core1``
     - +5.36
     - 44.67, 45.83, 43.63
   * - ``u_core3``
     - +15.31
     - 34.90, 45.67, 43.63
   * - ``g_pair2_cores.u_core4``
     - +34.80
     - 34.90, 35.94, 33.99
   * - no prefix
     - +25.03
     - 34.90, 35.94, 43.63

Sign-off's timer has no such term, and times the path at +35.78 ps on the core
alone. Missing parasitics (none unannotated on loaded drivers), net-name
clashes at the boundary (2,738 nets compared, none differs), a mixed corner or
derate (one corner a session) and different inputs (the flow's DEFs equal
sign-off's) were ruled out first.

Fix
---

Flat timing turns the term off through the tool hook described in the tools
README. Each session now retimes the worst setup and hold path inside a core
in all eight copies and fails when they differ by more than 1 ps.

.. list-table:: Flat timing, C6 and T6, sign-off extraction (setup / hold, ps)
   :header-rows: 1

   * - session
     - inside a core, before
     - inside a core, after
     - spread over copies, before
     - after
   * - SS, func
     - +5.4 / +25.0
     - +15.5 / +25.0
     - 29.4
     - 0.0
   * - FF, func
     - +220.8 / +10.1
     - +220.9 / +10.1
     - 0.0
     - 0.0
   * - TT, func
     - +151.8 / +14.9
     - +151.8 / +14.9
     - 0.0
     - 0.0

The worst path inside a core is now ``u_store_bank2`` read data to
``find_record[33]`` at +15.5 ps, the core's own sign-off figure. The summary
(setup +5.0 ps, hold +7.5 ps, both on the top's own paths) is unchanged.

Not settled
-----------

The rule by which the timer chooses the gates was not found, and 0.14 ps
between the flat figure (35.64 ps) and the core alone in sign-off's timer
(35.78 ps) is not traced. The core and cluster flows still time with the term
on, so their own slack figures carry this pessimism on some arcs. Sign-off
sees none of it.
