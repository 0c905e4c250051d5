Cluster V0 width at the router's M1
===================================

The detailed router of the cluster routed signals on M1 to M7, while the core
routes from M2 up and leaves M1 to the cells' pins and rails. The whole
sign-off run of T6 failed drc on three markers of rule V0.M1.AUX.3 (V0 not as
wide as the M1 across it), all in the top's own cells in the spine. The core
has none. The deck had run on 735 of the die's 3,672 windows, so the three
were taken as a class and counted over the whole top.

Markers
-------

Each marker is a cell's own V0 under one of its input pins. In the cell alone
the pin's M1 ends flush with the V0 on two opposite sides. The router laid an
M1 wire over the V0 across the pin and dropped VIA12s on it, so that its wire
and via pads run past the V0 on the sides where the pin ended, and the pin
runs past it on the others. The V0 then lies inside M1 with no side flush,
which is what the deck marks.

.. list-table::
   :header-rows: 1

   * - marker (um)
     - cell
     - net
     - router's M1 over the V0
   * - 256.40, 602.50
     - ``_068114_`` (OR2x2, pin B stub)
     - ``_005731_``
     - wire from y = 602.478 to 602.532 um between two VIA12s
   * - 280.88, 557.14
     - ``_072520_`` (AO21x1)
     - ``_008706_``
     - wire from y = 557.118 to 557.244 um and a VIA12
   * - 258.20, 279.59
     - ``_089141_`` (XOR2x2)
     - ``_059032_``
     - wire from y = 279.558 to 279.612 um, two VIA12s and patches

The same wires are in ``5_detail_route.odb``, so the detailed route stage
made them. Neither the hold ECO nor the fill came near them.

Count
-----

A query of the routed database walks every net's wire and takes each M1 shape
of the router: wires, patches and the M1 pads of VIA12s. Under each it places
the V0 and M1 of the cells from the kit's cell layouts, since the cells' LEF
has no V0, and finds the sides on which the M1 ends flush with each V0. Over
the whole T6 top, exactly three V0s have no flush side left, the three
markers. A further 524 keep a single flush side, and so pass the deck, but
have lost the pair of opposite sides that the cell gave them. These 527 lie
452 in the spine and 75 in the band, 484 of them under a router's wire and 43
under VIA12 pads alone.

The deck of the T6 sign-off run was run unchanged in KLayout's batch mode on
clips of 3 by 3 um around each of the 527 places, cut from the T6 stream. It
marked V0.M1.AUX.3 at the three markers and at none of the other 524, which
agrees with the query.

Fix
---

``5_detail_route`` and ``5_eco`` now route from M2 up, as the core does
(``-bottom_routing_layer M2``). M1 keeps the cells' pins and rails and the
VIA12 pads into them. The cluster was rebuilt from ``5_detail_route`` on the
placement, tree and global route of T6 (run T8), and the same clips were cut
from the new stream and checked with the same deck.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T8
   * - router's M1 wire shapes
     - 27,258 (2,533 um)
     - 0
   * - VIA12s
     - 297,050
     - 308,066
   * - V0s under the router's M1
     - 80,056
     - 59,109
   * - V0s with no flush side (query)
     - 3
     - 0
   * - V0s with fewer flush sides than in the cell (query)
     - 527
     - 0
   * - V0.M1.AUX.3 markers on the 527 clips
     - 3
     - 0
   * - router violations after detailed route, ECO and fill
     - 0, 0, 0
     - 0, 0, 0
   * - antenna violations
     - 0
     - 0
   * - detailed route
     - 614 s
     - 177 s
   * - endpoints buffered by the hold ECO
     - 6
     - 7
   * - setup, slow (final report)
     - +3.66 ps
     - +3.23 ps
   * - hold, slow (final report)
     - +14.27 ps
     - +17.57 ps
   * - hold, fast (final report)
     - +5.04 ps
     - +5.63 ps
   * - setup (sign-off slack)
     - +5.7 ps
     - +11.1 ps
   * - hold (sign-off slack, FF)
     - +7.4 ps
     - +6.9 ps

The sign-off figures of T8 come from ``signoff run signoff/mce_cluster.toml
--only slack``. The worst setup path of the final report is the same in both
runs, from ``scan_lockup_in_6`` to the scan input of ``u_core3``, a half-cycle
path whose slack follows the clock wires. The new routes move its launch
2.6 ps and its capture 3.1 ps earlier, which leaves it 0.43 ps short of T6.
Sign-off's worst hold is a shift path between two report-buffer registers of
pair 2's merge, 0.6 ps short of T6's worst. Both are routing noise on paths
that the fix does not aim at, but neither figure is as good as T6's.

Not checked
-----------

The whole drc check of sign-off was not run on T8, and no other sign-off
check than slack. The clips show the deck's verdict at the former places
only, and their edges add markers of other rules that a whole run does not
have. The query counts the router's M1 against the cells' own layouts and
does not see V0 shapes from anywhere else.
