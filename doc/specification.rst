========================
Albite-MCE specification
========================

Albite-MCE is the matching cluster of the exchange matching chip, built in
ASAP7 for a main clock of 1.175 GHz (851 ps). It contains eight price-time
matching cores (``mce_core``), each hardened as a partition, under the top
``mce_cluster``. The cores stand in four mirrored pairs on a north-south
spine, and the top logic sits in a band at the north end of the spine, beside
a notch that holds the order gateway.

The cluster takes one 128-bit order command a cycle from the order gateway.
The dispatch sends each command to the core that holds the book of its
instrument, and the core matches it against that book by price and time. The
cluster returns up to two 128-bit reports a cycle to the gateway and one
96-bit top-of-book update a cycle to the market-data publisher. Each core is
designed for one order every 8 cycles when each order fills at most one
resting order, so that eight cores together take one order a cycle across
instruments. Streams that keep one side of every book busy meet 8 cycles an
order too, on every tree that a side's 256 levels can build, and so do
streams of price modifies that move each lone order to the free price next
to its own. Modifies that move an order past other levels of its book are
not bounded by that rate. The measured rates are given in Matching core,
sections "Modify stream" and "Measured throughput".

The ports, formats, matching rules and registers that verification checks
are given in Interface.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - size after synthesis
   * - partition
     - ``mce_core``
     - ``NUM_CORES`` (4, 6 or 8, in mirrored pairs; 8 by default)
     - one matching core with 14 SRAMs
     - section "Sizes and margins" below
   * - top
     - ``mce_cluster``
     - 1
     - ingress, dispatch, spine stations, pair merges, report arbiter,
       egress, book merge, control port
     - section "Sizes and margins" below

Each level has its own sign-off configuration under the name of its module.
The cluster holds 112 SRAMs in all.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic clocked
   * - main
     - ``clk``
     - 851 ps
     - the cores and all top logic except the control port front end
   * - management
     - ``mgmt_clk``
     - 10 ns, asynchronous to ``clk``
     - the control port handshake and its synchronizers

The resets ``rst_n`` and ``mgmt_rst_n`` are asynchronous inputs, active low.
Each is synchronized into its own domain at the top through ``mce_sync``.
Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. A core receives ``rst_n`` as a synchronous input
from the register of its spine station, and the reset reaches each pair one
station later than the pair north of it.

Only the control port's request and acknowledge are synchronized between the
two domains, through ``mce_sync``. Its address, write data and read data are
held stable by the four-phase handshake while the other domain samples them.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - use
   * - ``func``
     - ``clk`` at 851 ps, ``mgmt_clk`` at 10 ns
     - low
     - normal operation
   * - ``shift``
     - both at 10 ns (100 MHz)
     - high
     - scan shift through every chain

Ports
=====

The fields and handshakes of the ports are given in Interface, sections
"Cluster ports" and "Core ports". The table below adds the place of each top
interface and its timing budget in mode ``func``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - place
     - budget
   * - gateway orders
     - ``ord_valid``, ``ord_ready``, ``ord_data[127:0]``
     - notch south face, next to the inner corner of the notch
     - 300 ps input, 340 ps output
   * - gateway reports
     - ``rpt0_*``, ``rpt1_*`` (valid, ready, 128-bit data)
     - notch west face
     - 300 ps input, 340 ps output
   * - publisher
     - ``book_valid``, ``book_data[95:0]``, ``book_credit``
     - south edge, at the foot of the spine
     - 380 ps output, 380 ps input
   * - control
     - ``mgmt_clk``, ``mgmt_rst_n``, ``ctl_*``
     - north edge, west of the notch
     - 5 ns input and output on ``mgmt_clk``
   * - clock and reset
     - ``clk``, ``rst_n``
     - north edge, at the head of the spine
     -
   * - scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - north edge, west part
     - mode ``shift``

Each gateway and publisher output is driven by a flip-flop placed next to its
pin, and each such input is captured by one, with no logic between. The
exceptions are ``rpt0_ready`` and ``rpt1_ready``, which drive the load enables
of their egress registers in the cycle in which they arrive. A registered ready
would tell the egress one cycle late that a report was taken, and a lane could
then carry a report only in alternate cycles. ``ord_ready`` is driven by a
flip-flop, and the ingress skid buffer takes the orders that arrive in the
cycle after it falls.

Each core port is registered inside the core. The links between the top and
a core are credit based, and no ready signal crosses the spine
combinationally. All core pins lie on the edge of the core that faces the
spine (east in orientation R0), on M4 and M6.

Core function and memories
==========================

A core holds the books of 32 instruments, each book with a bid and an ask
side, and up to 1,024 resting orders in all. Each side of a core holds up to
256 price levels, used by all its 32 books. The core takes new, cancel and
modify commands from its command queue and answers each with one acknowledge
report, one execution report for each fill, and a top-of-book update when the
best price or quantity of the book changes. The outcome of each command, the
order of the checks and the reject codes are given in Interface, section
"Matching rules".

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - storage
     - job
   * - command queue
     - flops
     - input FIFO of 8 commands, one ``ord_credit`` pulse for each dequeue
   * - order-ID hash
     - 4 SRAMs
     - finds the order-store slot of an order ID
   * - order store and free list
     - 4 SRAMs
     - one word for each resting order, slots from a free list
   * - price-level tree, bid and ask
     - 3 SRAMs for each side
     - B+ tree of fan-out 4 keyed by book index and price, with level records
   * - book state
     - flops
     - best bid and best ask of each of the 32 books, with the index of each
       level record, and the instrument that owns each book
   * - match unit
     -
     - crosses against the best opposite level and walks its FIFO from the
       head
   * - report formatter
     - flops
     - acknowledge and execution reports, top-of-book updates, output queues
       and their credit counters
   * - core registers
     - flops
     - halt mask, counters, status and sticky error flags behind the
       ``cfg_`` port

