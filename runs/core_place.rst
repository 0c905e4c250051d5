Core placement
==============

Runs C1, C2 and C4 of the runs table place the full core (14 SRAMs, 11,500 to
11,700 scan flops) at the slow corner with ideal clocks.

C1: the best-price table read in the same cycle
------------------------------------------------

The first full RTL placed at -442.7 ps, with 7,594 endpoints failing.

.. code-block:: text

   Startpoint: u_match.cmd_book[4]$_DFFE_PP_
   Endpoint: u_book.quantity[0][484]$_DFFE_PP_
                               -442.7   slack (VIOLATED)
   Startpoint: u_match.cmd_book[2]$_DFFE_PP_
   Endpoint: u_report.upd_entry[0][43]$_DFFE_PP_
                               -438.6   slack (VIOLATED)

The command's book index selected one of 32 best-price entries of each side,
and the result was computed and written back into the 32 entries in the same
cycle. About half of each path was repeaters on the book index's fan-out to
4,800 flops. The store's bank select into the other banks' addresses (-273 ps)
and the hash read into its delete word (-70 ps) came next. The walk path of
the tree (keys read to address) stood at -27 to -55 ps.

Fix: the entries of the head command's book are copied into registers one
cycle ahead of the dequeue, the match unit works on its own copy, and the 64
entries are written one cycle later through a held write register that
readers see forwarded (Matching core).

C2 and C4: after the fix
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - C1
     - -442.7
     - -2,016,912
     - ``cmd_book`` to the best-price entries
   * - C2
     - -8.4
     - -21.8
     - ``remaining`` to ``filled`` (trade arithmetic)
   * - C4
     - -41.2
     - -1,187
     - head order quantity less the trade, into the store's write data

The same netlist places to the same slack at a fixed thread count, but a small
RTL change moved the worst slack by up to 100 ps between runs (C2 to C4 moved
the match unit's states, not the worst path). Both are inside the placement
target of -43 ps. The slack after the clock tree and routing is lower, see
Core routing.
