Cluster top
===========

The top (``mce_cluster``) joins the order gateway, the market-data publisher
and the host to the matching cores. Its logic lies in three places. The band at
the north end holds the ingress, the dispatch, the report arbiter, the egress
and the control port. The spine runs south from the band between the two
columns of cores and holds one station for each pair, with the pair's merge
beside it. The book merge sits at the spine's foot, next to the publisher port.
Pair *p* holds core 2 *p* (west) and core 2 *p* + 1 (east), and pair 0 is the
pair next to the band.

All top logic runs on ``clk`` except the front end of the control port, which
runs on ``mgmt_clk``. Every flip-flop has a synchronous reset or none. Long
links between the band, the stations and the foot are registered once at each
station, and every link that crosses the spine is credit based, so no ready
signal crosses the spine. The book merge's reset is the one net that runs
the spine's length unregistered (Resets).

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - place
     - contents
   * - reset
     - ``mce_top_reset``
     - band
     - reset synchronizers, the stretch counter of each domain and the copy
       of the main reset register for the book merge
   * - ingress
     - ``mce_top_ingress``
     - spine head
     - port capture register, skid buffer, dispatch stage, sequence counter,
       ingress register
   * - dispatch
     - ``mce_top_dispatch``
     - band, next to the spine head
     - instrument table and its lookup, order credit counters, reject credits
       and counter
   * - station
     - ``mce_top_station``
     - spine, one per pair
     - order bus, reset, a reset register for each core, order credits,
       register chain, error flag
   * - spine hop
     - ``mce_top_spine_hop``
     - spine, at each station that a pair link passes
     - one register stage of a pair link and of its credit
   * - pair merge
     - ``mce_top_pair_merge``
     - spine, beside each pair
     - report and update buffers of both cores, pair report and update links
   * - report arbiter
     - ``mce_top_report_arbiter``
     - band, next to the spine head
     - pair and reject buffers, round robin, two lane buffers
   * - egress
     - ``mce_top_egress``
     - band, at the notch's west face
     - the two report output registers
   * - book merge
     - ``mce_top_book_merge``
     - spine's foot
     - reset register, pair update buffers, publisher credits,
       ``book_valid`` and ``book_data``
   * - control port
     - ``mce_top_control``
     - band, west part
     - handshake, crossings, cluster registers, register chain master

Buffers, the instrument table and the wide pipeline registers are written
through ``mce_clock_gate`` cells, one for each entry or register group, with
the group's write condition as enable and ``scan_en`` on SE.

The buffers of the merges and the arbiter are instances of ``mce_top_fifo``.
It keeps its oldest word in a head register and the others in a ring of
entries, so no read multiplexer lies between its registers and its head. A
fall-through buffer presents an arriving word at its head in the cycle in
which it arrives, and a reader can take it in that cycle. A buffer with a
registered head presents a word from the cycle after it arrives, and it also
tells whether its head will hold a word in the next cycle. An arriving word
is always written into the free ring entry, whether it stays there or not, so
that the entry enables do not depend on the reader's decision. Empty, full
and the occupancy are registers, and their next values are prepared for each
combination of push and pop, which only select among them.

The ring's read pointer is kept one-hot, and the word can be split into
slices (parameter ``SLICES``). Each slice has its own copy of the read
pointer, of the flag that the head loads from the ring and, for a
fall-through buffer, of the empty flag, so that no select net spans the whole
word. The book merge's buffers use four slices, every other buffer one.

Order path
----------

The port capture register samples ``ord_valid`` and bits 127:40 of
``ord_data`` in every cycle, together with a copy of ``ord_ready``. The
reserved bits 39:0 are not captured, so the skid buffer, the dispatch stage,
the ingress register and the stations carry bits 127:40 of the command only,
and each core's ``ord_data[39:0]`` is tied to zero. A transfer is the AND of
the two captured bits, and it is written into the skid buffer in the next
cycle. The
skid buffer holds four commands and keeps its oldest one in slot 0, so the
dispatch reads the head straight from a register. When the head moves on,
every slot moves down by one, and the arriving command goes to the first free
slot.

