Interface
=========

Albite-MCE is the matching cluster of the exchange matching chip. It takes
order commands from the order gateway, matches them in eight price-time
matching cores (``mce_core``) and returns acknowledge and execution reports to
the gateway and top-of-book updates to the market-data publisher. This
document gives what is seen at the ports of the cluster (``mce_cluster``) and
of one core, and the registers behind the control port. Bit fields are also
defined in ``rtl/mce_pkg.sv``, which the RTL, the testbenches and the
reference model share.

Every transfer is on the rising edge of ``clk`` unless stated otherwise. All
numbers are unsigned. A field marked reserved is ignored on input and driven
as zero on output.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 851 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low, synchronized inside
   * - ``ord_valid``, ``ord_data``
     - in
     - 1, 128
     - ``clk``
     - order command from the gateway
   * - ``ord_ready``
     - out
     - 1
     - ``clk``
     - the cluster takes ``ord_data`` in a cycle where both are high
   * - ``rpt0_valid``, ``rpt0_data``, ``rpt1_valid``, ``rpt1_data``
     - out
     - 1, 128
     - ``clk``
     - two report lanes to the gateway
   * - ``rpt0_ready``, ``rpt1_ready``
     - in
     - 1
     - ``clk``
     - the gateway takes a lane's report in a cycle where valid and ready are high
   * - ``book_valid``, ``book_data``
     - out
     - 1, 96
     - ``clk``
     - top-of-book update to the publisher, one per cycle where valid is high
   * - ``book_credit``
     - in
     - 1
     - ``clk``
     - one credit returned in each cycle where it is high
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 10 ns, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low, synchronized inside
   * - ``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``
     - in
     - 1, 1, 12, 32
     - ``mgmt_clk``
     - control request
   * - ``ctl_ack``, ``ctl_rdata``
     - out
     - 1, 32
     - ``mgmt_clk``
     - control acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 17, 17
     -
     - scan shift enable and chains (mode ``shift`` only)

The cluster is built with the parameter ``NUM_CORES`` (4, 6 or 8, default 8).
Core *c* holds the books of instruments 32 *c* to 32 *c* + 31 after reset.

Order commands
--------------

