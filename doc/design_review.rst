=============
Design review
=============

Before any design work the plan of Albite-MCE was checked against the
requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundaries and the corners,
the clock and power plans, and the design's own hazards. Only faults shown by
a failing case were kept. Findings R1 to R12 come from that check and were
fixed in the plan. Findings R13 to R18 were found afterwards by working cases
through the fixed plan. Four of them are settled in Interface, R13 is handled
by the core's pipeline rules, and R14 was closed by the core's modify path.
Findings R19 to R27 come from the same check of the changed architecture, and
R28 onwards from the closure runs. R23 and R27 were closed at the hand-off, and the figures that
close them are written from the builds (``make doc-tables``). R33 to R45 come
from a check of the planned modify path of release 1.1 (Matching core,
"Planned modify path", and Price-level tree, "MOVE"), given the requirements
and the two specification sections alone. R46 to R50 come from a check of the
planned clock gates of release 1.2 (Specification, "Clock gates" and "Clock
gate estimate"), given the requirements and the changed plan alone, and R51
from the closure runs of those gates. R52 onwards come from a check of the
changed core and reset rules (Matching core, "Hazards and ordering rules",
"Insert behind the search", "Modify stream", "Cycle counts" and "Measured
throughput", Price-level tree, "INSERT" and "MOVE", and Cluster top,
"Resets"), given the requirements and those sections alone. R57 to R62 come
from the same check of the thin leaves, the posted level writes and the
withdrawn insert of release 1.3 (Price-level tree, "Tree shape" to "MOVE",
and Matching core, "Level searches" to "Measured throughput"). R63 comes
from a case at the cluster's ports after release 1.3, traced in the tree.
R64 to R66 come from checks of the fix of R63 and of the changes of release
1.4 (Matching core, "Pipeline", "Posted requests", "Hazards and ordering
rules" and "Modify stream", and Price-level tree, "Interface" to
"Hazards"), given the requirements and those sections, with the RTL to
confirm a case.

The covering runs are named as the runs of the core and cluster testbenches
(``test=NAME``), and their results are recorded in Verification and Cluster
testbench, sections "Results". Checks marked planned do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 12 30 7 27 6 14

   * - no.
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - outcome
     - covering test or run
   * - R1
     - cycle budget overrun
     - A rest behind the best level of a full side walks 4 to 8 nodes at two
       cycles a node, then reads and writes the level record and the tail
       order, 9 to 12 cycles in all. A fill that empties the best level has
       no way to find the next one. The average is about 9.5 cycles, or 0.84
       orders a cycle for the cluster.
     - serious
     - The walk drives the SRAM address from the compare, one node a cycle.
       Each level record holds its leaf. The plan overlapped lookup, search
       and execute. The core design instead posts level writes, inserts and
       deletes to the tree and goes on with the next command (Matching core).
       The target is 7 cycles on average with 8 credits per core.
     - fixed
     - core ``test=workload`` (``core_cycles_per_order``); placed timing of
       the walk path (planned)
   * - R2
     - stale hash read between books
     - A new order X of book 3 writes bucket 40 of bank 1. A new order Y of
       book 9, looked up one stage earlier, sees the bucket empty and
       overwrites X. A cancel of X is then rejected as unknown and its slot
       leaks.
     - serious
     - The plan added a scoreboard of pending writes. The core design instead
       keeps one command between dequeue and acknowledge, and a hash lookup
       starts only after the older command's hash deletes are written
       (Matching core, "Hazards and ordering rules").
     - fixed
     - core ``test=hash`` (colliding buckets of different books, back to
       back), ``test=books`` (duplicate IDs across books) and ``test=random``
   * - R3
     - instrument lost on the order bus
     - With only the book index on the bus, instruments 5 and 37 (book 5 of
       cores 0 and 1) give reports and updates that cannot be told apart,
       and the table can be rewritten.
     - serious
     - The core's ``ord_data`` keeps the whole command with its instrument.
       Every report and update carries the instrument.
     - fixed
     - cluster ``test=remap`` (instrument field of every report and update
       through a rewritten table), core ``test=directed``
   * - R4
     - report order across two lanes
     - Core 5 sends an acknowledge and then an execution. They go to lanes 0
       and 1, and with ``rpt0_ready`` low for three cycles the execution
       leaves first.
     - serious
     - Lane 0 carries the older report of a cycle. No report of a core goes
       to a lane while an older one of that core waits on the other.
     - fixed
     - cluster ``test=lanes`` (independent random ready on both lanes)
   * - R5
     - registered ready halves the report rate
     - A ready captured in a flop tells the egress one cycle late that a
       report was taken, so a lane must repeat, drop or skip a cycle.
     - serious
     - ``rpt0_ready`` and ``rpt1_ready`` drive the egress load enables
       directly, within 526 ps. ``ord_ready`` stays a flop with a skid
       buffer.
     - fixed
     - cluster ``test=workload`` (``cluster_reports_per_cycle``); port timing
       of the ready inputs at SS (planned)
   * - R6
     - ``ord_ready`` in reset and after it
     - A ready flop with a synchronous reset still shows 1 in the first cycle
       of reset, and an order is taken and lost.
     - serious
     - The ready flop is cleared one synchronizer stage before the ingress
       logic, and rises only when every present core has returned its
       credits.
     - fixed
     - cluster ``test=reset`` (``rst_n`` in mid-traffic, an order in the
       first cycle after reset) and ``test=reset_access``, core
       ``test=reset``
   * - R7
     - credit waits break the ingress latency
     - An order stamped in the ingress register and then held for credits
       after reset waits about 271 cycles. Five orders in a row for one far
       book wait 15 cycles, against 6.
     - serious
     - Orders wait in the skid FIFO. The ingress register takes an order only
       when its core has a credit.
     - fixed
     - cluster ``test=reset``; latency measurement under load and after
       reset (planned)
   * - R8
     - tree runs out of nodes
     - 256 ascending inserts use 255 nodes. Deleting one level per leaf with
       no merge leaves 255 nodes for 128 levels, and a split at about 130
       levels finds no node.
     - serious
     - A delete borrows from or merges with a sibling up to the root. Nodes
       and level records come from free lists.
     - fixed
     - core ``test=levels`` (fill 256 levels a side, delete in adversarial
       order, refill) and ``test=full``
   * - R9
     - clock trunk skews the port registers
     - A trunk tapped down the spine puts the foot about 200 ps after the head
       at SS, and the publisher registers about 160 ps from the mean, against
       42.5 ps.
     - serious
     - The trunk goes to the midpoint of the spine and splits into equal
       branches. Every tap is padded to one target latency.
     - fixed
     - sign-off clock checks of both levels (planned)
   * - R10
     - scan ports one short
     - Sixteen port pairs carry main-clock chains, and the ``mgmt_clk`` flops
       need a chain of their own.
     - minor
     - ``scan_in[16:0]`` and ``scan_out[16:0]``, with chain 16 for
       ``mgmt_clk``.
     - fixed
     - scan shift simulation through every chain (planned)
   * - R11
     - core pins off the top's tracks
     - Pairs at y = 160 and 320 um put the M4 pins 16 and 32 nm off the 48 nm
       grid.
     - minor
     - Every partition dimension and origin is a multiple of 0.576 um.
     - fixed
     - floorplan target script (pins on tracks in both orientations)
   * - R12
     - zero tag read as empty
     - An ID whose tag computes to zero is stored as an empty entry.
     - minor
     - A zero tag is stored as one, and every hit is confirmed by the full ID.
     - fixed
     - core ``test=hash`` (an ID whose tag is zero) and ``test=directed``
   * - R13
     - a finished search goes stale when an older command merges or splits
       its leaf
     - Leaf L holds ask levels 100 (book 1) and 50 (book 2). Buy A of book 1
       starts to execute. Sell B of book 2 at 55 ends its walk at L. A then
       empties level 100, deletes the key, merges L into its sibling and
       frees L. No write to L was pending when B read it, and the hold stops
       only later searches. B inserts 55 into the freed node, its order is
       acknowledged but cannot be reached, and the node free list is
       damaged. A hash bucket has the same hazard, because the bucket of a
       filled order is known only once its ID is read.
     - serious
     - A search queues in the tree behind any posted insert or delete, a
       search made ahead is thrown away when a later request other than a
       level write enters its tree, and a lookup made between an older
       delete's read and write masks the entry being cleared (Matching core,
       "Hazards and ordering rules", rules 3 and 4).
     - fixed
     - core ``test=levels`` (fills that empty a level back to back with
       inserts nearby) and ``test=hash`` (a fill or cancel that frees the
       entry needed by the next command)
   * - R14
     - price modifies need more than 8 cycles an order
     - With two entries a node, 128 ask levels make a tree seven nodes deep.
       A stream of modifies that move orders, each alone at its price, needs
       seven key reads for the walk, a read and a write to delete the old
       key and a write for the new one, 10 cycles before any merge or split.
       For one book each command also waits for the one before. The core
       workload offers only new orders over 32 books and passes.
     - serious
     - The stream is budgeted cycle by cycle (Matching core, "Modify
       stream"). Three attempts took it from 29.2 to 20.2 cycles a modify
       over alternating books and from 32.8 to 24.0 in one book: the root
       node in flops, the old level's delete posted with the new insert
       queued behind it, and a decision taken from the search answer, which
       was dropped for timing. A modify still takes about 16 cycles of its
       side's tree in four passes, so below 8 needs the delete and the insert
       in one pass and forwarding between commands of one book. The modify
       path of release 1.1 does that (Matching core, "Modify stream"): 7.92
       and 7.15 cycles. On a deep tree of one book (128 ask levels, two keys a
       node) a modify took 10.00 cycles, because the next modify of the same
       book did not search ahead; it now searches the executing modify's tree
       once that modify's MOVE is taken. On deeper trees of one book (160 to
       248 levels, height 7) a modify still took *h* + 2 = 9 cycles. The
       MOVE's record is now read during its search, so the MOVE is checked
       as it is taken, the next search enters as the tree takes the MOVE,
       and the root's children are held in flops: *w* + 2 cycles, 7.00 at
       height 6 and 8.00 at height 7, the largest a side reaches, in one
       book, 6.88 and 7.88 alternating with a second book, and 7.83 and 6.99
       on the modify run. These streams move each lone order to the free
       price next to its own. A modify that moves its order past other
       levels of its book is not bounded by 8 cycles (Matching core, "Modify
       stream").
     - fixed
     - core ``test=modify`` (price modifies, one book and spread), the regress
       seeds ``modify_deep``, ``modify_deep160``, ``modify_deep7``,
       ``modify_deep224`` and ``modify_deep248`` (trees of height 6 and 7),
       ``test=workload``, and the core sign-off goals on the largest modify
       figures of any run
   * - R15
     - outcome undefined when an order must rest at a new price and all 256
       levels are used
     - 256 bid levels are in use. A buy for 100 at an unused price trades 40
       and needs a 257th level for the other 60. Neither accepted nor
       rejected is true. A modify that moves an order to an unused price
       would cancel it first and then fail to rest it.
     - serious
     - The level is checked on the state before the command. A modify is
       then rejected with code 13 and the old order intact. A new order
       trades, and its acknowledge gives status 4 with the quantity filled
       and code 13, after its executions (Interface, "Matching rules").
     - fixed
     - core ``test=full`` (new orders and modifies on full sides) and
       ``test=random +seed=2``
   * - R16
     - publisher credits without a start value or reset rule
     - If the counter starts at zero, a reset of the cluster alone leaves it
       at zero and the cores stall for good. If it starts at the depth N, a
       reset while the publisher holds k updates brings the count to N + k
       and the publisher's buffer overflows. A bench that resets both sides
       together passes either way.
     - serious
     - The cluster holds 8 credits after reset. The publisher's link logic is
       reset with the cluster and returns no credit for updates held before
       the reset (Interface, "Cluster behaviour").
     - fixed
     - cluster ``test=publisher`` (credits withheld, credit overflow flag)
       and ``test=reset`` (reset while the publisher holds updates)
   * - R17
     - a short main reset leaves old credits and reports
     - ``rst_n`` is low for three cycles in mid-traffic. The dispatch leaves
       reset at cycle 3, but the reset reaches the far pair at about cycle 5.
       A far core that dequeues in cycle 4 sends a credit that is counted,
       then returns its 8 credits after its hash clear. The dispatch holds 9
       for a queue of 8, and the ninth order is lost.
     - serious
     - The top holds its reset for at least 16 cycles after ``rst_n`` rises,
       longer than the path to the farthest core and back (Interface,
       "Resets").
     - fixed
     - cluster ``test=reset`` (a three-cycle ``rst_n`` in mid-traffic), core
       ``test=reset``
   * - R18
     - rewriting the dispatch table can match orders of two instruments
     - Instrument 5 rests sells in book 5 of core 0. The host disables it and
       maps instrument 40 to the same book. A buy of instrument 40 trades
       against a sell of instrument 5. The host cannot empty the book first,
       because every command of a disabled instrument is rejected.
     - serious
     - A book belongs to the instrument of its last accepted command, and a
       command for a book that holds orders of another instrument is
       rejected with code 6. Cancels of a disabled instrument are passed on
       (Interface, "Matching rules" and "Cluster behaviour").
     - fixed
     - cluster ``test=remap`` (remap onto a book in use, cancels of a
       disabled instrument), core ``test=books``
   * - R19
     - core scan chains too short for the core's flops
     - The first synthesis of the core holds 11,516 flops. Eight chains of
       at most 1,000 flops hold 8,000, so each chain would carry 1,440.
     - minor
     - The core has 12 chains (``scan_in[11:0]``), at most 1,200 flops each
       since the trees' thin-leaf flags. Top chains 0 to 15 each
       thread six whole core chains.
     - fixed
     - scan shift simulation through every chain (chain lengths checked)
   * - R20
     - same-side streams exceed 8 cycles an order
     - Each side has one posted-request slot and one tree. Sells in rotating
       books, each filling the lone order at its book's best bid, empty a
       level each and wait for the DELETE before them: 11 cycles at best,
       about 15 on average. Buys resting at each book's second-best bid take
       h + 6 cycles. Buys improving each best bid by one tick take h + 5.
     - serious
     - Each side has two posted-request entries, a delete that returns the
       next record, requests finished in the tree's answer cycle, searches
       that overlap level writes, and the INSERT queued behind its search
       and written from the search's leaf, with a leaf split written from
       the parent and the free word that the search read (Matching core).
       The tree holds its root and the root's children in flops, so a walk
       reads *h* - 2 nodes, and a full side rejects from the refused INSERT
       behind the search. Fills emptying the best bid take 6.59 cycles an
       order, rests at the second-best bid 6.01, rests improving it 6.22,
       and rests at new levels behind it 5.96 to 6.48 on trees of height 4
       and 5 and 7.77 on the bid tree of height 7. Buys rejected with 13 on
       that tree with 256 levels in use take 7.12.
     - fixed
     - core ``test=same_side`` and the regress seeds ``same_behind``,
       ``behind_books``, ``behind_full``, ``behind_deep`` and
       ``behind_reject``, judged by the same-side goals of the core's
       sign-off and by ``make same-side``
   * - R21
     - core reset not registered at the core boundary
     - ``rst_n`` drove the resets of six core units straight from the pin,
       against a budget that gives it 626 ps inside the core. After the
       cluster's clock tree the cores' ``rst_n`` pins missed setup by 94.5 ps.
     - serious
     - The core captures ``rst_n`` in a boundary register and drives its
       units from it, and each core's ``rst_n`` comes from a station register
       of its own (Cluster top, "Resets").
     - fixed
     - core ``test=reset``; placed timing of the cores' ``rst_n`` pins
   * - R22
     - a main reset after an acknowledge replays the control access
     - A write completes and ``ctl_ack`` rises. The host puts the next
       access's fields on the port while ``ctl_req`` is still high, and
       ``rst_n`` pulses. After the reset the main domain takes the request
       again with the new fields and acknowledges it a second time.
     - serious
     - The acknowledge holds until ``ctl_req`` falls and gates the request to
       the main domain, and the main reset no longer clears the finished
       access (Interface, "Resets").
     - fixed
     - cluster ``test=reset_access`` (the case at four reset offsets and
       widths)
   * - R23
     - documents give the outline of the first-cut 206 um core
     - The synthesized core needs 249.408 x 149.76 um at 62% utilization, so
       the cluster is about 100 um wider than the specification states, and
       so is the gateway's notch.
     - serious
     - The core's outline was derived from its synthesis at the freeze and
       the cluster's from the core's, and the specification gives both with
       their derivation (Specification, "Sizes and margins"). The floorplan
       keeps the frozen width since (R32). The routed core
       is |core_outline|, and the routed cluster is |cluster_outline| with a
       notch of |notch|, as the specification gives.
     - fixed
     - floorplan target script on the placed layouts (``make
       check-floorplan``); the die figures of both sign-off runs
   * - R24
     - the core's early output budget was rounded the unsafe way
     - The derivation gives -35 ps, and -20 ps holds each output only 20 ps
       after the edge.
     - minor
     - The budget and the core's constraints use -35 ps (Core port budgets).
     - fixed
     - sign-off hold timing at the core's outputs
   * - R25
     - the 40 reserved command bits travel to every core
     - Bits 39:0 of ``ord_data`` pass through 440 flops and 40 spine wires to
       40 pins on each core, which drops them.
     - minor
     - The port capture register drops them and each core's
       ``ord_data[39:0]`` is tied to zero.
     - fixed
     - cluster bench (reserved bits are ignored)
   * - R26
     - the fix of R13 named other pipeline rules than the design has
     - The table cited searches that wait for every older request, while the
       core queues a search behind posted requests, discards a stale search
       made ahead, and masks the entry of a lookup made between a delete's
       read and write.
     - minor
     - R13 is read against Matching core, rules 3 and 4, which describe
       these mechanisms.
     - fixed
     - core ``test=random`` and ``test=levels``
   * - R27
     - figures contradict each other between documents
     - Scan widths, pin counts, walk-path slack, top cell count, cycles per
       order and the port-register window differ between documents.
     - minor
     - Each figure is given once and the other documents refer to it: scan
       widths in Specification, "Scan", pin counts in Specification, "Pins"
       (|pins|), walk-path slack in Price-level tree, "Walk timing", cell
       counts by unit in Specification, "Size by unit" (core |core_cells|,
       top |top_cells|), cycles per order in Matching core, "Measured
       throughput" (|cycles_per_order|), and the port-register window in
       Integration notes, "Clocks" (|port_window|). Figures that come from a
       run are written into the documents by ``make doc-tables`` from the
       builds, so a new run replaces them.
     - fixed
     - ``make doc-tables`` after the final runs, and a reading of the
       documents before release
   * - R28
     - the router's M1 breaks a via rule in the top's cells
     - In run T6 the router hopped between M2 tracks on short M1 wires over
       the pin stubs of three spine cells. The M1 around each stub's V0 then
       had no side flush with it, and sign-off's deck marked V0.M1.AUX.3.
       527 stubs had lost one pair of flush sides.
     - serious
     - The top routes signals from M2 up, as the core does (Cluster routing).
     - fixed
     - sign-off drc of the cluster (run T8 on clips of every former place)
   * - R29
     - core port budgets split the crossings the wrong way
     - Flat timing of runs C6 and T6 showed the top's repeaters using 250 to
       350 ps more than the 200 ps input and 150 ps output budgets, while
       the core kept 350 to 430 ps on the same crossings.
     - minor
     - The station inputs get 530 ps and the station outputs 480 ps (Port
       budgets). Reset and scan keep their first budgets.
     - fixed
     - sign-off sdc and slack of the core; ``make flat-groups``
   * - R30
     - shift hops between clock leaves need hold buffers
     - The chains were stitched at placement by location, so consecutive
       flops sat on different clock leaves, and run T6 carried 34,776 hold
       buffers at the top, 30,090 of them on shift hops.
     - serious
     - The chains are stitched again after the clock tree, leaf by leaf and
       in the tree's order, with lockup latches only between trees (Scan).
     - fixed
     - scan shift simulation through every chain; sign-off hold at FF in
       both modes (runs C9 and T13)
   * - R31
     - the top's mesh feeds the cores' upper edges from one end
     - With M8 and M9 straps at 40 um, three VDD straps crossed each of four
       cores and the next passed 0.3 um above them, so the top's grid
       dropped 5.35% at the cores' landings against its 2.0%.
     - serious
     - Three strap sets of each rail a bump period on M8 and M9, eleven of
       each across every core (Power grid).
     - fixed on the frozen outline (1.75%, run T10)
     - ``make ir-top``
   * - R32
     - the core's outline follows its netlist
     - The floorplan script sizes the core from the synthesized area at 62%,
       so 864 more flops widened the core to 254.592 um and the cluster to
       551.232 um, past the outlines fixed at the freeze.
     - serious
     - The floorplan takes the frozen width from the flow's settings, and the
       core's placed utilization rose to 64.7% (run C9).
     - fixed
     - sign-off goal ``die_area_um2`` at both levels
   * - R33
     - MOVE placed before its search answers
     - In the same-side table the MOVE of a modify is placed in cycle 10 and its FIND answers in 11. If the new price already has a level, the FIND hits and the MOVE, taken in the same cycle, writes a second level with that key.
     - serious
     - The tree refuses a MOVE when its FIND hit or its own walk finds the key, writing nothing, and the command goes on from the FIND's answer (modify in place, or unlink and rest at the existing level).
     - fixed
     - tree unit bench, MOVE after a FIND hit; core runs test=random, test=modify and test=move
   * - R34
     - same-book search ahead keeps a stale level record
     - A new bid of book 4 rests at the existing level 98 while the head, a modify of book 4 to 98, has searched ahead. The rest's level write enters behind the search and rule 3 keeps the result, so the modify appends after the old tail and the new order is lost from the level.
     - serious
     - A head of the executing command's book searches ahead only on the tree that a non-crossing modify leaves alone (the opposite one), never after a new order of its book.
     - fixed
     - core runs test=random seeds 1 to 3, test=books, test=move
   * - R35
     - working copy at the dequeue reads a stale head order
     - A modify makes bid 101 the best in the cycle before the next dequeue of its book. A crossing modify dequeued next takes the head order slot from the ahead registers, still at the old best 100, and trades against the wrong order.
     - serious
     - The working copy was first dropped from the plan. It was built later for a modify at the head alone, with the head order slot of the dequeue's read taken from the working copy as well, both sides exchanged when they differ; a new order still waits for the ahead registers, whose search decision it reads.
     - fixed
     - test=move (best-level moves followed at once by a crossing command of the book), test=modify
   * - R36
     - order word written before the MOVE is checked
     - With 256 bid levels in use, a modify of an order that shares its level writes the order's new quantity in cycle 4, the MOVE is refused in 5, and the command is then rejected with reason 13, leaving the order with a quantity it was never given.
     - serious
     - The order word is written in the cycle of a successful answer. With 256 levels in use a modify to a free price is rejected with 13 before any MOVE, as in release 1.0.
     - fixed
     - core run test=move_full (256 levels a side, lone orders and each order of a FIFO of three)
   * - R37
     - deferred rebalance under an INSERT's kept path
     - FIND(35) keeps the path to leaf [10, 20, 30]. A recorded one-key leaf [50] then borrows 30 and the separator becomes 30. The INSERT of 35 still starts from the kept path and puts 35 left of 30.
     - serious
     - A deferred rebalance and a MOVE drop the INSERT's kept path.
     - fixed
     - tree unit bench, rebalance between a FIND and an INSERT; core run test=move_full
   * - R38
     - same leaf known only after the MOVE is taken
     - With leaf [50] recorded, a MOVE of 50 to 25 is taken as within a leaf, since its kept leaf is another one; the record then shows leaf [50], which is left empty, or a second one-key leaf appears, past the 255-word bound.
     - serious
     - The same-leaf test is made when the MOVE is taken, from the kept leaf's pointers, and the recorded rebalance runs first for every other MOVE.
     - fixed
     - tree unit bench, two deferred rebalances in a row and a full side; core run test=move_full
   * - R39
     - budget arithmetic
     - The model reads release 1.0 at 18.8 and 21.3 against 20.2 and 24.0 on the bench. Scaled by those factors the plan gives 8.1 and 8.0, not the 8.0 and 7.8 first written.
     - serious
     - The figures are corrected and the plan states that it has no margin if that loss remains; the bench decides. The bench measured 8.06 and 7.23 for the plan as built, and 7.92 and 7.15 with the working copy and the successor's record read in place.
     - closed by the bench
     - core runs test=modify (figures bench_core_cycles_per_modify and _one_book)
   * - R40
     - deferred rebalance without the leaf's words
     - A merge of the recorded leaf [50] into [10, 20] needs its level index and next-leaf link, which the record of an index and a key does not hold.
     - minor
     - The rebalance reads the leaf again first.
     - fixed
     - tree unit bench, deferred merges
   * - R41
     - best MOVE to another leaf, old key last
     - The old leaf, its next leaf and the successor's record are read one after another, so the answer comes in cycle 5, not 4.
     - minor
     - The cycle table gives 5.
     - fixed
     - tree unit bench cycle table
   * - R42
     - interface not updated for MOVE
     - req_ready is stated high whenever the unit is idle, yet a MOVE to another leaf answers and stays busy; opcode 7, the answer fields and bit 54 of the record are not in the port table.
     - minor
     - The port table and the ready rule are given for MOVE, and bit 54 is never stored.
     - fixed
     - tree unit bench
   * - R43
     - reset leaves a recorded rebalance
     - A rebalance recorded before a reset would walk the emptied tree in the first idle cycle after it.
     - minor
     - A reset clears the record and the kept leaf.
     - fixed
     - tree unit bench, reset during a deferred rebalance
   * - R44
     - working copy not swapped
     - The copy is held own side first, and the next command of the book is on the other side in the one-book stream.
     - minor
     - The halves are exchanged at the dequeue when the sides differ (R35).
     - fixed
     - test=modify (one-book stream, sides in turn), test=move
   * - R45
     - table details
     - The FIND of the command after next answers in cycle 8, not 7, and the tree height was given as 4 and 5 at 128 levels.
     - minor
     - Tables corrected; the modify run's tree has height 5 in the model, the same-side runs 4.
     - fixed
     - none needed
   * - R46
     - gating cannot reach 62%
     - Run C11 places 24,509 um² in the 37,093 um² outline. Less the planned 1,140 um² of feedback gates and plus 65 um² of gates, it is 23,434 um² (63.2%). With every feedback gate removed at no cost it is 23,061 um² (62.2%), still over the 22,998 um² of 62%. The 65% claim rests on a paper figure that leaves out clock, hold and repair buffers.
     - serious
     - The estimate states the bound, and the next causes come from the area by cell class (repair buffers 823 um² in run C11). The utilization is taken from placed runs. Run C18 places the core at 63.8%, inside the floorplan check, and 62% is not reached.
     - open for 62%
     - floorplan check of the placed core; area by cell class in Release 1.2 clock gating
   * - R47
     - output words gated
     - The report and update words drive the core's 226 report and update pins, so they are boundary registers, yet they were planned behind gates on ``rpt_push`` and ``upd_send``. Their clock would then come through a gate and its subtree, outside the insertion delay of the core's timing view and the 42.5 ps port-register window.
     - minor
     - Both words stay ungated, as the rule for boundary registers says.
     - fixed
     - sign-off clocks check of the core and cluster runs
   * - R48
     - estimate counts
     - The table's groups add up to about 10,000 bits, the estimate to 9,700, and the owners and halt mask were charged their gates without their feedback gates.
     - minor
     - The estimate was redone from the one group list.
     - fixed
     - none needed
   * - R49
     - scan enable change untimed
     - ``scan_en`` is held constant in both modes, so its fall before the first capture pulse is timed nowhere, and a gate's clock comes early. A gate whose latch still sees ``scan_en`` high lets its flops capture with their functional enable low.
     - minor
     - ``scan_en`` changes only with the clocks stopped, at least one shift period before the next edge (Specification, "Clock gates").
     - fixed in the plan
     - none; the test program's timing
   * - R50
     - entries without reset
     - After a reset mid-traffic the best-price entries keep their old data, and a one-sided update might carry the empty side's stale price.
     - none
     - No fault: each side of an update is masked by its valid flag, so an empty side is sent as zero. The entries had no reset before the gates either.
     - no fault
     - test=reset
   * - R51
     - entry gates over bit-sliced reads
     - Run C16: the best prices are read one entry of 32 bit by bit, so the placer puts each field's flops of all entries beside that field's read logic. One gate per entry then drives flops spread over the whole table, and the 64 subtrees overlap. The clock tree took 49,279 um of wire against 15,692 in C11, and the routed core missed setup by 43.8 ps.
     - serious
     - One gate for each field of an entry, on the entry's enable (320 gates). The tree takes 25,979 um, and run C18 closes at +15.4 ps.
     - fixed
     - runs C16 and C18 (Release 1.2 clock gating)
   * - R52
     - answers of an INSERT behind its search have no register of their own
     - Book 5 rests a buy at 96 behind its best bid of 98. Its FIND is still
       in the bid tree at the decision, so the INSERT goes behind it with bit
       56. Level 96 exists with tail T and quantity 30. The FIND answers with
       the hit in cycle t, the tree takes the INSERT in t and refuses it in
       t + 1, and the head, a buy of book 8, places its search in t, which the
       tree takes in t + 1. The order must join level 96 with the FIND's
       record, but a search result is used only once no request other than a
       level write is outstanding on its side. That is after the head's search
       has answered, and the response registers then hold the head's answer.
       The level index of an INSERT that answers in t + 1 is lost in the same
       way when completions of three posted requests (two on the ask side, one
       on the bid side) hold the match unit from t + 1 to t + 3, because the
       head's FIND on a bid tree of height 2 answers in t + 3. The order is
       then linked with the tail or the level index of another answer.
     - serious
     - No fault in the RTL. In the cycle in which the INSERT answers, the
       match unit copies the search's found flag, level and record, and the
       INSERT's level when it was added, into the command's own level
       registers, whether or not a completion holds it. From then on the
       command uses only those registers, so the head's answer in t + 3
       reaches the response registers alone. A probe bound into the match
       unit compared the level used by every such command with the answers
       of its search and INSERT over the 15 core runs: 12,253 INSERTs behind
       their search, 9,412 compared, 52 held by a completion in the answer
       cycle, no mismatch. No run placed another answer on the side before
       the command went on, so the case of the finding itself was not
       reached.
     - no fault
     - core ``test=regress seed=rev_*``
   * - R53
     - a level write meets a search in the cycle the buffer drains
     - On the bid side a posted INSERT of book 4 splits its leaf. Book 9 then
       rests at its existing best bid, and its level write W1 waits in the
       buffer because the side has a posted request. Book 12 rests at its
       existing best bid next, finds the buffer full in its decision cycle and
       holds its level write W2. In a later cycle c the INSERT completes and
       W1 meets every condition to move, and in c a buy of book 20 reaches the
       head of the queue and places its search ahead, which Level searches,
       item 1, allows after the decision cycle of book 12. Rule 2 keeps W1 in
       the buffer in c, while Posted requests lets W2 be written into a buffer
       whose write moves in that cycle. If W2 is written, W1 is lost, book 9's
       level keeps its old tail and quantity, and the next append to it cuts
       the order of book 9 off the FIFO.
     - serious
     - No fault in the RTL. An append that finds the buffer full in its
       decision cycle waits in its rest step, where the head may search only
       the opposite tree, and it writes W2 in the cycle after the one in
       which W1 moved. The head may search that tree from the cycle in which
       W2 is written, and from the decision cycle only when the buffer was
       empty then. The one write that can enter a draining buffer in the same cycle
       is that of a fill, on the opposite side, where no search is placed.
       A probe compared every buffered write with the buffer and the request
       register of the next cycle over the 15 core runs: 647 writes kept
       behind a search, 47 writes made as the older one moved, none lost.
     - no fault
     - core ``test=regress seed=rev_*``
   * - R54
     - split by an INSERT behind its search leaves the new level's record
       write unplaced
     - The bid side has used 256 levels once, so the level free list is in
       use with head 17 and next word 203. Book 3 rests a buy behind its best
       whose FIND misses in a full leaf, and the INSERT behind it with bit 56
       adds key 45 to keys 40, 41, 43 and 44. For a full leaf the text gives
       the take cycle to the node allocation and does not say that the record
       of level 17 is written there. The split then reads and writes the
       record of the level of 44 beside the two node writes, which replaces the
       free word on the read port, and the record of level 17 in the two cycles
       after, which would return a free word and store it back with a new leaf
       field. Head 203 and the order's head, tail and quantity are then lost.
     - minor
     - No fault in the RTL, which writes the record of level 17 and loads
       head 203 in the take cycle for a full leaf too. The INSERT section
       now states it. A probe kept a copy of the level records and checked
       every level taken from the free list over the 15 core runs: 3,195
       splits right after a search, 1,851 of them behind their search with a
       level from the list, no level handed out twice and no head other than
       the free word's link.
     - fixed in the specification
     - core ``test=regress seed=rev_*``
   * - R55
     - rule 2 lists four exceptions and the MOVE is a fifth
     - In the mixed stream the MOVE of command *k* + 1 is placed behind its
       FIND in cycle 10, while the FIND is still in the tree. Rule 2, as
       listed in Hazards and ordering rules, holds any request other than a
       search while its side has anything outstanding, so the MOVE would be
       taken in 12 and answered in 14, one cycle later than the table. The
       exception that allows it is given only at the end of Modify stream.
     - minor
     - Rule 2 lists five exceptions, the MOVE behind its own FIND with no
       level write buffered on its side being the fifth, and Modify stream
       refers to it. The RTL issues the MOVE only with that buffer empty.
     - fixed in the specification
     - core ``test=modify`` (mixed stream, 7 cycles a modify)
   * - R56
     - updates meet the five-edge rule with no cycle to spare
     - ``rst_n`` is asynchronous. When it falls inside the setup window of
       the first rising edge after the fall, the first synchronizer stage can
       resolve high, and every step of the main reset sequence comes one cycle
       later. The book merge is then in reset in cycle 5, and an update held
       in its output register during cycle 5 leaves at the sixth rising edge,
       against the five edges of Interface, "Resets". Reports, whose egress
       is cleared with the band, leave by the fourth edge and keep a cycle in
       hand. The count is the same for 4, 6 and 8 cores, because the book
       merge is reset as station 0 for any number of pairs.
     - minor
     - The fault is real. ``rst_n`` has no setup requirement, so a fall
       inside the setup window of an edge still comes before that edge, and
       Interface, "Resets" counts from it. The publisher port's valid register
       now clears from the reset copy at the foot's input, one cycle ahead of
       the foot register, so the last update leaves by the fourth edge and by
       the fifth when the fall is captured late (Cluster top, "Resets"). The
       port keeps no gate between its register and its pin.
     - fixed
     - cluster ``test=reset_updates`` (updates at one a cycle when a 2-cycle
       and a 20-cycle reset fall) checks the five edges with a capture at the
       first edge; the bench changes ``rst_n`` at falling edges of ``clk``,
       so a late capture is not simulated, and the one-edge margin rests on
       the reset sequence above

   * - R57
     - a run of empty leaves slows every later delete behind it
     - Book 0 holds bids 41 to 100; fills empty 100 down to 61, which leaves
       a run of about 20 empty leaves. A buy of 1 at 100 and its fill then
       follow in turn: each DELETE_READ passes the run (about 24 cycles) and
       the tree, never idle for 15 cycles and never short of nodes, keeps
       the run.
     - serious
     - A delete whose successor search passed an empty leaf has the first
       one rebalanced before the next request, so the run shrinks by a leaf
       at each pass. Every order of the one book also waits for the posted
       request of the one before (rule 1), which took 22 to 23 cycles a pair
       (11.17 an order). Since release 1.4 the buy's INSERT is answered as
       the tree takes it, the fill is dequeued in the next cycle, and its
       DELETE_READ starts from the leaf that the INSERT left, so a pair takes
       13 cycles and the stream 7.85 an order.
     - fixed
     - core ``test=regress_empty_run``; tree unit bench, deletes that pass
       empty leaves
   * - R58
     - the node budget forces rebalances inside a stream near full
     - 240 bid levels at height 7 with 230 nodes; buys opening a new best
       level of one book in turn with fills emptying another book's best.
       The splits use up the free nodes and no delete frees one, so thin
       leaves are rebalanced before most INSERTs, about 7 cycles a freed
       node or more, for at least 9.4 cycles an order.
     - serious
     - Not fixed. Measured at 11.39 cycles an order (12.84 on the release
       1.2 RTL, which rebalanced at every delete). In the window 114 of 150
       INSERTs split a leaf, 56 rebalances free 98 nodes, and the bid tree
       is busy in 88% of the cycles, a third of them in rebalances, so the
       tree's own work exceeds 8 cycles an order. Cheaper rebalances, or a
       full leaf that pushes a key into a neighbour with room, are not
       designed.
     - open, a listed miss
     - core ``test=regress_tall_mixed``
   * - R59
     - stated tall-tree figures do not follow from their limits
     - The limit column gave FIND 6, INSERT 1 and a split on a third of the
       buys behind the best, at least 7.67 cycles, against 7.12 measured.
       The start state keeps the thin leaves of its cancels, because the
       core is idle for fewer than 15 cycles before the window, and they take
       the new keys without splits. The first empty leaf passed was said to
       cost 1 cycle, where the tree's table gives 2.
     - minor
     - The limit column says so, and the delete cost is given as 2 for the
       first empty leaf and 1 for each further one.
     - fixed in the specification
     - core ``test=regress_behind_deep``, ``tall_better``
   * - R60
     - a posted write can take the free word from an INSERT behind its search
     - Height 5 with the free list in use. A FIND reads the free word as it
       is taken; a posted write is taken in its walk while the leaf is two
       reads away, and its read replaces the word; no later walk cycle reads
       an internal node. The INSERT behind the search then has no free word
       for its one-cycle insert.
     - minor
     - The tree writes that INSERT only while the word is held, and
       otherwise reads the kept leaf again as a walk of one node (3 cycles);
       no level is taken from stale data. Price-level tree, "Posted level
       writes" states it.
     - fixed in the specification
     - tree unit bench, posted writes beside searches
   * - R61
     - a posted write and a search of a low tree meet at the level macro
     - On a tree of height 2 the tree takes a posted write and a FIND in the
       same idle cycle. The FIND hits and reads its record in the next
       cycle, the write's own write cycle.
     - minor
     - The core never offers both at once, but the unit now takes a posted
       write in an idle cycle only beside a FIND of a tree of height 3 or
       more.
     - fixed
     - tree unit bench, posted writes beside searches
   * - R62
     - sections still describe the single deferred rebalance
     - Hazards and Modify stream spoke of one recorded leaf, taken before
       the next request that changes nodes; the register table listed its
       registers and not the thin flags; the reset values of the new outputs
       were not given.
     - minor
     - Rewritten: Price-level tree, "Thin leaves", "Hazards" and the
       register tables, Matching core, "Modify stream" mechanism 4.
     - fixed in the specification
     - tree unit bench
   * - R63
     - a FIND behind a split reads the record of a moved level
     - Instruments 112 and 120 (books 16 and 24 of core 3). Cancels shrink
       the ask tree to height 2 and its root copy is lost. A sell of book 24
       makes a new best level that splits a full leaf after a walk of 2
       nodes, which makes the root copy valid again, and a sell of book 16
       joining the level behind its best follows in the next cycle. Its FIND
       is taken in the INSERT's answer cycle, reaches its leaf in one read
       and reads its record in the cycle in which the second moved level's
       leaf field is written, so it gets book 24's level at 3027. The join
       links the order behind book 24's ask, and book 16's level loses its
       two orders. The specification's claim that such a FIND walks 2 nodes
       held only while the root copy stayed invalid.
     - serious
     - A FIND is held in the read cycle of a moved level on a tree of height
       2. Every other level macro access after an answer (the write cycle of
       the moved level, posted writes) was checked against the record read
       of each request taken beside it, at every height, with and without
       the root copy (Price-level tree, "Hazards").
     - fixed
     - core ``test=regress_split_find``, tree unit bench, FIND in a split's
       answer cycle
   * - R64
     - the rules of the moved-level cycles overstated
     - An INSERT that walks on a tree of height 5 or more is also taken in
       both cycles of a moved level after a split right after a FIND, where
       the text said only a FIND was. A FIND taken in the read cycle loses
       its free word read in the write cycle, and reads it again only in a
       later internal node read, which a short walk does not have. The
       interface text did not name the moved-level cycles among those in
       which ``req_ready`` is low.
     - minor
     - Price-level tree, "Free lists", "Interface", "INSERT" and "Hazards"
       state what the unit does. No request reads wrong data in these
       cycles; a monitor of every level macro access found none over eight
       unit bench seeds and a stress bench of about 470,000 requests.
     - fixed in the specification
     - tree unit bench
   * - R65
     - an INSERT behind its search taken after a rebalance
     - At 251 levels and height 7 a FIND hits, a forced rebalance starts in
       its answer cycle and drops the kept leaf, and the INSERT with bit 56
       still offered is then taken as a plain INSERT of a key that is
       present.
     - minor
     - The core withdraws such an INSERT in that cycle (Matching core,
       "Insert behind the search"); the tree section now states the
       caller's part.
     - fixed in the specification
     - core ``test=regress_rev_insert_answer``
   * - R66
     - release 1.4 paths and figures misstated
     - In the one-book stream a pair takes 13 cycles (5 and 8 between the
       dequeues), where 15 was given. A buy whose INSERT splits the root
       leaf is followed by a fill whose DELETE_READ walks from the record,
       where the text said every such delete used the kept leaf. An INSERT
       right after a FIND of its key that is not written as it is taken is
       answered early, which the condition excluded.
     - minor
     - Matching core, "Posted requests" and "Measured throughput", and
       Price-level tree, "INSERT", state the rules as built.
     - fixed in the specification
     - core ``test=regress_empty_run``, ``test=regress_same_book``

.. generated block figures

.. |core_outline| replace:: 247.68 x 149.76 um (run C37)
.. |cluster_outline| replace:: 537.408 x 678.208 um (run T25)
.. |notch| replace:: 247.68 x 40 um
.. |core_cells| replace:: 64,546 cells (run C37)
.. |top_cells| replace:: 58,811 cells (run T25)
.. |cycles_per_order| replace:: 6.36 cycles an order (run C37)
.. |port_window| replace:: 30.9 ps at SS in mode func (run T25)
.. |pins| replace:: 495 core pins and 606 cluster pins

.. written by scripts/review_figures.py

.. end of generated block figures