Memories
--------

Each core contains 14 single-port SRAMs of 256 words, 8 of type
``fakeram_256x64`` and 6 of type ``fakeram_256x128``.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - words
     - a word holds
   * - order-ID hash, banks 0 to 3
     - 4 x ``fakeram_256x64``
     - 4 x 256 buckets
     - two entries, each a 22-bit tag and a 10-bit slot
   * - order store
     - 4 x ``fakeram_256x128``
     - 1,024, one for each slot
     - order ID, open quantity, participant, sequence number, next and
       previous slot, level record index, side and instrument
   * - bid node keys
     - 1 x ``fakeram_256x128``
     - 256 nodes
     - the 21-bit keys of one tree node
   * - bid node links
     - 1 x ``fakeram_256x64``
     - 256 nodes
     - the links of one tree node
   * - bid level records
     - 1 x ``fakeram_256x64``
     - 256 levels
     - FIFO head and tail slot, aggregate quantity and the index of the leaf
       that holds the level's key
   * - ask node keys, node links, level records
     - as for the bid side
     - as for the bid side
     - as for the bid side

The hash therefore holds 2,048 entries for 1,024 orders. Its bucket functions
and its choice of bank are part of the contract and are given in Interface,
section "Order-ID hash". An all-zero tag marks an empty entry, so a computed
tag of zero is stored as one. A tag hit is always confirmed against the full
order ID in the order store.

A tree key is the 5-bit book index in its upper bits and the 16-bit price in
its lower bits, with the bid price inverted. The best level of each book is
then its leftmost key on either side. The order store, the tree nodes and the
level records each allocate from a free list threaded through their free words
and from a high-water mark. Words above the mark are free without being listed,
and no list has to be built after reset.

The SRAMs are reached only through ``mce_sram_256x64`` and
``mce_sram_256x128``. Read data is valid in the cycle after a read and holds
while the macro is not selected. A write cycle shows the old word. The macros
have no write mask, so every field update is a read followed by a write. The
kit's simulation model ORs a write into the old word, and the simulations use
the project's models of both macros instead.

Price-level tree
================

The price-level tree is specified in Price-level tree.

.. include:: spec_tree.rst

Core pipeline
=============

The core executes one command at a time and acknowledges commands in order.
Three kinds of work overlap the executing command. The queue head is examined
ahead of its dequeue (book entries, owner and hash bucket indices), its level
search starts early when it runs on a tree that the executing command leaves
alone, and the tree requests whose answer no command waits for are posted.
Level writes are posted through a one-entry buffer on each side, and each
side holds two posted INSERTs or DELETEs, which enter the tree back to back
and complete in order as the tree answers.

The plan had three overlapped stages instead, with the lookup, the tree
search and the execution of three commands in flight together. It was
changed for two reasons. A rest walked the tree at two cycles a node and a
fill that emptied the best level could not find the next one, which came to
about 9.5 cycles an order. A search that ended while an older command was
still executing could also land in a leaf that the older command then merged
or split, and a hash bucket had the same hazard (Design review, R1 and R13).
The walk now reads one node a cycle, each level record holds its leaf, the
delete of a best level returns the record of the next level, and a search
made ahead is used only when no request other than a level write entered its
tree after it.

The order in which the core executes commands, its hazard rules and its cycle
counts per command class are specified in Matching core.

.. include:: spec_core.rst

Top units
=========

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - job
   * - ingress
     - head of the spine, at the inner corner of the notch
     - port capture register, skid FIFO, and the ingress register, which
       takes the head of the FIFO with its 32-bit sequence number only when
       the dispatch holds a credit for its core
   * - dispatch
     - band, next to the head of the spine
     - 256-entry instrument table (core, book, enable), one credit counter
       for each core, rejects with status 9 (cancels of a disabled instrument
       pass)
   * - reset
     - band
     - reset synchronizers and the stretch counter of each domain
   * - order stations
     - spine, one at each pair
     - pipelined broadcast of the order bus and the core reset, collection of
       order credits
   * - pair merges
     - spine, beside each pair
     - the reports of two cores onto one pair link, and their updates onto
       another
   * - spine hops
     - spine, at each station that a pair link passes
     - one register stage of a pair link and of its credit
   * - report arbiter
     - band, next to the head of the spine
     - four pair links and the dispatch's rejects onto two egress lanes,
       round robin, keeping the report order of each core as Interface,
       section "Cluster behaviour", requires
   * - egress
     - band, at the west face of the notch
     - two output registers, each loaded when its lane's ready is high or it
       is empty
   * - book merge
     - foot of the spine
     - four pair update links onto the publisher port, publisher credit
       counter
   * - control port
     - band, west part
     - ``ctl_`` handshake on ``mgmt_clk``, synchronizers, cluster registers
       and the ``cfg_`` chain down the spine