.. list-table:: ``ord_data`` (and bits 127 to 0 of a core's ``ord_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:125
     - opcode
     - 1 new, 2 cancel, 3 modify; every other value is rejected
   * - 124
     - side
     - 0 buy (bid), 1 sell (ask)
   * - 123:116
     - instrument
     - 0 to 255
   * - 115:84
     - order ID
     - unique among the resting orders of one core
   * - 83:68
     - price
     - limit price in ticks
   * - 67:52
     - quantity
     - new: order quantity; modify: new open quantity; cancel: ignored
   * - 51:40
     - participant
     - echoed in the acknowledge and stored with a resting order
   * - 39:0
     - reserved
     -

Reports
-------

Each lane carries acknowledge and execution reports, told apart by bits
127 to 125.

.. list-table:: Acknowledge report (type 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:125
     - type
     - 1
   * - 124
     - side
     - the command's side
   * - 123:116
     - instrument
     - the command's instrument
   * - 115:84
     - order ID
     - the command's order ID
   * - 83:80
     - status
     - outcome, from the table below
   * - 79:64
     - quantity
     - open quantity left resting (resting, modified), quantity removed (cancelled), else 0
   * - 63:48
     - filled
     - quantity executed by this command
   * - 47:16
     - sequence
     - the command's ingress sequence number
   * - 15:4
     - participant
     - the command's participant
   * - 3:0
     - reason
     - for status 4, the reject code that stopped the remainder from resting; else 0

.. list-table:: Execution report (type 2)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:125
     - type
     - 2
   * - 124
     - side
     - the aggressor's side
   * - 123:116
     - instrument
     - the aggressor's instrument
   * - 115:84
     - aggressor ID
     - the incoming order
   * - 83:52
     - resting ID
     - the resting order that traded
   * - 51:36
     - price
     - the resting level's price
   * - 35:20
     - quantity
     - traded quantity
   * - 19:4
     - resting open quantity
     - the resting order's open quantity after this execution (0: it left the book)
   * - 3:0
     - reserved
     -

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - resting
     - accepted, the open quantity rests in the book
   * - 1
     - filled
     - accepted and fully executed
   * - 2
     - cancelled
     - the order left the book
   * - 3
     - modified
     - the order was changed (in place or moved)
   * - 4
     - remainder dropped
     - executions stand, the remainder could not rest (reason in bits 3:0)
   * - 5
     - halted
     - the book is halted for new orders and modifies
   * - 6
     - book in use
     - the book holds orders of another instrument
   * - 8
     - bad opcode
     -
   * - 9
     - instrument
     - the instrument is disabled or maps to no present core
   * - 10
     - duplicate ID
     - the order ID rests in this core already
   * - 11
     - hash full
     - all eight hash candidates of the ID are taken
   * - 12
     - store full
     - 1,024 orders rest in this core
   * - 13
     - no level
     - the order needs a new price level and 256 are in use on its side
   * - 14
     - unknown ID
     - no resting order of this ID in this book
   * - 15
     - bad field
     - zero quantity, or a modify whose side differs from the order's

Codes 5 and above are rejects. A reject changes nothing in the book.

Top-of-book updates
-------------------

.. list-table:: ``book_data`` (and a core's ``upd_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95:88
     - instrument
     - the command's instrument
   * - 87:72
     - bid price
     - best bid, 0 when the bid side is empty
   * - 71:46
     - bid quantity
     - open quantity at the best bid, 0 when empty
   * - 45:30
     - ask price
     - best ask, 0 when the ask side is empty
   * - 29:4
     - ask quantity
     - open quantity at the best ask, 0 when empty
   * - 3:0
     - reserved
     -

Matching rules
--------------

Each core holds 32 books, each with a bid and an ask side. A side is a set of
price levels, and each level is a FIFO of resting orders in arrival order. The
best bid is the highest bid price and the best ask the lowest ask price. A core
holds at most 1,024 resting orders and at most 256 levels on each side, shared
by its 32 books.

Every command produces exactly one acknowledge report. Each execution produces
one execution report. The executions of a command come before its
acknowledge, in the order in which they happened. A command that leaves a
different best price or best quantity on either side of its book produces one
top-of-book update after it completes; a reject produces none.

A command for a disabled instrument, or for one mapped to an absent core, is
answered by the cluster with status 9 before it reaches a core (see Cluster
behaviour). In a core, a command is checked in this order, and the first
failing check gives the reject:

1. opcode is new, cancel or modify (else 8);
2. quantity is not zero, for new and modify (else 15);
3. the book is not halted, for new and modify (else 5);
4. the book is empty or belongs to the command's instrument (else 6);
5. new: the order ID is not resting in this core (else 10); cancel and modify:
   an order of that ID rests in this book (else 14), and for modify its side
   is the command's side (else 15).

A book belongs to the instrument of the last accepted command for it. This
stops an instrument that is remapped onto a book from trading against orders
of the instrument that used the book before.

**New.** The order first trades against the opposite side while it crosses
(a buy while the best ask is at or below its price, a sell while the best bid
is at or above it). Each trade takes the head order of the best level, for the
smaller of the two open quantities, at the level's price. A resting order with
no open quantity left leaves the book, and an empty level is removed. Any
remainder then rests at the tail of its price level on its own side.

Whether the remainder can rest is decided from the state before the command:
the ID needs a free entry among its eight hash candidates (else 11), the core
needs fewer than 1,024 resting orders (else 12), and the price needs an
existing level or one of the 256 to be free on its side (else 13). If one is
missing the order still trades. An order that trades nothing is then rejected
with that code. An order that trades part is acknowledged with status 4, the
quantity executed in ``filled`` and the code in ``reason``.

**Cancel.** The order leaves the book, and an empty level is removed. The
acknowledge gives status 2 and the removed quantity.

**Modify.** At the same price with an open quantity not above the present
one, the open quantity is lowered in place and the order keeps its place in
time. Otherwise the order leaves its level and is entered again as a new order
with the same ID, the command's price, quantity and participant, and the
command's sequence number, so it loses its place. Before anything changes,
the new price is checked for a level as for a new order, on the state before
the command (else 13, with the old order left as it was). The moved order may
trade as an aggressor. The acknowledge gives status 3 with the open quantity
now resting, or status 1 if it traded in full.

Order-ID hash
-------------

The hash decides when an ID is rejected with code 11, so its functions are
part of the interface. For an order ID with bytes B0 (bits 7:0) to B3, and
``rotl(x, n)`` the 8-bit left rotation:

.. list-table::
   :header-rows: 1

   * - bank
     - bucket index
   * - 0
     - B0 ^ B1 ^ B2 ^ B3
   * - 1
     - B0 ^ rotl(B1, 1) ^ rotl(B2, 2) ^ rotl(B3, 3)
   * - 2
     - B0 ^ rotl(B1, 3) ^ rotl(B2, 6) ^ rotl(B3, 1)
   * - 3
     - B0 ^ rotl(B1, 5) ^ rotl(B2, 2) ^ rotl(B3, 7)

An entry holds a 22-bit tag, bits 21:0 of the ID (a tag of zero is stored
as one, because an all-zero entry is empty), and the order's slot. A tag match
is confirmed against the full ID in the order store. Each bucket holds two
entries, so an ID has eight candidates. A new entry goes
to the bank whose candidate bucket holds the fewest entries when the entry is
written, after the command's own executions, the lowest bank on a tie. Whether
a free candidate exists at all is decided on the state before the command, as
for the other resources. An entry leaves when its order leaves the book. A modify that moves
an order keeps its entry.

Core ports
----------

Every core input and output is registered inside the core.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock; reset, active low, synchronous
   * - ``ord_valid``, ``ord_data``
     - in
     - 1, 165
     - one command in each cycle where valid is high: bits 127:0 the command, 132:128 the book index, 164:133 the sequence number
   * - ``ord_credit``
     - out
     - 1
     - one command-queue entry freed
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 128
     - one report in each cycle where valid is high
   * - ``rpt_credit``
     - in
     - 1
     - one report credit returned
   * - ``upd_valid``, ``upd_data``
     - out
     - 1, 96
     - one top-of-book update in each cycle where valid is high
   * - ``upd_credit``
     - in
     - 1
     - one update credit returned
   * - ``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - register access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - one response to each access, in order; read data, 0 for a write
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan

The links are credit based. The sender of orders holds 8 credits (the
command queue's depth) and sends only with a credit. A core starts with 8
report credits and 8 update credits after reset and sends only with a credit.
A core answers every register access within 8 cycles, and the sender keeps at
most one access outstanding.

After ``rst_n`` ends, a core clears its hash in 256 cycles and then pulses
``ord_credit`` 8 times. A command that arrives while the queue is full is
dropped and sets the sticky error bit 0.

Reports of one core leave in the order of its commands, as do its updates.

Cluster behaviour
-----------------

**Ingress.** An order is taken when ``ord_valid`` and ``ord_ready`` are high.
The gateway may lower ``ord_valid`` or change ``ord_data`` in a cycle in which
``ord_ready`` is low. Each order that leaves the ingress skid buffer gets the
next sequence number, starting at 0 after reset. The dispatch table maps its
instrument to a core and book. A new, modify or invalid command for a disabled
instrument, or one mapped to an absent core, is answered by the cluster itself
with status 9. A cancel for a disabled instrument is passed on, so that its
book can be emptied. ``ord_ready`` is low in every cycle in which the main
domain is in reset (see Resets) and rises only after every present core has
returned its credits.

**Reports.** Lane 0 and lane 1 each carry at most one report a cycle. The two
lanes never hold reports of the same core at once, and a report of a core is
presented only after the core's older reports have been taken. The gateway
therefore receives each core's reports in command order when it orders the
reports that it takes by cycle, with lane 0 before lane 1 within a cycle. The
cluster's own rejects keep their order among themselves in the same way. The
order between reports of different cores is free, and so is the order between
a cluster reject and a core's report.

``rpt0_ready`` and ``rpt1_ready`` are used in the cycle in which they arrive.
A lane's valid stays high with its data unchanged until the report is taken.

**Updates.** ``book_valid`` is high for one cycle for each update. The cluster
holds 8 publisher credits after reset, sends only with a credit and gets one
back for each ``book_credit`` pulse. A pulse that would take the count above 8
is not counted and sets error bit 0. The publisher's link logic must be reset
together with the cluster, and never without it, and must return no credit for
updates that it held before that reset. One update a cycle is carried only if
the publisher returns each credit within 5 cycles of the update, since the
cluster's own part of the credit loop takes 3. Updates of one core keep their
order.

**Latency.** From the ingress register to a core's input register an order
takes at most 6 cycles. From a core's output register to an egress register a
report takes at most 7 cycles when no other report competes for its path.

Control port
------------

The host starts an access by driving ``ctl_we``, ``ctl_addr`` and
``ctl_wdata`` and raising ``ctl_req``, and holds them until ``ctl_ack`` rises.
``ctl_rdata`` is valid while ``ctl_ack`` is high. The host then lowers
``ctl_req``, and the cluster lowers ``ctl_ack``. An access made while the main
domain is in reset completes after that reset ends.

.. list-table:: Cluster registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000 to 0x0FF
     - dispatch table entry of instrument *addr*
     - read, write
     - 2:0 core, 7:3 book, 8 enable
   * - 0x100
     - information
     - read
     - 3:0 ``NUM_CORES``
   * - 0x101
     - sequence
     - read
     - the next sequence number
   * - 0x102
     - rejects
     - read
     - commands answered with status 9
   * - 0x103
     - status
     - read
     - bit *c*: core *c* has returned its credits
   * - 0x104
     - errors
     - read, write 1 to clear
     - 0: a ``book_credit`` pulse beyond 8 credits
   * - 0x800 to 0x9FF
     - core registers
     - as below
     - bits 8:6 core, 5:0 register; 0 for an absent core

Every other address reads 0 and ignores writes. Bits that a register's row
does not list, in this table and in the core registers below, read 0 and are
ignored on write. After reset the dispatch table holds core *i* / 32 and book
*i* mod 32, enabled, for each instrument *i* of a present core, and disabled
entries for the rest.

.. list-table:: Core registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - halt
     - read, write
     - bit *b* halts book *b* for new orders and modifies
   * - 0x01
     - status
     - read
     - 10:0 resting orders, 19:11 bid levels, 28:20 ask levels, 31 ready
   * - 0x02
     - commands
     - read
     - commands completed
   * - 0x03
     - fills
     - read
     - execution reports sent
   * - 0x04
     - rejects
     - read
     - commands rejected
   * - 0x05
     - errors
     - read, write 1 to clear
     - 0 command queue overflow, 1 report credit overflow, 2 update credit overflow
   * - 0x06
     - book select
     - read, write
     - 4:0 the book that register 0x07 shows
   * - 0x07
     - book information
     - read
     - 7:0 owning instrument, 8 bids rest, 9 asks rest

Counters wrap at 2^32. A read made after a command's acknowledge has been
taken counts that command and its executions. Every other address reads 0 and
ignores writes. The level counts of register 0x01 follow the tree work of a
command, which can end up to 64 cycles after its acknowledge, so a read that
must see them settled is made at least 64 cycles after the last acknowledge.

Resets
------

``rst_n`` resets the whole main domain: books, dispatch table, counters,
credits and the sequence number. It is asynchronous and passes a two-stage
synchronizer, so the domain enters reset at most 3 ``clk`` cycles after
``rst_n`` falls, and ``ord_ready`` is low from that cycle on. An order taken
in the cycles between is lost with the rest of the traffic in flight. Inside,
the reset is held for at least 16 cycles after the synchronized ``rst_n``
rises, longer than the path to the farthest core and back, so that no credit
or report from before the reset reaches the restarted top. Reports and updates
of the traffic before the reset can still leave at the first five rising edges
of ``clk`` after ``rst_n`` falls, and none leaves after that until new
commands are taken. Each reset input must stay low for at least two cycles of
its own clock.

``mgmt_rst_n`` resets only the control port's front end and its
synchronizers. The books, the dispatch table and the counters keep their
state. By the fifth rising edge of ``mgmt_clk`` after ``mgmt_rst_n`` falls,
``ctl_ack`` and ``ctl_rdata`` are 0. The host must hold ``ctl_req`` low while
``mgmt_rst_n`` is low. An access in progress is abandoned: a write that has
already crossed into the main domain still takes effect, so its outcome is
not defined, and no acknowledge is given. The host must wait for ``ctl_ack``
to be low before it starts the next access.

A main reset gives an access in progress exactly one acknowledge, and its
effect depends on how far the access had gone inside the cluster. Before the
main domain has copied the access's fields, the access waits and is made after
the reset ends. After the copy and before the access is done, the access is
made again with the same fields after the reset ends, so a write takes effect,
possibly twice. After the access is done, nothing more happens. ``ctl_ack``
stays high until ``ctl_req`` falls, and fields that the host changes after
``ctl_ack`` rises are not taken. A write made before the reset to the dispatch
table or a core register is then overwritten by the reset itself.

At power-up, ``mgmt_rst_n`` must be low for at least five rising edges of
``mgmt_clk`` before ``rst_n`` rises. The front end's reset is synchronous,
and until it has acted the main domain can take the front end's power-up
state as an access, such as a write of random data to the dispatch table or
a halt mask.

No port accepts a transfer while the logic behind it is in reset.