Behind the skid buffer lies the dispatch stage, a register for one command
and its table entry. The table is read in the cycle in which the command moves
from the skid buffer into the stage, and the entry is stored with it. The read
address is held in registers, loaded one cycle ahead with the instrument that
will be at the skid buffer's head, so the table read starts from registers.
It is kept decoded, as one of 16 groups of entries and one of 16 entries in
each group, so the read is an AND-OR tree without an address decoder.
From the stored entry the stage knows whether the command passes on to a
core. A command passes on when its entry maps to a present core and is
enabled, or when it is a cancel of an instrument that maps to a present core.
Every other command is a cluster reject.

The ingress register takes the stage's command when its core has a credit,
or, for a cluster reject, when the reject buffer has room. The arbiter
returns a reject to the gateway as an acknowledge with status 9, the
command's sequence number and zero quantities. Commands never wait after the
ingress register. Each command taken gets the next sequence number, starting
at 0 after reset. The credit flags are registered, so the decision to take a
command starts from registers only, and the stage refills in the same cycle.
Without waits a command reaches the ingress register four cycles after it
was offered at the port (capture register, skid buffer, dispatch stage).

A table write can change the entry of the command that waits in the stage.
The stage is then marked stale, takes nothing, and reads its entry again in
the next cycle. A control read of the table uses the same read port. Its
address is loaded into the address registers, the stage takes no new
command in the cycle of the read, and the entry read is stored in a register
of the dispatch for the control port.

``ord_ready`` is a flip-flop. For the next cycle it is set when every present
core has returned its credits after reset and when

   *count* + ``ord_ready`` < 4

where *count* is the skid buffer's occupancy for the next cycle. The term
``ord_ready`` accounts for the transfer that may be in the capture register.
Both outcomes, with and without a move into the dispatch stage, are formed
from registers, and the move only selects one of them.
At one command a cycle the buffer holds one command, so the condition holds
and the port stays ready.

From the ingress register the order bus runs down the stations. Each station
registers bits 164:40 of the bus (125 bits), a valid bit for each core of its
own pair and the pairs beyond, the reset, and a reset for each core of its own
pair. The cores of pair *p* take their inputs from station *p*.

.. list-table:: Order path, cycle in which the command is in each register
   :header-rows: 1

   * - register
     - pair 0
     - pair 1
     - pair 2
     - pair 3
   * - ingress register
     - 0
     - 0
     - 0
     - 0
   * - station 0
     - 1
     - 1
     - 1
     - 1
   * - station 1
     -
     - 2
     - 2
     - 2
   * - station 2
     -
     -
     - 3
     - 3
   * - station 3
     -
     -
     -
     - 4
   * - core input register
     - 2
     - 3
     - 4
     - 5

The bound from the ingress register to a core's input register is 6 cycles,
which leaves one cycle for the turn at the notch.

Report path
-----------

Each core's reports are captured in a register of its pair merge and pass
from there into a fall-through buffer of 7 entries. The core's output pins lie
far from the merge across the spine, so they drive only the capture register
and its clock gate. The capture register and the buffer hold one report for
each of the core's 8 report credits. A captured report waits while the buffer
is full, and no report can arrive then because the core has no credit left.
The merge returns one ``rpt_credit`` pulse, from a register, for each report
that leaves the buffer. It moves one report a cycle, alternating between the
cores when both have one, into the pair link register. A core bit travels
with the report.

The pair link of pair *p* passes one spine hop at each station from *p* - 1
to 0 and ends in a buffer of the report arbiter. The arbiter's five sources
are the four pair buffers and the reject buffer, each presenting its oldest
report with fall-through. The arbiter writes up to two reports a cycle into
two lane buffers of two entries, and the egress loads each output register
from its lane buffer.