An order that has no credit for its core waits in the skid FIFO, ahead of the
ingress register, and the latency bound from the ingress register then holds
for all orders. Because the FIFO is in order, an order whose core has no
credit also holds up the orders behind it for other cores.

Top units and the spine
=======================

The top units, the stations and the buses of the spine are specified in
Cluster top.

.. include:: spec_top.rst

Floorplan
=========

Grid
----

Every partition dimension and origin is a multiple of 0.576 um. This is the
least common multiple of the routing pitches of M2 and M3 (36 nm), M4 and M5
(48 nm), and M6 and M7 (64 nm). A core pin placed on a track of the
partition then lands on a track of the top in both orientations, R0 and MY,
at each pair. Pairs placed at 160 and 320 um, for example, would put the M4
pins 16 and 32 nm off the 48 nm grid of the top.

Outline
-------

Coordinates are in um from the southwest corner of the cluster. The outlines
below were fixed at the RTL freeze (the derivation is in section "Sizes and
margins"). The core's floorplan step takes the frozen width from the flow's
settings, so a later netlist changes only the core's utilization.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
   * - west column, pairs 3, 2, 1, 0 from the south, cores in R0
     - 0 to 247.680
     - 0 to 628.416
   * - spine
     - 247.680 to 289.728
     - 0 to 638.208
   * - east column, cores in MY
     - 289.728 to 537.408
     - 0 to 628.416
   * - channel under the band and the notch
     - 0 to 537.408
     - 628.416 to 638.208
   * - top band
     - 0 to 289.728
     - 638.208 to 678.208
   * - notch (order gateway, outside the cluster)
     - 289.728 to 537.408
     - 638.208 to 678.208

A core is 247.68 x 149.76 um (430 x 260 grid steps). Pairs 3, 2, 1 and 0
stand at a pitch of 159.552 um, with origins at y = 0, 159.552, 319.104 and
478.656. The plain channel between pairs is then 9.792 um, within the limit of
10 um, where 18 grid steps would exceed it. The spine is 42.048 um wide (73
grid steps). The notch is as wide as one core and as deep as the band.

Standard-cell rows are placed only in the spine, in the band and in the
channel under the band west of the notch. The channels between pairs and
the channel under the notch carry wires alone, so no top cell can be placed
far from the spine.

The west core of a pair is placed R0 and the east core MY, and both share one
set of pin locations mirrored about the spine. No feedthrough is planned. If
one becomes necessary, it belongs to the one ``mce_core`` design and serves
the R0 and MY instances alike.

Inside a core
-------------

The 14 SRAMs stand in seven columns from the outer edge of the core, one SRAM
at the south edge and one at the north edge of each column. Six columns face
each other in pairs across three channels of standard cells (24.624 um wide in
the latest floorplan), and the seventh faces the region along the spine edge
(56.768 um wide). Every SRAM's pin edge therefore faces cells, and the logic
that reads it is placed in front of its pins. The tree SRAMs take the three
outer columns, bid at the south and ask at the north, and the hash banks and
the order store the four columns nearest the spine. The boundary registers lie
along the spine edge, and the clock pin is at the middle of that edge.

Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - partition
     - M1 to M6
     - M6 straps, fed from M7
   * - top
     - M1 to M7, and only M7 over the partitions
     - M8 and M9 mesh

Clock structure
===============

The clock trunk runs from ``clk`` at the head of the spine down the middle of
the spine to a split point halfway between the band's tap (y = 658 um) and
the foot's tap (y = 15 um), near y = 336 um beside pair 1. There it splits
into a north branch and a south branch of equal length. Each tap (the band,
each pair and the foot) is padded to the latency of the farthest tap, and all
top registers see one target latency. Each core's ``clk`` pin is fed that
target less the core's own insertion delay, which its timing view gives.

At sign-off, every register on a port path must see its clock within 42.5 ps
of the mean latency of all registers of that clock, at every corner. For ASAP7
the limit is the larger of 5% of the period and 30 ps, so at 851 ps it is the
5% figure, and the 30 ps floor would bind only below a period of 600 ps. On
``mgmt_clk`` and in mode ``shift`` (10 ns) the limit is 500 ps. With one target
latency, the gateway registers at the head and the publisher registers at the
foot stay inside it. A trunk tapped along the spine instead would put the
foot about 200 ps after the head at SS, and the publisher registers about
160 ps from the mean. The port budgets of the core take 30 ps for the
placement of the station and core clocks (Core port budgets), which leaves the
rest of the 42.5 ps as margin.

Inside a core, the SRAM clock pins hang on the register tree, with no separate
macro tree. Store banks 0 and 1 take their clock from the net that drives
their leaf buffer, about 17 ps ahead of a leaf, because their reads into the
match unit's search-result register are the core's longest paths while the
paths into their inputs keep about 20 ps more (runs/repair_layout.rst).
``mgmt_clk`` drives a small tree in the west part of the band.

Clock gates
-----------

Registers that load only on an enable are clocked through a clock gate, which
replaces the feedback gate that would otherwise hold each bit. The gates are
written by hand in the RTL as ``mce_clock_gate`` cells (an ICG cell), one for
each group of registers that shares an enable, and synthesis adds none. A
group is gated when it holds at least 8 bits, because a gate costs about as
much area as three feedback gates, and when its enable is early: a register,
or a decode of a few registers. A table written one entry at a time gets one
gate for each entry, opened by the decode of the entry's index.

The following rules hold for every gate.

- The enable of a group whose registers have a synchronous reset includes the
  reset (``enable | !rst_n``), so the registers see clock edges while the reset
  is asserted and load their reset values.
- After a reset no gated clock is unknown. The gate's latch takes the enable
  while the clock is low, and every enable is a function of registers that the
  reset clears, or of the reset itself.
- ``scan_en`` forces every gate open, so in mode ``shift`` every flop shifts on
  each clock edge. In capture (``scan_en`` low in mode ``func``) the gates work
  as in operation.
- The gate is clocked from the root side of its group's subtree, so its clock
  arrives earlier than its flops' clock by the subtree's insertion delay. Its
  enable therefore has less than a period. Groups whose enable follows an SRAM
  read, a wide compare or a priority search stay ungated.
- The SRAM clock pins and the boundary registers of the core stay on the
  register tree, ungated. The report formatter's report and update words drive
  the core's output pins, so they are boundary registers and stay ungated.
- ``scan_en`` changes only while the clocks are stopped, at least one shift
  period (10 ns) before the next clock edge. Neither mode times a change of
  ``scan_en``, because each holds it constant, so the test program must keep
  this distance before the first capture pulse and after the last.
- A gated clock feeds only flops. It passes through no other logic.

The gated groups of the core are listed below by unit. The inventory of
registers behind a load enable comes from the RTL (12,290 of 13,093 register
bits before synthesis, 94%), and the figures of the synthesized netlist are
given in section "Gated share".

.. list-table:: Gated register groups of the core
   :header-rows: 1

   * - unit
     - registers
     - flops
     - gates
     - enable, and what launches it
   * - best prices
     - price, quantity, level, head and tail of each side and book
     - 2 x 32 x 70
     - 320, one for each field of an entry
     - held write of that side and book (``held``, ``held_side``, ``held_book``)
   * - best prices
     - instrument of each book
     - 32 x 8
     - 32
     - reset, or the owner write of that book (the match unit's ACK state,
       ``owner_book``)

Each entry of the best prices has one gate for each of its five fields, all
on the entry's enable. The reads select one entry of 32 bit by bit, so the
placer puts each field's flops of all entries beside that field's read logic.
With one gate for a whole entry, each gate's flops were spread over the whole
table, and the core's clock tree took three times the wire of an ungated core
(run C16). With a gate for each field, each gate's flops lie together
(run C18, in runs/clock_gating.rst).

The gates hold 4,736 of the core's 13,544 flops in the synthesized netlist
(section "Gated share"). The match unit, the command queue, the order-ID hash
and the halt mask were gated as well (2,211 flops behind 26 gates, enables from
state registers and the dequeue), but with them the clock tree took 70,188
um of wire and the detailed route did not converge (run C15), so they keep
their load enables in this release. The groups of 8 bits or more that stay
ungated for their enables are listed below with the worst setup slack at their
flops in run C11, at SS with extracted parasitics. In a placed core a gate's
clock came about 110 to 150 ps ahead of its flops', so an enable needs about
that much more than the slack of a plain register input, and these enables do
not have it.

.. list-table:: Register groups of the core left ungated
   :header-rows: 1

   * - unit
     - registers
     - flops
     - slack in run C11
     - reason
   * - best prices
     - held write (``held_*``)
     - 77
     - 12.1 ps
     - ``best_write`` is decided in the match unit's execute state
   * - match unit
     - entry tables (``entry_word``, ``entry_price``, ``entry_quantity``,
       ``entry_slot``, ``entry_instr``, ``entry_snapshot``, ``entry_top``)
     - 1,224
     - 26.7 ps
     - the rest and trade decisions
   * - match unit
     - best-level copies, level found, write-back, rest and work words,
       fill counts, request levels
     - 540
     - 13.6 ps
     - loaded from several states, and on ``best_write``
   * - match unit
     - found slot and hits
     - 18
     - 58.9 ps
     - follow the compare of the order store's read data
   * - price-level trees
     - every register
     - 1,006 a side
     - 18.6 ps
     - the walk's registers follow the node read and key compare. The other
       17 groups a side (392 flops) were gated once, with enables from the
       state and request registers, and the placed core then missed by
       121 ps on the key SRAM read to the root copy, against 30 ps without
       them, so the tree keeps its load enables
   * - order-ID hash
     - held bucket words
     - 256
     - 46.5 ps
     - the insert decision and the least-loaded bank search
   * - order-ID hash
     - delete tag, slot and index
     - 64
     - 104.6 ps
     - ``del_valid`` follows the trade decision (about 11 cells)
   * - report formatter
     - report and update words
     - 224
     - 32.7 ps
     - boundary registers at the output pins
   * - report formatter
     - update queue entries and marks
     - 392
     - 21.2 ps
     - ``upd_push`` holds the 84-bit compare of the top of book
   * - order store
     - free list count, high-water mark, head, next and fetch slot
     - 55
     - 56.3 ps
     - ``alloc_take`` and ``free_valid`` follow the rest and trade decisions

A best-price entry has no reset, as before, and a top-of-book update masks
each side with its valid flag, so an empty side is sent as zero.

Scan
====

Scan flops and chains are inserted after synthesis. The RTL carries the scan
ports.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - contents
   * - core
     - 12 (``scan_in[11:0]``, ``scan_out[11:0]``)
     - at most 1,200 flops each
   * - top, chains 0 to 15
     - 16
     - top ``clk`` flops and six whole chains of one core each
   * - top, chain 16
     - 1
     - the ``mgmt_clk`` flops

The core's flops (section "Sizes and margins") need 12 chains of at most
1,200 flops each. The plan's 8 chains assumed fewer flops. The limit per core
chain was 1,000 until the second posted tree request per side added 864 flops,
1,100 until the trees' child copies added 792, and 1,150 until the thin-leaf
flags and the posted level writes of the trees added about 700; it sets no test time, since a top chain threads six core chains and its own
flops, and shift time follows the longest top chain. Top chains 2\ *c*
and 2\ *c* + 1 thread chains 0 to 5 and 6 to 11 of core *c*, so the 96 core
chains of the cluster are spread six to each of chains 0 to 15. A lockup latch
is placed wherever a chain passes between the tree of the top and the tree of
a core. No chain ends on the first stage of a synchronizer.

Each core's ``scan_en`` is driven from the top's ``scan_en`` port, which has
its own buffer tree and also forces the enable of every clock gate. The cores'
``scan_in`` pins are tied to zero in the RTL and are connected when the flow
stitches the chains.

Power grid
==========

The top grid is a mesh on M8 and M9, fed from bumps on a 40 um pitch for each
rail. Each layer carries three straps of each rail in every 40 um period,
13.333 um apart, so that eleven of each rail cross every core, and the first
set holds the bumps (VSS at 10 um, VDD at 30 um). The mesh lands on the M6
straps of each core through M7. The design has one supply and one ground.

The static IR drop is at most 3% on each rail. The drops of the two levels add,
so the limit is split as 2.0% for the top grid and 1.0% inside a core. At the
SS supply of 0.63 V these are 12.6 mV and 6.3 mV.

For IR analysis each ``fakeram_256x64`` draws 2.0 mW and each
``fakeram_256x128`` 3.5 mW. A core's SRAMs then draw 37 mW and the cluster's
296 mW. Cell power comes from the activity of the cluster workload.

Vt mix
======

SLVT cells make up at most 25% of the cells of each level. LVT cells are not
restricted.

Reset and mode behaviour
========================

The outcome of each reset is given in Interface, section "Resets".

A reset of the main domain alone (``rst_n``) clears the books, the dispatch
table, the counters, the credits and the sequence number. The top holds its
reset for at least 16 cycles after ``rst_n`` rises, which is longer than the
path to the farthest core and back, so no credit or report from before the
reset reaches the restarted top. The reset reaches the ingress three cycles
after ``rst_n`` falls, through the two-stage synchronizer. ``ord_ready`` is low
from that first cycle of the internal reset, because its flop is cleared one
stage before the ingress logic. An order taken in the cycles before it is lost
with the other transfers in flight. After the reset each core clears its four
hash banks in 256 cycles and only then returns its 8 order credits.
``ord_ready`` rises when every present core has returned its credits. The
publisher's link logic must be reset with the cluster.

A reset of the management domain alone (``mgmt_rst_n``) clears the control
port's front end and its synchronizers. The books, the dispatch table and the
counters keep their state. A control access made while the main domain is in
reset waits and completes after that reset ends.

No port accepts a transfer while the logic behind it is in reset.

Sizes and margins
=================

Figures that rest on the typical-only SRAM Liberty are marked as estimates.

Core area
---------

The core's outline was derived from the synthesized netlist of the RTL
freeze. The height is fixed at 149.76 um, and the width is the placed area at
62% utilization divided by that height, rounded up to the 0.576 um grid. The
flop area counts each flop at the area of the scan flop that replaces it. The
width is kept in the flow's settings since the freeze, so the larger netlist
of the closure raised the core's placed utilization, to 66.1% in run C29
with the trees' child copies, outside the 3 points that the floorplan check
allows (a listed miss).

.. list-table:: Core outline from the netlist of the freeze
   :header-rows: 1

   * - item
     - figure
   * - standard cells, of which flops
     - 54,070 cells, 11,674 flops
   * - standard-cell area
     - 8,501 um²
   * - 8 x ``fakeram_256x64`` (16.72 x 42 um) and 6 x ``fakeram_256x128``
       (16.72 x 84 um)
     - 14,045 um²
   * - tap cells
     - 419 um²
   * - total placed area
     - 22,964 um²
   * - width at 62%
     - 22,964 / 0.62 / 149.76 = 247.32 um, rounded up to 247.68 um
   * - outline
     - 247.68 x 149.76 um (37,093 um²), 61.9% utilized

The SRAMs alone fill 38% of the outline.

Clock gate estimate
-------------------

The estimate below was taken on paper from the synthesized netlist of run C11
before the gates were written. Of its 12,718 flops, 12,132 have a feedback
gate within three logic levels of their D pin that reads their own output
(8,893 of them AO32x1), 1,448 um² in all. The planned groups (the table
above) hold about 9,800 flops, whose feedback gates take about 1,150 um²: best
prices 583 (entries 553, owners 30), command queue 140, match unit 250, trees
100, update queue 45, hash 30 and halt mask 4. For a group with a synchronous
reset only the hold part of the gate goes, so this is an upper bound. About
170 gates (ICGx2, 0.277 um²) and their enable decodes add about 65 um².

.. list-table:: Placed utilization expected from clock gating
   :header-rows: 1

   * - item
     - run C11
     - estimate
   * - feedback gates of gated flops
     - 1,150 um²
     - 0
   * - clock gates and enable decodes
     - 0
     - 65 um²
   * - placed area (SRAMs, cells and taps)
     - 24,509 um²
     - 23,420 um²
   * - placed utilization in the frozen outline
     - 66.1%
     - 63.1%

The estimate leaves out the buffers on the enables' fan-out, which the gates
remove, and the clock, repair and hold buffers, which follow the tree and
timing. Gating alone cannot reach the 62% of the requirements: with every
feedback gate of run C11 removed at no cost, the placed area is 23,061 um²,
or 62.2%. The next causes are taken from the area by cell class of the routed
run C11, in which repair buffers take 823 um² (9,948 cells), hold buffers 152
um² and the clock tree 128 um² (``scripts/cell_classes.py``). The figure that
counts is the placed utilization of a run, not this estimate. The RTL gates
4,736 flops, fewer than the plan's 9,800, because the match unit's entry
tables, the hash's bucket words and the update queue were found to have late
enables, and the other early groups keep their load enables in this release
(section "Clock gates").

Gated share
-----------

The gated share is the number of flops behind a clock gate over all flops of
a unit, counted in the synthesized netlists before scan flops replace the
flops. At the top, the FIFOs of the pair merges, the report arbiter and the
book merge gate each entry, and the stations gate the order and register
chain buses.

.. generated block gated_mce_core

.. list-table:: Flops of ``mce_core`` behind a clock gate, by unit
   :header-rows: 1

   * - unit
     - flops
     - gated flops
     - gates
     - gated share
   * - ``u_book``
     - 4,878
     - 4,736
     - 352
     - 97.1%
   * - ``u_match``
     - 3,115
     - 0
     - 0
     - 0.0%
   * - ``u_bid_tree``
     - 1,757
     - 0
     - 0
     - 0.0%
   * - ``u_ask_tree``
     - 1,757
     - 0
     - 0
     - 0.0%
   * - ``u_cmdq``
     - 1,173
     - 0
     - 0
     - 0.0%
   * - ``u_report``
     - 634
     - 0
     - 0
     - 0.0%
   * - ``u_hash``
     - 514
     - 0
     - 0
     - 0.0%
   * - ``boundary and other``
     - 170
     - 0
     - 0
     - 0.0%
   * - ``u_regs``
     - 169
     - 0
     - 0
     - 0.0%
   * - ``u_store``
     - 58
     - 0
     - 0
     - 0.0%
   * - all
     - 14,225
     - 4,736
     - 352
     - 33.3%

Written by ``scripts/gated_share.py`` from ``build/mce_core/synth.v`` (runs C37 and T25). A flop is gated when its clock pin is driven by a clock gate.

.. end of generated block gated_mce_core

.. generated block gated_mce_cluster

.. list-table:: Flops of ``mce_cluster`` behind a clock gate, by unit
   :header-rows: 1

   * - unit
     - flops
     - gated flops
     - gates
     - gated share
   * - ``g_pair[*].u_merge``
     - 15,588
     - 15,236
     - 136
     - 97.7%
   * - ``u_arbiter``
     - 3,765
     - 3,620
     - 28
     - 96.1%
   * - ``u_dispatch``
     - 2,458
     - 2,354
     - 259
     - 95.8%
   * - ``u_book_merge``
     - 2,160
     - 2,076
     - 24
     - 96.1%
   * - ``g_station[*].u_station``
     - 864
     - 656
     - 8
     - 75.9%
   * - ``g_pair[*].g_report_hop[*].u_hop``
     - 786
     - 774
     - 6
     - 98.5%
   * - ``u_ingress``
     - 701
     - 597
     - 7
     - 85.2%
   * - ``g_pair[*].g_update_hop[*].u_hop``
     - 588
     - 576
     - 6
     - 98.0%
   * - ``u_egress``
     - 266
     - 264
     - 2
     - 99.2%
   * - ``u_control``
     - 220
     - 71
     - 2
     - 32.3%
   * - ``u_reset``
     - 14
     - 0
     - 0
     - 0.0%
   * - all
     - 27,410
     - 26,224
     - 478
     - 95.7%

Written by ``scripts/gated_share.py`` from ``build/mce_cluster/synth.v`` (runs C37 and T25). A flop is gated when its clock pin is driven by a clock gate.

.. end of generated block gated_mce_cluster

Size by unit
------------

The plan estimated about 34,000 cells for a core and 31,000 for the top, with
no split by unit. Synthesis gives the counts below, which the sign-off runs
report as ``synth_cells``. The synthesized netlists are flat, so each unit's
count is taken by instance name: registers and named cells carry their unit's
path, and every other cell is counted with the nearest register that it
feeds (``scripts/unit_cells.py``, run by ``make doc-tables``).

.. generated block units_mce_core

.. list-table:: Cells of ``mce_core`` after synthesis by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
   * - ``u_match``
     - 17,464
     - 3,115
     - 27.1%
   * - ``u_ask_tree``
     - 13,669
     - 1,757
     - 21.2%
   * - ``u_bid_tree``
     - 13,445
     - 1,757
     - 20.8%
   * - ``u_book``
     - 5,814
     - 4,878
     - 9.0%
   * - ``u_cmdq``
     - 4,013
     - 1,173
     - 6.2%
   * - ``u_hash``
     - 3,918
     - 514
     - 6.1%
   * - ``u_report``
     - 3,101
     - 634
     - 4.8%
   * - ``u_store``
     - 1,947
     - 58
     - 3.0%
   * - ``u_regs``
     - 988
     - 169
     - 1.5%
   * - ``boundary registers``
     - 175
     - 170
     - 0.3%
   * - ``unattributed``
     - 12
     - 0
     - 0.0%
   * - all
     - 64,546
     - 14,225
     - 100%

Written by ``scripts/unit_cells.py`` from ``build/mce_core/synth.v`` (runs C37 and T25). SRAMs are not counted.

.. end of generated block units_mce_core

.. generated block units_mce_cluster

.. list-table:: Cells of ``mce_cluster`` after synthesis by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
   * - ``g_pair[*].u_merge``
     - 30,797
     - 15,588
     - 52.4%
   * - ``u_arbiter``
     - 10,176
     - 3,765
     - 17.3%
   * - ``u_dispatch``
     - 5,056
     - 2,458
     - 8.6%
   * - ``u_book_merge``
     - 4,762
     - 2,160
     - 8.1%
   * - ``g_station[*].u_station``
     - 2,038
     - 864
     - 3.5%
   * - ``u_ingress``
     - 1,706
     - 701
     - 2.9%
   * - ``g_pair[*].g_report_hop[*].u_hop``
     - 1,584
     - 786
     - 2.7%
   * - ``g_pair[*].g_update_hop[*].u_hop``
     - 1,188
     - 588
     - 2.0%
   * - ``u_egress``
     - 800
     - 266
     - 1.4%
   * - ``u_control``
     - 645
     - 220
     - 1.1%
   * - ``u_reset``
     - 42
     - 14
     - 0.1%
   * - ``unattributed``
     - 17
     - 0
     - 0.0%
   * - all
     - 58,811
     - 27,410
     - 100%

Written by ``scripts/unit_cells.py`` from ``build/mce_cluster/synth.v`` (runs C37 and T25). SRAMs are not counted.

.. end of generated block units_mce_cluster

The plan's figures were taken before the units were designed, and the
difference lies mostly in storage that the design added and in the logic that
reads it:

* The book unit (``u_book``) keeps, for each side of each of the 32 books,
  the best level's price, aggregate quantity, level number, FIFO head and
  tail, and the book's owner, so that a fill starts without a level read.
  That is about 4,800 flops and two 32-way read multiplexers of 140 bits, where
  the plan counted only the best prices.
* The match unit (``u_match``) holds the lookahead of the next command and
  the write-back buffers of the posted level writes, which came with the
  pipeline of review finding R1, and the quantity arithmetic of a fill.
* Each tree (``u_bid_tree``, ``u_ask_tree``) holds the node being walked, the
  three-key compare, and the split, borrow and merge logic up to the root that
  finding R8 required.
* The hash (``u_hash``) holds the two-entry buckets of a lookup, the eight
  22-bit tag compares and the masking of an entry being deleted (finding
  R13). The command queue (``u_cmdq``) is 8 entries of the command without its
  40 reserved bits.
* In the top, the pair merges hold a capture register and 7 entries for the
  reports and for the updates of each core, about 14,300 flops, because each
  core's report and update loops run on 8 credits (section "Credits"). The
  arbiter's pair, reject and lane buffers, the book merge's buffers and the
  256-entry instrument table of the dispatch (2,304 flops) make up most of
  the rest.
* Synthesis keeps registers that are constant or equal to others, so that the
  sign-off check of the RTL can follow them. This adds cells at both levels,
  and its share was not measured apart.

No unit was cut to reach the estimate. The core's outline above and the
cluster's below follow the measured counts.

Cluster
-------

The spine takes the larger of the width that its widest cut needs on M5 and
M7 (40.8 um) and the width that its cells need (34.4 um), as the Bus plan
derives them in section "Spine width". Added to the core's width, it is rounded
up to the grid (71 steps, 40.896 um) and then by whole grid steps until the
die is a whole number of 0.054 um placement sites wide, which it is at 73
steps. The spine is therefore 42.048 um wide.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - width
     - 2 x 247.68 + 42.048 = 537.408 um
   * - height
     - 4 x 149.76 + 3 x 9.792 + 9.792 + 40 = 678.208 um
   * - bounding box
     - 537.408 x 678.208 um, 0.3645 mm²
   * - notch
     - 247.68 x 40 um, 0.0099 mm²
   * - cluster without the notch
     - 0.3546 mm²
   * - eight cores
     - 0.2967 mm²

The placed and routed cluster of the run records (Cluster routing) was built
with an earlier core view of 249.408 x 149.76 um. The same derivation gives a
spine of 42.048 um for it, and a cluster of 540.864 x 678.208 um with a notch
of 249.408 x 40 um. The cluster takes the current width when its flow is run
again on the current core view.

Pins
----

The core's 495 pins are 167 for orders and their credit, 130 for reports, 98
for updates, 73 for the ``cfg_`` port, 25 for scan, and ``clk`` and
``rst_n``. The inputs and ``clk`` lie on M4 and the outputs on M6, all on the
edge that faces the spine, and no pin comes within 1 um of either end of that
edge, which leaves 147.76 um. The cluster's pins (606) sit on the M5 tracks of
their faces, or on M4 and M6 on the notch's west face. Pins on M5 and M6 skip
the tracks under the supply straps, and the pins on the two faces of the notch
stand 0.096 um back from it, because the router takes the notch for wide
metal.

.. list-table::
   :header-rows: 1

   * - face
     - length (um)
     - pins
     - layer and pitch (um)
     - length used (um)
   * - core, edge facing the spine, inputs and ``clk``
     - 149.76
     - 223
     - M4, 0.576
     - 127.9
   * - core, edge facing the spine, outputs
     - 149.76
     - 272
     - M6, 0.512
     - 138.8
   * - notch west face (reports)
     - 40
     - 260
     - M4 and M6 in turn, 0.112
     - 28.8
   * - notch south face (orders)
     - 247.68
     - 130
     - M5, 0.192
     - 26.9
   * - south edge, foot of the spine (publisher)
     - 42.048
     - 98
     - M5, 0.192
     - 19.9
   * - north edge, west of the notch (scan and control)
     - 289.728
     - 116
     - M5, 0.288
     - 43.9
   * - north edge, head of the spine (``clk``, ``rst_n``)
     - 289.728
     - 2
     - M5, 1.92 apart
     - 1.9

The lengths used of the cluster's faces were measured on the pin places of
the routed cluster and include the steps over the straps. The core's outputs
use 94% of the 147.76 um, so the edge is nearly full, and a wider port would
need a second layer or a longer edge. The report pins use 72% of the notch's
west face.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - bound (cycles)
     - plan for the far pair
   * - ingress register to a core's input register
     - 6
     - ingress register 0, stations at pairs 0 to 3 at 1 to 4, core input
       register 5
   * - core output register to an egress register, no contention
     - 7
     - pair merge 1, stations at pairs 2 to 0 at 2 to 4, arbiter 5, egress
       register 6

The far pair lies about 0.6 mm from the head of the spine, and each station
hop is about 160 um, which takes well under a cycle on M7 with repeaters. Each
path keeps one spare cycle for the turn at the notch.

Walk path
---------

The tree walk reads one node a cycle. The next node's address goes from the
key compare straight to the SRAM address pins, with no register between. The
plan put the whole path at about 600 ps with uncertainty. Its budget and its
slack after synthesis are given in Price-level tree, section "Walk timing".
Both rest on the typical-only SRAM Liberty and are estimates.

After placement the path has less margin. In the first placement of the full
core it stood at -27 ps to -55 ps at the slow corner (estimate, record "Core
placement", run C1), behind other paths that were fixed afterwards. The later
placed and routed runs do not report it apart from the worst paths, which lie
elsewhere. The hash lookup has the same SRAM read followed by the eight 22-bit
tag compares, and ends in a register instead of at the address pins of an
SRAM.

Port paths
----------

.. list-table::
   :header-rows: 1

   * - path
     - budget (ps)
   * - ``rpt0_ready``, ``rpt1_ready`` to the egress load enables
     - 851 - 300 - 25 = 526
   * - gateway input pin to its capture register
     - 851 - 300 - 25 = 526
   * - gateway output register to its pin
     - 851 - 340 - 25 = 486
   * - publisher register to its pin, and ``book_credit`` to its register
     - 851 - 380 - 25 = 446

The 526 ps of the ready path cover the wire from the pin, the fan-out tree to
the 129 flops of each egress register and the arbiter state that depends on
the take, and the setup of those flops.

Credits
-------

A link sustains its rate when its credits cover the round trip of a credit at
that rate.

.. list-table::
   :header-rows: 1

   * - link
     - credits
     - rate
     - round trip (cycles)
     - credits in flight at that rate
   * - orders, dispatch to the far core
     - 8
     - one order every 8 cycles
     - about 12
     - 1.5
   * - reports, core to its pair merge
     - 8
     - two reports every 8 cycles
     - 3
     - 0.75
   * - updates, core to its pair merge
     - 8
     - one update every 8 cycles
     - 3
     - 0.4
   * - publisher, cluster to the publisher
     - 8
     - one update a cycle
     - 3 plus the publisher's own
     - 8 when the publisher takes 5

The order loop of the far core is 5 cycles to its input register, one to
dequeue and register the credit, about 5 back through the stations and one in
the dispatch's credit flag. The 8 credits match the depth of the command
queue. A burst of 8 commands for one core is then taken at one a cycle while
the core works through them at its rate of one every 8 cycles.

The report and update loops end in buffers of 8 entries for each core in its
pair merge, 3 cycles away. Their 8 credits are far above what the rate needs.
They let a core go on working while its pair link, the lanes or the publisher
are held up, and they let the burst of reports from an order that fills
several resting orders leave at one a cycle. The pair links to the band and to
the foot have credits of their own, sized by their number of hops, which are
given in Cluster top, section "Credit loops".

The cluster emits at most one update for each order, and one for each order of
the cluster workload, which fills at the best price. The publisher link then
runs at one update a cycle. The cluster spends one cycle from its counter to
``book_valid`` and two from ``book_credit`` back to its counter, so 8 credits
hold the full rate only if the publisher returns each credit within 5 cycles
of taking the update. A slower publisher lowers the rate and loses nothing.

Core port budgets
=================

The port budgets of the core are specified in Core port budgets.

.. include:: budgets.rst

Verification
============

The testbenches, the reference model and the sign-off runs are specified in
Verification and Cluster testbench.

.. include:: verification.rst

.. include:: verification_cluster.rst
