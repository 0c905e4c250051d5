Matching core
=============

The matching core ``mce_core`` holds 32 books and executes one command at a
time in a short sequence of lookup, decision and execution steps. The slow
part of most commands is the price-level tree, so the core does not wait for
tree requests whose answer it does not need. Level record writes, inserts of
new levels and deletes of empty levels are posted to the tree, and a later
command of another book starts while they complete. The two trees
(``u_bid_tree`` and ``u_ask_tree``) are described in the section
"Price-level tree".

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
     - job
   * - command queue
     - ``mce_core_cmdq``
     - flops
     - 8 commands, one ``ord_credit`` pulse per dequeue, the first 8 credits after the hash clear
   * - order-ID hash
     - ``mce_core_hash``
     - ``u_hash_bank0`` to ``u_hash_bank3`` (256x64)
     - lookup, insert and delete of ID entries, hash clear after reset
   * - order store
     - ``mce_core_store``
     - ``u_store_bank0`` to ``u_store_bank3`` (256x128)
     - one word per resting order, slot allocator
   * - book state
     - ``mce_core_book``
     - flops
     - best bid and best ask of each book, owner instrument of each book
   * - match unit
     - ``mce_core_match``
     - flops
     - command sequence, matching, tree requests, completion of posted requests
   * - report formatter
     - ``mce_core_report``
     - flops
     - report queue (4 entries) and update queue (4 entries) with credit counters; the match unit assembles the words
   * - core registers
     - ``mce_core_regs``
     - flops
     - registers behind ``cfg_``

Every input port is registered before use and every output port is driven
by a flop. ``scan_in`` is unused and ``scan_out`` is zero in RTL, because the
scan chains are stitched by the flow.

Word layouts
------------

An order store slot number is 10 bits. Bank ``slot[1:0]`` holds the slot at
address ``slot[9:2]``.