.. list-table:: Report path without contention, cycle in which the report is in each register
   :header-rows: 1

   * - register
     - pair 0
     - pair 1
     - pair 2
     - pair 3
   * - core output register
     - 0
     - 0
     - 0
     - 0
   * - capture register (merge)
     - 1
     - 1
     - 1
     - 1
   * - pair link register (merge)
     - 2
     - 2
     - 2
     - 2
   * - hop at station 2
     -
     -
     -
     - 3
   * - hop at station 1
     -
     -
     - 3
     - 4
   * - hop at station 0
     -
     - 3
     - 4
     - 5
   * - lane buffer
     - 3
     - 4
     - 5
     - 6
   * - egress register
     - 4
     - 5
     - 6
     - 7

The bound from a core's output register to an egress register is 7 cycles,
which pair 3 reaches exactly. The capture of the core's report in the merge
takes the cycle that was kept for the turn at the notch, so a floorplan that
needs that turn must take the cycle back elsewhere on the path.

Arbiter rules
~~~~~~~~~~~~~

A source is a pair buffer or the reject buffer. Each report carries a tag,
the number of its core, or ``NUM_CORES`` for a cluster reject. The arbiter
keeps, for each lane and tag, the number of reports that the lane holds in its
buffer and its egress register (at most 3), and a registered flag that is set
while the number is not zero. A count rises when the arbiter writes a report
into the lane and falls when the gateway takes it.

1. Only the head of a source can be granted, and a source gets at most one
   grant a cycle.
2. A head can go to a lane whose buffer is not full, and only when the other
   lane holds no report with its tag. The core bit of a pair buffer's head
   comes from the buffer's head register or from the arriving report.
3. A pointer gives the source priority. The first source from the pointer
   that can go to either lane is granted lane 0 if it can go there, else lane
   1.
4. The next source after it, in the same order, that can go to the remaining
   lane is granted that lane.
5. The pointer moves to the source after the last one granted.

The rules are evaluated without a chain from the first grant to the second.
Lane 0 goes to the first source from the pointer that can go to lane 0. Lane
1 goes to the first source from the pointer that can go to lane 1, or to the
second such source when the first one is also lane 0's. The pointer is kept
as a mask of the sources at or after it, and for each lane and tag a flag
that the lane has room and the other lane holds nothing of the tag is formed
from registers.

All inputs to these rules are registered, so the gateway's ready signals do
not reach the arbiter's decision. A core's reports are therefore in one lane
at a time, in the order in which its pair link delivered them, and the
gateway receives them in command order as the interface specification
requires (section Cluster behaviour). The same holds for the cluster's own
rejects.

Egress
~~~~~~

Each egress register loads from its lane buffer when its lane's ready is high
or when it is empty. ``rpt0_ready`` and ``rpt1_ready`` drive only this load
condition: the clock gate enable of the register's data, its valid bit, the
lane buffer's pop, and the held counts of rule 2. The ready ports have no
capture register because a registered ready cannot carry one report a cycle
on each lane. Their fan-out has the 526 ps that the 300 ps input delay and
the 25 ps uncertainty leave in the 851 ps cycle.

Update path
-----------

Each core's updates are captured and buffered in its pair merge in the same
way as its reports, and the merge moves one update a cycle into the pair
update link. The link of pair *p* runs south through one hop at each station
from *p* + 1 to the last and ends in a buffer of the book merge. The book
merge takes one update a cycle, round robin over the pairs, into the
``book_valid`` and ``book_data`` registers when it holds a publisher credit.

The book merge's buffers have registered heads, and the pair that sends is
chosen one cycle ahead from the heads and the credit count of the next cycle.
The choice is registered, with one copy for each quarter of ``book_data``, so
the output register loads from the head registers through an AND-OR of four
words with a registered select. An update therefore waits one cycle longer at
the foot than it would with fall-through buffers.

