Runs
====

Each row is one run of a level's flow at full size, at the slow corner (SS,
0.63 V, 100 C, 5% derates, 25 ps setup uncertainty) unless the row says
otherwise. Slack is the flow's own figure unless marked sign-off. Areas are
standard-cell areas without the SRAMs. A row's record, where there is one,
gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level, RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - C1
     - core, first full RTL
     - placement
     - -442.7
     - -2,016.9
     - +1.5
     - none (trial)
     - not routed
     - 23,594
     - Core placement
   * - C2
     - core, staged book entries
     - placement
     - -8.4
     - -0.02
     - +1.6
     - not run
     - not routed
     - 23,369
     - Core placement
   * - C3
     - core, low-bit hash tag and boundary reset register
     - routed, GDS
     - -140.9 (sign-off -130.4)
     - -54.0 (sign-off -43.4)
     - +22.6 SS, +9.6 FF (sign-off)
     - 0
     - 0
     - 
     - Core routing
   * - C4
     - core, delete with next record
     - placement
     - -41.2
     - -1.19
     - +1.6
     - not run
     - not routed
     - 
     - Core placement
   * - C5
     - core, as at the last RTL change (a52a017)
     - routed, GDS, views
     - -0.7 (sign-off: slack met at SS, TT, FF)
     - -0.0014
     - +25.4 SS, +10.2 FF
     - 0
     - 0
     - 23,763
     - Core routing
   * - C6
     - core, as C5, routed repair aiming at 15 ps of setup slack
     - routed, GDS, views
     - +15.7 (sign-off +15.5)
     - 0
     - +25.4 SS, +10.2 FF (sign-off +10.1)
     - 0
     - 0
     - 23,774
     - Sign-off runs
   * - T1
     - cluster, stand-in core, 30 um spine
     - placement
     - -28.4
     - -1.42
     - not repaired
     - 26% of the die
     - not routed
     -
     - Cluster placement with the real core views
   * - T2
     - cluster, placed core views, 30 um spine
     - placement
     - -1266.3
     - -374.6
     - not repaired
     - 25% of the die
     - not routed
     -
     - Cluster placement with the real core views
   * - T3
     - cluster, 42 um spine, core views with their tree
     - routed, GDS
     - -97.2 (core ``rst_n`` pins only)
     -
     - +19.9 SS, +2.1 FF
     - 0
     - 0
     -
     - Cluster routing
   * - T4
     - cluster, as at the last RTL change, routed core views
     - routed, GDS
     - +10.8
     - 0
     - +21.4 SS, +7.5 FF
     - 0
     - 0
     -
     - Cluster routing
   * - T5
     - cluster, as T4, on the C6 views, clock nets renamed
     - routed, GDS
     - +3.7 (sign-off +5.5)
     - 0
     - +14.3 SS, +5.0 FF (sign-off -3.4 FF, one port endpoint)
     - 0
     - 0
     -
     - Sign-off runs
   * - T6
     - cluster, as T5, with the hold ECO stage on the routed database
     - routed, GDS, views
     - +3.7 (sign-off +5.7)
     - 0
     - +14.3 SS, +5.0 FF (sign-off +7.4)
     - 0
     - 0
     -
     - Sign-off runs
   * - T7
     - cluster, as T6, on the core's abstract with its supply pins on M6 alone
     - routed, GDS
     - +3.7
     - 0
     - +14.3 SS, +5.0 FF
     - 0
     - 0
     -
     - Cluster static drop at the cores
   * - T8
     - cluster, as T6, detailed routing from M2 up
     - routed, GDS
     - +3.2 (sign-off +11.1)
     - 0
     - +17.6 SS, +5.6 FF (sign-off +6.9)
     - 0
     - 0
     -
     - Cluster V0 width at the router's M1
   * - C7
     - core, as C6, chains stitched again after the tree, hold margin 1 ps
     - routed, views
     - +15.3
     - 0
     - +20.1 SS, +6.2 FF
     - 3 edges at global route
     - 0
     - 23,810
     - Scan order after the clock tree
   * - T9
     - cluster, as T6, on the C7 views, chains stitched again in the tree's
       order, hold margin 3 ps
     - routed, no GDS or views
     - +5.9
     - 0
     - +19.3 SS, +3.3 FF
     - 3 edges at global route
     - 0
     -
     - Scan order after the clock tree
   * - T10
     - cluster, as T7, mesh with three straps of each rail a bump period on
       M8 and M9
     - routed, GDS
     - +10.9
     - 0
     - +24.7 SS, +4.3 FF
     - 0
     - 0
     -
     - Cluster static drop at the cores
   * - C8
     - core, second posted tree request per side, port budgets moved, chains
       stitched after the tree, supply pins on M6 in the abstract
     - routed, GDS, views
     - +15.0
     - 0
     - +20.1 SS, +6.8 FF
     - 0
     - 0
     - 24,528
     - Closure rebuild
   * - T11
     - cluster on the C8 views, routed from M2, denser mesh, chains stitched
       after the tree, port hold margin 25 ps
     - routed, GDS, views
     - +7.0
     - 0
     - +22.4 SS, +10.5 FF
     - 0
     - 0
     -
     - Closure rebuild
   * - C9
     - core, as C8 on the outline frozen with the RTL (247.68 um wide), the
       buffer behind each functional input kept from setup repair
     - routed, GDS, views
     - +6.8
     - 0
     - +20.4 SS, +6.3 FF
     - 1 edge at global route
     - 0
     - 24,287
     - Closure rebuild
   * - T12
     - cluster on the C9 views, on the frozen outline (537.408 um wide)
     - routed, GDS, views
     - +38.7
     - 0
     - +21.0 SS, +9.8 FF
     - 2 edges at global route
     - 0
     -
     - Closure rebuild
   * - T13
     - cluster, as T12 with slews repaired on the extracted wires after
       detailed routing (7 buffers, 5 cells resized)
     - routed, GDS, views
     - +38.7
     - 0
     - +21.0 SS, +9.8 FF
     - 2 edges at global route
     - 0
     -
     - Closure rebuild
   * - C10
     - core, release 1.1 RTL (one MOVE a modify), frozen outline
     - routed, GDS, views; sign-off SIGNOFF PASS (setup +12.0 ps, hold +6.5 ps)
     - +9.4
     - 0
     - +20.4 SS, +6.6 FF
     - none left after repair (1,937 at the first incremental pass)
     - 0
     - 24,815
     - Release 1.1 closure
   * - T14
     - cluster on the C10 views
     - routed, GDS, views
     - -89.5 (lockup latches into the cores' scan inputs)
     - see record
     - +23.7 SS, +8.8 FF
     - 248 at the first incremental pass, none left
     - 0
     -
     - Release 1.1 closure
   * - C11
     - core, release 1.1 RTL, scan_in[0] and scan_in[6] budgeted from the falling edge
     - routed, GDS, views
     - +11.3
     - 0
     - +9.4 SS, +2.8 FF
     - none left after repair (1,851 at the first incremental pass)
     - 0
     - 24,914
     - Release 1.1 closure
   * - T15
     - cluster on the C11 views
     - routed, GDS, views; sign-off slack -16.3 ps on one scan hop
     - -42.1 (a 548 um scan hop after the slew repair on routed wires)
     - see record
     - not kept
     - none left
     - 0
     -
     - Release 1.1 closure
   * - T16
     - cluster on the C11 views, setup sizing after the slew repair on routed wires
     - routed, GDS, views; sign-off slack passes (36 items)
     - +3.3
     - 0
     - +24.2 SS, +3.3 FF
     - none left (190 at the first incremental pass)
     - 0
     -
     - Release 1.1 closure
   * - C12
     - core, best prices gated, one gate an entry
     - clock tree
     - -28.3
     - -1.7
     - +18.7 SS, +7.0 FF
     - not run
     - not routed
     - 10,130
     - Release 1.2 clock gating
   * - C13
     - core, all units gated, trees included
     - global route, stopped
     - -165.6
     - -57.3
     - +20.4 SS, -2.1 FF
     - 2,666 at the first incremental pass
     - not routed
     - 9,976
     - Release 1.2 clock gating
   * - C14
     - core, all units but the trees gated
     - global route, stopped
     - -215.5
     - -129.4
     - +5.0 SS, -11.0 FF
     - 5,797 at the first incremental pass
     - not routed
     - 10,629
     - Release 1.2 clock gating
   * - C15
     - as C14, scan_en not timed to the gates' test enables
     - detailed route, stopped after 43 minutes
     - -129.5 (global route)
     - -82.8
     - +16.5 SS, -21.7 FF
     - 4,386 at the first incremental pass
     - 283 at pass 13
     - 10,247
     - Release 1.2 clock gating
   * - C16
     - core, best prices gated, one gate an entry
     - routed, views
     - -43.8
     - -8.2
     - +20.8 SS, +6.6 FF
     - none left
     - 0
     - 10,191
     - Release 1.2 clock gating
   * - C17
     - as C15, synthesis at high effort
     - global route, stopped
     - -196.9
     - -105.6
     - +14.1 SS, -9.0 FF
     - 5,159 at the first incremental pass
     - not routed
     - 10,074
     - Release 1.2 clock gating
   * - C18
     - core, best prices gated, one gate a field of an entry
     - routed, GDS, views
     - +15.4
     - 0
     - +21.4 SS, +7.7 FF
     - none left
     - 0
     - 10,206
     - Release 1.2 clock gating
   * - T17
     - cluster on the C18 views, nine more top gates
     - routed, GDS, views (CI trial of commit 5ad81ad)
     - +15.5
     - 0
     - +11.5 FF
     - none left
     - 0
     -  
     - Release 1.2 clock gating
   * - C19
     - core, three throughput changes (INSERT after FIND, search behind the INSERT, modify search ahead)
     - routed
     - -39.2
     - -9.52
     - +19.8 SS, +6.3 FF
     - none left
     - 0
     - 10,384
     - Repair layout
   * - C20
     - as C19, the trees' INSERT and MOVE logic restructured
     - routed
     - -19.0
     - -0.26
     - +13.2 SS, +2.4 FF
     - none left
     - 0
     - 10,267
     - Repair layout
   * - C21
     - as C20, the unlink's wait for an empty write buffer
     - routed, GDS, views
     - -19.7 (sign-off -14.4)
     - -0.33
     - +14.2 SS, +2.7 FF
     - none left
     - 0
     - 10,048
     - Repair layout
   * - C22
     - as C21, search-result loads out of the state machine (not kept)
     - routed
     - -36.5
     - -6.40
     - +18.0 SS, +6.9 FF
     - none left
     - 0
     - 10,290
     - Repair layout
   * - C23
     - as C21, store banks 0 and 1 clocked one level up the tree
     - routed, GDS, views
     - -0.1 (sign-off +6.7)
     - -0.0001
     - +15.0 SS, +8.0 FF
     - none left
     - 0
     - 10,064
     - Repair layout
   * - C24
     - throughput on deeper trees, first form: parent insert from the walk, MOVE record read during the search, search entering as the MOVE is taken
     - global route (stopped in detailed routing)
     - -267.8
     - -231.9
     - +16.3 SS, +6.7 FF
     - not read
     - not routed
     - 10,408
     - Core throughput, "Deeper trees"
   * - C25
     - as C24 without the match unit's change (trial)
     - clock tree repair
     - -63.2
     - not read
     - +9.3 SS
     - none (trial)
     - not routed
     -  
     - Core throughput, "Deeper trees"
   * - C26
     - as C24, with the node free word read at the search's leaf and the left half written at the INSERT's take
     - routed, GDS, views
     - +16.1
     - 0
     - +19.1 SS, +6.9 FF
     - none left
     - 0
     - 10,545
     - Core throughput, "Deeper trees"
   * - C27
     - core with the trees' child copies, written from the write data
     - global route (stopped)
     - -57.9 placed, -92.0 global route
     - -11.2 placed
     - +22.4
     - none left
     - not routed
     - 10,575 placed
     - Core throughput, "Child copies and the full-side reject"
   * - C28
     - as C27, copies from read data alone, cleared by a write from registered addresses
     - routed, GDS
     - -55.1
     - -14.4
     - +17.2 SS, +5.7 FF
     - none left
     - 0
     - 10,980
     - Core throughput, "Child copies and the full-side reject"
   * - C29
     - as C28, with a decision after failed tag hits one cycle later
     - routed, GDS, views
     - +15.8
     - 0
     - +17.2 SS, +6.0 FF
     - none left
     - 0
     - 11,035
     - Core throughput, "Child copies and the full-side reject"
   * - C30
     - as C29, a split after the INSERT's own walk written early, an INSERT taken during the moved levels' fixes
     - routed, GDS (clean-clone CI run, stopped after the core)
     - -9.9
     - -0.06
     - +20.7 SS, +6.5 FF
     - none left
     - not read
     - 11,329
     - Tall tree
   * - C31
     - as C30, posted level writes, the withdrawn insert, thin leaves
     - clock tree (stopped)
     - -207.2 after the clock tree repair
     - -160.3
     - +13.7 SS, +3.3 FF
     - not run
     - not routed
     - 
     - Tall tree
   * - C32
     - as C31, the thin flag applied a cycle after its write
     - routed (repair)
     - -8.2
     - -0.05
     - +15.9 SS
     - none left
     - not read
     - 
     - Tall tree
   * - C33
     - as C32, with the passed empty leaf rebalanced before the next request
     - placement (stopped)
     - -35.5 placed
     - -1.57
     - +21.2
     - not run
     - not routed
     - 
     - Tall tree
   * - C34
     - as C33, the passed leaf's rebalance and the thin pick taken from registers
     - routed, GDS, views
     - +17.4
     - 0
     - +17.9 SS, +6.7 FF
     - none left
     - 0
     - 11,679
     - Tall tree
   * - C35
     - as C34, a FIND held in the read cycle of a split's moved level at height 2
     - routed, GDS (superseded by C36)
     - -12.4
     - -0.20
     - +18.2 SS, +6.4 FF
     - none left
     - not read
     - 11,686
     - Release 1.4
   * - C36
     - as C35, best writes into the ahead registers, INSERTs answered as taken, deletes from the kept leaf
     - routed, GDS, views (superseded by C37: its sign-off's mutant model failed run directed)
     - +1.8
     - 0
     - +11.8 SS, +5.8 FF
     - none left
     - 0
     - 11,745
     - Release 1.4
   * - C37
     - as C36, the ahead registers' write with constant part-selects
     - routed, GDS, views
     - +15.9
     - 0
     - +18.7 SS, +6.6 FF
     - none left
     - 0
     - 11,803
     - Release 1.4
   * - T18
     - cluster on the C21 views, book merge reset at the foot
     - routed, GDS, views
     - +4.0
     - 0
     - +4.9 FF
     - none left
     - 0
     -  
     - Repair layout
   * - T19
     - as T18, the publisher valid cleared from the reset copy
     - routed, GDS, views
     - +7.7
     - 0
     - +20.5 SS, +8.5 FF
     - none left
     - 0
     -  
     - Repair layout
   * - T20
     - as T19, on the C23 views
     - routed, GDS, views
     - +24.1 (sign-off +42.1)
     - 0
     - +21.4 SS, +7.0 FF
     - none left
     - 0
     -  
     - Repair layout
   * - T21
     - as T20, on the C26 views
     - routed, GDS, views
     - +13.5
     - 0
     - +11.6 SS, +6.5 FF
     - none left
     - 0
     -  
     - Core throughput, "Deeper trees"
   * - T22
     - as T21, on the C29 views
     - routed, GDS, views
     - +10.7
     - 0
     - +11.5 SS, +5.8 FF
     - none left
     - 0
     -  
     - Core throughput, "Child copies and the full-side reject"
   * - T23
     - as T22, on the C34 views
     - routed, GDS, views
     - +18.5
     - 0
     - +6.3 FF
     - none left
     - 0
     -  
     - Tall tree
   * - T24
     - as T23, on the C36 views
     - routed, GDS, views (superseded by T25)
     - +9.2
     - 0
     - +7.4 FF
     - none left
     - 0
     -  
     - Release 1.4
   * - T25
     - as T24, on the C37 views
     - routed, GDS, views
     - +29.7
     - 0
     - +11.2 SS, +6.1 FF
     - none left
     - 0
     -  
     - Release 1.4