.. list-table:: Order word (256x128 store banks)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - order ID
   * - 47:32
     - open quantity
   * - 59:48
     - participant
   * - 91:60
     - sequence number
   * - 101:92
     - next slot in the level (valid unless the order is the level's tail)
   * - 111:102
     - previous slot in the level (valid unless the order is the level's head)
   * - 119:112
     - level record index
   * - 120
     - side (0 bid, 1 ask)
   * - 125:121
     - book
   * - 127:126
     - zero

The order's price is not stored. A modify finds out whether its price is
unchanged by comparing the level index of its tree search with the order's
level index.

A free slot holds the free-list link: bits 9:0 the next free slot and bit 10
set when that link is valid. The allocator keeps the list head and, once it
has been read, the head's link in flops, so an allocation never waits for a
read. Slots above the high-water mark have never been used and need no link.
The head's link is read in a cycle in which the match unit leaves the store
idle.

.. list-table:: Hash bucket (256x64 hash banks)
   :header-rows: 1

   * - bits
     - field
   * - 31:10
     - entry 0 tag, ``ID[31:10]``, a computed zero stored as one
   * - 9:0
     - entry 0 slot
   * - 63:42
     - entry 1 tag
   * - 41:32
     - entry 1 slot

An all-zero entry is empty. A new entry takes entry 0 of the chosen bucket
when it is empty, else entry 1. The level record layout is the tree's (head
slot, tail slot, aggregate quantity and leaf index).

.. list-table:: Best entry of one side of one book (flops)
   :header-rows: 1

   * - field
     - bits
   * - valid
     - 1
   * - price
     - 16
   * - aggregate quantity
     - 26
   * - level record index
     - 8
   * - head slot
     - 10
   * - tail slot
     - 10

The head and tail slots copy the best level's record, so that a fill or a
rest at the best price needs no level record read. Every change to the best
level writes the record and the flops in the same step.

Command sequence
----------------

A command is dequeued when the queue is not empty, the hash is clear, no hash
delete is in flight and no posted request of its book is pending. In the
dequeue cycle the hash banks are read at the four bucket indices of the
command's ID, and the order store reads the head order of the opposite best
level, whose slot is held in the best flops. The next cycle (lookup)
registers the tag compare and the head order, and evaluates reject checks 1
to 4. The cycle after that (check) either rejects, or starts the
confirmation of tag hits, or makes the decision.

Each tag hit is confirmed by reading its slot and comparing the full ID
(and, for cancel and modify, the book), one hit a cycle, lowest entry first.

The decision uses the state before the command. For a new order that does
not cross, the level at its price is known without a tree search in two
cases: a price better than the own best needs a new level, and a price equal
to the own best joins the best level, whose record is in the flops. Only a
price behind the best searches the tree (FIND). A modify always searches the
tree at its new price.

The match unit then runs one of the following:

- fill: trade against the prefetched head order, write the order or its free
  link, post the level write, update the best flops, send the execution
  report, and repeat with the next head order while the order crosses;
- rest at an existing level: read and rewrite the old tail order, write the
  new order, post the level write;
- rest at a new level: write the new order and post the INSERT;
- cancel: read the order's level record, rewrite the previous and next
  orders, post the level write or the level DELETE, delete the hash entry,
  free the slot;
- modify in place: write the order, read the level record and post its write;
- modify moved: unlink as for a cancel but keep the slot and the hash entry,
  then fill and rest as a new order with the same slot.

The acknowledge is queued in the last cycle, and the next command is
dequeued in that same cycle when it may go.

Posted requests
---------------

Level writes need no answer. Each side has a one-entry level write buffer,
which is passed to the tree as soon as the tree is idle and the side has no
pending request.

Each side can also hold one pending request of the following kinds, with its
book:

- an INSERT of a new level for a resting order. The order word is written at
  once with the level index left open, and the best flops get the new price
  and quantity at once if the price is better. When the tree answers, the
  completion rewrites the order word with the level index and, if the level
  became the best, the best level index;
- a DELETE of a level that a fill emptied when the order has no quantity
  left, or that a cancel emptied. When the emptied level was the best, the
  best entry is cleared as the DELETE is posted. When the tree answers with a
  successor of the same book, the completion reads its level record
  (READ_LEVEL) and writes the best entry from it. A cancel that empties a
  level behind the best leaves the best entry as it is, and its completion
  only frees the side.

The acknowledge of a command whose update depends on a pending DELETE
reserves an entry in the update queue in command order. The completion fills
the entry with the update, or drops it when the top of book is unchanged.
The update queue sends entries in order and waits at a reserved entry, so
updates keep the order of their commands.

A fill that empties a level while the order still has quantity, a modify
that empties its old level, and a second request on a side that already has
one pending are not posted. The match unit waits for those answers itself.

Hazards and ordering rules
--------------------------

Only one command is between its dequeue and its acknowledge at a time, and
all its store and hash accesses are issued in that interval. The core
therefore keeps no scoreboard of read words. The overlap is limited to the
posted requests of older commands, and the following rules cover it.

1. A command whose book has a pending request is not dequeued until the
   request has completed. Commands of other books never read the pending
   book's best flops, its orders or its levels.
2. A tree request of the match unit is issued only when the side has no
   pending request, its level write buffer is empty and the tree is idle.
   The tree serves requests in order, so a FIND sees every change of an older
   command, and no older split, merge, borrow or free can follow a younger
   search. A search is used at once and never kept across another request
   on that side.
3. The completion of a pending request takes the store write port and the
   best-flop write port for one cycle. It does so only in a cycle where the
   match unit does not use SRAM read data of the previous cycle (lookup,
   confirmation compare, head order capture, and the three read-then-write
   steps of appends and unlinks). The match unit holds in that cycle.
4. The hash lookup of a command starts only after the older command's hash
   deletes have written their buckets. The hash unit keeps the four candidate
   buckets read by the lookup and applies the command's own deletes to them,
   so the insert of a remainder after fills places the entry in the bucket as
   it is then.
5. The level count for reject 13 is taken when the side has no posted
   request, or when fewer than 255 levels are in use. A pending INSERT adds
   at most one level, and a pending DELETE can only lower the count.
6. The order word of a pending INSERT is written with its ID before the
   acknowledge, so a later new order with the same ID is rejected with code
   10. Every other reader of that word is a command of the same book.

Two cases were raised against this pipeline in review. In the first, a
younger command finishes its tree search at a leaf, an older command then
merges or frees that leaf, and the younger command inserts into a freed
node. Rule 2 excludes it: a search is issued only after every older request
on the side has been answered, and it is used before any other request on
that side. The hash form of the same case (a filled order's bucket, known
only once its ID has been read) is excluded by rule 4, because that bucket is
written before the next lookup starts. In the second case a stream of
modifies, each moving a lone order to a new price, needs more than 8 cycles
a command. This design does not meet 8 cycles for that stream. The cycle
counts below give the figures.

Cycle counts
------------

The counts are the issue interval, from the dequeue of a command to the
dequeue of the next, when no older request is pending, the report and update
credits do not run out, and a cancel or modify finds its order at its first
tag hit. Tree latencies are counted from the cycle in
which the tree takes the request to its response pulse (F for FIND, I for
INSERT, D for DELETE, 2 for READ_LEVEL and WRITE_LEVEL). A tree round trip in
the match unit costs the latency plus 2 cycles. With the tree of this
release, F averaged 5.8, I 6.3 and D 7.1 in the workload run below.

.. list-table::
   :header-rows: 1

   * - command class
     - cycles
     - tree requests
   * - reject 5, 6, 8 or 15 (checks 1 to 4)
     - 3
     - none (a FIND may have been started)
   * - reject 14 (no order of that ID in the book)
     - 3, and 1 more per tag hit examined
     -
   * - reject 10 at the first tag hit
     - 5
     -
   * - new, fills part of the head order
     - 4
     - WRITE_LEVEL, posted
   * - new, fills the head order, the level keeps orders
     - 6
     - WRITE_LEVEL, posted
   * - new, fills the head order and empties the level
     - 6
     - DELETE and READ_LEVEL, completed in the background (the side is busy for D + 7 cycles)
   * - new, rests at a new level better than the best
     - 4
     - INSERT, completed in the background (the side is busy for I + 3 cycles)
   * - new, rests at the best price
     - 7
     - WRITE_LEVEL, posted
   * - new, rests at an existing level behind the best
     - 9 + F
     - FIND, WRITE_LEVEL
   * - new, rests at a new level behind the best
     - 6 + F
     - FIND, INSERT in the background
   * - cancel that empties its level
     - 13
     - READ_LEVEL, DELETE in the background (and READ_LEVEL if the level was best)
   * - cancel that leaves orders in its level
     - 16 (head or tail order) or 17 (order in the middle)
     - READ_LEVEL, WRITE_LEVEL
   * - modify in place
     - 10 + F
     - FIND, READ_LEVEL, WRITE_LEVEL
   * - modify moved
     - cancel part, then the fill and rest parts
     - FIND, READ_LEVEL, DELETE or WRITE_LEVEL, then as a new order

Splits and merges do not change these counts: they add to I and D, which the
match unit does not wait for when the request is posted. A command that must
use a side with a pending request waits for its completion, so a run of
commands on one side is bounded by that side's tree. A fill that moves on to
a second level, and a modify that empties its old level, wait for the DELETE
(D + 2) and, for the next best level, READ_LEVEL (4 more cycles).

A moved modify costs about 35 cycles with the tree of this release, and a
stream of them stays far above 8 cycles per command.

SRAM accesses
-------------

.. list-table::
   :header-rows: 1

   * - command class
     - hash banks
     - order store
     - level records and tree
   * - every command
     - 1 read of all 4 banks
     - 1 read of the opposite head order, when one exists; 1 read per tag hit examined
     -
   * - each trade, head order keeps quantity
     -
     - 1 write
     - 1 write
   * - each trade, head order leaves
     - 1 read of all 4 banks, 1 write of one bank
     - 1 write (free link)
     - 1 write, or DELETE and 1 read
   * - each further head order
     -
     - 1 read
     -
   * - rest at an existing level
     - 1 write of one bank
     - 1 read and 1 write (old tail), 1 write (new order)
     - FIND unless at the best price, 1 write
   * - rest at a new level
     - 1 write of one bank
     - 1 write, and 1 write at completion
     - FIND if behind the best, INSERT
   * - cancel
     - 1 read of all 4 banks, 1 write of one bank
     - up to 2 reads and 2 writes (neighbours), 1 write (free link)
     - 1 read, then 1 write or DELETE (1 read more for a best level)
   * - modify in place
     -
     - 1 write
     - FIND, 1 read, 1 write
   * - modify moved
     - as a cancel if the order fills completely, else none
     - as a cancel without the free link, then as a new order with the same slot
     - as a cancel, then as a new order

Allocation from the free list adds 1 store read, made in an idle store cycle
after the previous allocation. A rest that needs the slot before that read
has been made waits for it. The hash clear after reset writes every bucket once.

Measured throughput
-------------------

The figures come from a smoke workload of the core with the tree of this
release. In it each command is a new order in a random book of the 32: 40% a
buy at the best ask price for at most the head order's quantity, 40% a sell
at the best bid price likewise, and the rest (and any order whose opposite
side is empty) a limit order 1 to 5 ticks short of the opposite best, which
rests at an existing or a new level. IDs are consecutive, so tag hits are
common. Reports and updates are taken at once unless stated. In the run with
seed 11, 4,197 of the 6,000 orders were filled completely, each against part
or all of one resting order, and 1,803 rested.

.. list-table::
   :header-rows: 1

   * - workload
     - commands
     - cycles per command
   * - new orders, each filling at most one resting order (above), seeds 11, 21 and 22
     - 6,000 each
     - 6.93 to 7.07
   * - the same, each credit returned with a probability of 1/4 a cycle
     - 6,000 each
     - 7.31 to 7.44
   * - mixed: 55% new, 20% cancel, 25% modify, with rejects, 6 runs
     - 6,000 each
     - 10.2 to 10.7

The mixed figure is for information. The throughput requirement is for new
orders.

Reset
-----

``rst_n`` is synchronous. While it is low every control flop is cleared: the
queues are empty, the best entries and owners are cleared (owner instrument
0), the slot allocator and the level free lists start empty at their
high-water mark of 0, the report and update credits are 8, and the registers
and counters are 0. After ``rst_n`` rises the hash unit writes zero to
address 0 to 255 of all four banks, one address a cycle, and the status
register shows ready. The command queue then sends 8 ``ord_credit`` pulses
in consecutive cycles. The order store and the level records are not
cleared, because no word is read before it is written. A register access is
answered 2 cycles after it reaches the core's pins, also during the hash
clear.