The publisher credit counter is 8 after reset. ``book_credit`` is captured in
a register and adds one credit. A pulse that would raise the count above 8 is
dropped and sets bit 0 of the cluster's error register. While the foot is in
reset the counter stays at 8 and pulses are ignored, so the publisher's link
logic must be reset with the cluster.

Credit loops
------------

.. list-table::
   :header-rows: 1

   * - loop
     - sender's credits
     - receiver's buffer
     - round trip (cycles)
   * - dispatch to core *c*
     - 8
     - core command queue, 8
     - set by the core
   * - core to its pair merge, reports
     - 8
     - capture register and 7 entries
     - 4 and the core's own registers
   * - core to its pair merge, updates
     - 8
     - capture register and 7 entries
     - 4 and the core's own registers
   * - pair *p* report link to the arbiter
     - 2 *p* + 2
     - 2 *p* + 2 entries
     - 2 *p* + 3
   * - pair *p* update link to the book merge
     - 2 *h* + 2
     - 2 *h* + 2 entries
     - 2 *h* + 4
   * - dispatch to the reject buffer
     - 4
     - 4 entries
     - 3
   * - book merge to the publisher
     - 8
     - publisher
     - set by the publisher

Here *h* = ``NUM_CORES`` / 2 - 1 - *p* is the number of hops on the update
link of pair *p*. The round trip of a pair link counts from the cycle in which
the merge sends to the first cycle in which the returned credit can be used:
one cycle to the merge's link register, *p* hops, the arbiter's credit
register, *p* hops back, and the registered credit flag. A link with *n*
credits and a round trip of *n* + 1 cycles carries *n* / (*n* + 1) of a report
a cycle, at least 2/3 for pair 0. The workload needs 1/2 for each pair (two
cores, two reports each per 8 cycles), and the buffer sizes are chosen to
cover this with margin while staying close to the round trip. An update link
takes one cycle more, because the book merge's buffer has a registered head.
With *n* credits and a round trip of *n* + 2 it carries *n* / (*n* + 2) of
an update a cycle, 4/5 for pair 0 and 1/2 for pair 3, which meets the
workload's need without margin.

The sender of every loop counts a credit down in the cycle it sends and up in
the cycle the returned pulse reaches it. The receiver returns one pulse for
each entry that leaves its buffer, including an entry that passes straight
through an empty buffer.

Register chain
--------------

The control port reaches the cores through the register chain, which follows
the order bus down the stations: a valid bit for each core, ``cfg_we``,
``cfg_addr`` and ``cfg_wdata``. Responses climb back through the stations.
Because one access is outstanding at a time, each station ORs the response of
its own cores, gated by ``cfg_rvalid``, into the response from the south. An
access to core *c* of pair *p* takes *p* + 1 cycles down, the core's own
answer time (at most 8 cycles), and *p* + 1 cycles up. An access to an absent
core reads 0 without using the chain.

Control port
------------

The front end runs on ``mgmt_clk``. It captures ``ctl_req``, ``ctl_we``,
``ctl_addr`` and ``ctl_wdata`` in every cycle, and drives ``ctl_ack`` and
``ctl_rdata`` from registers. The access itself is made in the main domain by
a small state machine.

``ctl_ack`` rises when the synchronized done is high while ``ctl_req`` is
high. It then stays high until ``ctl_req`` has fallen and the synchronized
done is low, whatever done does in between. While ``ctl_ack`` is high the
request register sent to the main domain is held low, so the main domain
ends the access while the host still holds ``ctl_req``. Fields that the host
changes after the acknowledge are therefore never copied, and a main reset
after the acknowledge cannot start a second access.

.. list-table:: Signals that cross between the domains
   :header-rows: 1

   * - signal
     - from, to
     - crossing
   * - request
     - management, main
     - ``mce_sync``, two stages
   * - write enable, address, write data (45 bits)
     - management, main
     - bundled with the request, copied in the main domain one cycle after
       the synchronized request is seen
   * - done
     - main, management
     - ``mce_sync``, two stages
   * - response (32 bits)
     - main, management
     - bundled with done, loaded into ``ctl_rdata`` in the cycle in which
       ``ctl_ack`` rises

The bundled fields are stable when they are sampled. The host holds the
request fields from the rise of ``ctl_req`` until ``ctl_ack`` rises, and the
front end captures them at the same edge as the request or earlier. The
main domain copies them two cycles after the synchronized request rises,
which is at least three ``clk`` edges after they last changed. The response
register is written in the cycle in which done rises and is not written again
until the next access, which cannot start before done and ``ctl_ack`` have
fallen. The management domain samples it at least one ``mgmt_clk`` cycle
later, after the synchronizer. The bundled paths must each arrive within one
``clk`` period, which the timing constraints give as a maximum delay.

The state machine waits for the synchronized request, copies the fields, makes
the access, raises done, and lowers done when the request has fallen. Done is
cleared only by the falling request, not by the main reset, and an access
starts only while done is low. A main reset that comes after done has risen,
but before the acknowledge has taken the request away, therefore leaves the
access finished. A table read shares the table's read port with the dispatch
and returns its data two cycles after the read strobe, because both the read
address and the data read are registers. The read and write strobes of the
table are registers set from the copied fields. A core access is sent down the
register chain and completes when the response returns. Core accesses wait
until 16 cycles after the main reset ends, so that every core has left its
reset, which trails the band by the station pipeline and the core's boundary
register (5 cycles for the far pair). If the request falls before the access
completes, the access is finished inside the main domain but done is not
raised, and the state machine returns to idle. An access that was abandoned
after it reached the main domain can still take effect.

The cluster registers and their addresses are given in the interface
specification (section Control port). The error register's bit 0 is set by
the book merge's overflow pulse, which reaches the band through one register
in each station.

Resets
------

**Main domain.** ``rst_n`` passes a two-stage ``mce_sync``. Its output is the
early reset, which clears the ``ord_ready`` register, and it starts a counter
that holds the main reset register low until 16 cycles after the synchronized
reset has risen. The band's logic uses the main reset register, so
``ord_ready`` is already low in the first cycle in which the ingress is in
reset. Each station registers the reset from the station north of it, so
station *p* is in reset *p* + 1 cycles after the band and leaves it *p* + 1
cycles after the band does. A station's reset register drives the
station's own registers, its pair merge, the hops at that station and the
next station. Each core has a reset register of its own in its station,
loaded from the same input as the station's register and placed with that
core's order bus registers. The core's ``rst_n`` pin then sees the same
light driver as its order inputs, as the core port budget assumes (Core port
budgets). The core captures ``rst_n`` in a boundary register, so the logic of
the cores of pair *p* is in reset *p* + 2 cycles after the band and leaves it
*p* + 2 cycles after the band does.

The book merge has a reset register of its own at the spine's foot. It is
loaded from a copy of the main reset register, which the band keeps for it
alone, so the book merge is in reset one cycle after the band and leaves it
one cycle after the band does, as station 0, for any number of pairs. The
publisher port's valid register clears from the copy itself, one cycle ahead
of the rest of the book merge, so the last update of the traffic before the
reset leaves by the fourth rising edge of ``clk`` after ``rst_n`` falls, and
by the fifth when the synchronizer captures the fall one edge late. The copy's
net runs the length of the spine (about 0.6 mm) in one cycle,
with repeaters and no station register, and the register at the foot drives
the book merge's own reset tree. Updates that reach the foot before the
last station is in reset are dropped by the buffers in reset, and the link
credits that they took are restored when the pair merges and hops leave
reset, after the book merge.

The reset of every unit lasts at least 17 cycles. A report, update or credit
moves at most one station a cycle, as does the reset front, so anything in
flight when the reset starts reaches a unit that is already in reset and is
lost. The longest path runs from the band to the far pair and back. With four
pairs the reset front reaches the far cores' logic after 5 cycles (four
stations and the core's boundary register). A report that a far core sends in
its last cycle before that reaches the band's lane buffer 6 cycles later, and
an order credit reaches the dispatch's credit flags after 5, so the round trip
takes at most 11 cycles, within the band's reset of at least 17 cycles. Such a
report or credit is in fact already dropped at the far pair's merge or
station, which entered reset one cycle before the core's logic. No credit or
report from before the reset reaches the restarted top, and the credit
counters start from their reset values (zero order credits, full link and
publisher credits). After the reset each core clears its hash and returns its
8 order credits, and ``ord_ready`` rises when every present core has done so.

.. list-table:: Main reset sequence
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``rst_n`` falls
   * - 1 to 2
     - synchronizer
   * - 2
     - early reset low, ``ord_ready`` low from cycle 3
   * - 3
     - band in reset
   * - 4
     - ``book_valid`` low, book merge in reset
   * - 3 + *p* + 1
     - station *p*, its pair merge and hops, and the ``rst_n`` pins of its
       cores in reset
   * - 3 + *p* + 2
     - logic of the cores of pair *p* in reset
   * - *r* + 2
     - synchronized reset rises (``rst_n`` rose at cycle *r*)
   * - *r* + 19
     - band leaves reset
   * - *r* + 20
     - book merge leaves reset
   * - *r* + 19 + *p* + 1
     - station *p* leaves reset
   * - *r* + 19 + *p* + 2
     - logic of the cores of pair *p* leaves reset
   * - about 256 cycles later
     - cores return their credits, ``ord_ready`` rises

Each reset input must stay low for at least two cycles of its domain's clock
to be seen by its synchronizer.

**Management domain.** ``mgmt_rst_n`` passes a two-stage ``mce_sync`` on
``mgmt_clk`` and is stretched by four cycles. It clears the captured request,
``ctl_ack`` and ``ctl_rdata``. The stretch lets a done that was already in the
acknowledge synchronizer flush out before the front end restarts. The main
domain sees the request fall and abandons the access as described above. The
books, the instrument table and the counters keep their state.

**Both.** A control access made while the main domain is in reset stays
pending, because the state machine is held idle. It completes after the main
reset ends. A main reset after the fields were copied and before done rose
cuts the access, and the state machine makes it again with the same fields
when the reset ends, because the request is still high. Such a write is made
once or twice and takes effect after the reset. A main reset after done rose
starts nothing, because done outlasts the reset, and ``ctl_ack`` stays high
until ``ctl_req`` falls. Either way the host sees one acknowledge.

Scan
----

The flow inserts scan. In the RTL, ``scan_in`` is unused and ``scan_out`` is
zero. Each core's ``scan_in`` is tied to zero, and its ``scan_en`` is driven
from the top's ``scan_en`` port, which also drives the SE input of every clock
gate of the top.

Cores 0 to 3 are instances ``u_core0`` to ``u_core3`` of the top. Cores 4 and
5 are built only when ``NUM_CORES`` is 6 or 8 and lie in the generate block
``g_pair2_cores`` (``g_pair2_cores.u_core4``), and cores 6 and 7 only when it
is 8, in ``g_pair3_cores``.

Size
----

.. list-table:: Synthesis of the top alone, cores as black boxes, ``NUM_CORES`` = 8
   :header-rows: 1

   * - item
     - count
   * - flip-flops
     - 27,408
   * - clock gates
     - 478
   * - all cells, cores excluded
     - 58,639

The figures come from the flow's synthesis, with the cores as hardened
blocks, before placement and buffering. The count of clock gates is that of
run T17, with the nine gates of release 1.2 (469 before), and the other
counts are of the earlier synthesis; T17's synthesis reports 57,695 cells. Storage accounts for most of the
flip-flops: a capture register and 7 entries for the reports and the same for
the updates of each core (14,336),
the arbiter's pair, reject and lane buffers (3,620), the book merge's buffers
(1,920) and the instrument table (2,304).
