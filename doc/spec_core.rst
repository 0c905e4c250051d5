Matching core
=============

The matching core ``mce_core`` holds 32 books. Commands are acknowledged in
order, and one command at a time executes, but the work around it overlaps:
the queue head is examined and its level search started while the command
before it still executes, tree requests whose answer is not needed are
posted, and a search can wait in the tree behind an older request instead of
behind its completion. The slow part of most commands is the price-level
tree, one per side (``u_bid_tree`` and ``u_ask_tree``), described in the
section "Price-level tree".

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
     - 8 commands, a head register with its book decoded one-hot, one ``ord_credit`` pulse per dequeue, the first 8 credits after the hash clear
   * - order-ID hash
     - ``mce_core_hash``
     - ``u_hash_bank0`` to ``u_hash_bank3`` (256x64)
     - lookup, insert and delete of ID entries, hash clear after reset
   * - order store
     - ``mce_core_store``
     - ``u_store_bank0`` to ``u_store_bank3`` (256x128)
     - one word per resting order, slot allocator, ID compare of the word read
   * - book state
     - ``mce_core_book``
     - flops
     - best bid and best ask of each book, owner instrument of each book, held write
   * - match unit
     - ``mce_core_match``
     - flops
     - command sequence, working copy of the command's book, matching, tree requests, completion of posted requests
   * - report formatter
     - ``mce_core_report``
     - flops
     - report output register and update queue (4 entries) with credit counters; the match unit assembles the words
   * - core registers
     - ``mce_core_regs``
     - flops
     - registers behind ``cfg_``

Every input port is registered before use and every output port is driven
by a flop. ``scan_in`` is unused and ``scan_out`` is zero in RTL, because the
scan chains are stitched by the flow.

A report is written straight into the output register when a report credit
is left, otherwise the match unit holds. The top buffers the reports of each
core behind the credits, so a queue in the core would only duplicate that
buffer. Updates keep a 4-entry queue, because an entry can be reserved for a
posted level delete and filled later.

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
     - entry 0 tag, ``ID[21:0]``, a computed zero stored as one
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
level writes the record and the flops in the same step. A write reaches the
64 entries a cycle after the match unit issues it, through one held write
register, which is passed on to a reader of the same book in that cycle.

Pipeline
--------

.. list-table:: Stages of a command
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - head
     - before the dequeue
     - The queue head sits in a register. Every cycle the best entries and the owner of its book are read into the ahead registers, a best write of that book is taken into them in the cycle it is made, the four hash bucket indices of its ID are computed, and whether it needs a level search is computed from the ahead registers a cycle later.
   * - dequeue
     - D (``IDLE`` or ``ACK``)
     - The hash banks are read, the order store reads the head order of the opposite best level, the working copy of the book is loaded from the ahead registers, and the level search starts if the side can take it.
   * - lookup
     - D+1 (``LOOK``)
     - The head order is registered, reject checks 1 to 4 run, the top of book is taken for the update, and crossing, better and equal to the own best are registered. A search that did not start at the dequeue starts here or waits for its side.
   * - check
     - D+2 (``CHECK``)
     - Rejects go to the acknowledge. Tag hits are confirmed one a cycle (``CONF_CMP``). Otherwise the command is decided, and waits in ``DECIDE`` when it needs a search result that has not come.
   * - execute
     - from D+2
     - Fill, rest, cancel or modify, below.
   * - acknowledge
     - last (``ACK``)
     - The acknowledge and the update are queued and the next command is dequeued in the same cycle.

The match unit works on a copy of both sides of the command's book, own side
first, held in its own flops (working copy). The copy is loaded from the ahead
registers at the dequeue and follows every best write to its book, so that
neither a 32-way read nor a side select sits in front of the match logic. The
ahead registers are used only when the head did not change and its book's
owner was not written in the cycle before; otherwise the dequeue waits a
cycle. A best write of the head's book does not hold the dequeue, because the
ahead registers take the written entry in the cycle of the write. The search
decision at the dequeue is itself registered from the ahead registers, so it
needs two such cycles without a best write of the book; otherwise the lookup
cycle starts the search. A search made ahead decides from the ahead
registers directly.

The execution steps are:

- fill: trade against the prefetched head order, write the order or its free
  link, post the level write or the level DELETE, update the best entry, send
  the execution report, and repeat with the next head order while the order
  crosses;
- rest at an existing level: in the decision cycle read the old tail order
  and, when the new order's slot lies in another bank, write the new order;
  the next cycle rewrites the old tail and posts the level write; a new order
  in the same bank as the old tail is written a cycle later;
- rest at a new level: in the decision cycle write the new order and post
  the INSERT;
- cancel: take the order's level record from the best entry when the order
  rests at the best level, else read it from the tree in the decision cycle
  and register it in the cycle it arrives, rewrite the previous and next
  orders, post the level write or the level DELETE, delete the hash entry,
  free the slot;
- modify in place: write the order, read the level record and post its write;
- modify moved: unlink as for a cancel but keep the slot and the hash entry,
  then fill and rest as a new order with the same slot.

Level searches
--------------

A new order that does not cross needs a search (FIND) only when its price is
behind its own best: a better price makes a new level, and the best price is
in the working copy. A modify always searches at its new price. A search
starts at the earliest of these points:

1. ahead: while the command before it executes, on a tree that this command
   does not use. A resting order of another book leaves the opposite tree
   alone. A fill that has no search of its own leaves its own tree alone
   until a remainder rests. A new order that has found its level and rests
   there (or drops its remainder) only posts a level write from its decision
   cycle on, so from then on the search may run on either tree. In the
   decision cycle its own write buffer must be empty, so that the write it
   posts does not replace an older one. A new order
   whose INSERT is taken right behind its search (see Insert behind the
   search) sends nothing but a level write after it either, so from that
   cycle on the head may search that tree too. The head must be of another
   book.
2. dequeue: when the side can take a search.
3. lookup cycle, or the first later cycle in which the side can take it.

A side can take a search when its request register is empty, its write
buffer is empty or holds a write of another book, and either nothing is
outstanding, or one or two posted INSERTs or DELETEs are outstanding and
nothing else. The tree answers in order, so the search sees the result of
the request ahead of it. Each posted request keeps its answer in registers of
its own, so the search answer does not overwrite it. A search passes a
buffered write of another book, because that write cannot change the level
that the search finds.

Level writes do not use the request register and give no answer, and the
response registers of a side keep the last answer of a request. A search
result is used once no request is outstanding or waiting on its side, so it
is that last answer. A search made ahead is used only when no request
entered that tree after it. A level write changes no node, and the one that
a search passes is of another book. Otherwise the head searches again in its
lookup cycle.

Insert behind the search
~~~~~~~~~~~~~~~~~~~~~~~~

A new order that rests behind its own best and whose search is still in the
tree when the order is decided places the INSERT of its price in the request
register right behind the search, with bit 56 of the record set. This
happens only when no reject applies, a slot is free, the side holds at
least one level, and its write buffer is empty. The tree
takes the INSERT in the cycle in which the search answers and writes it into
the leaf of the search in that cycle. When the search hit, the tree refuses
the INSERT in one cycle and changes nothing, and the order joins the level
found. A hit is known a cycle earlier, because the tree shows it
(``hit_next``) in the cycle before its answer. The match unit then withdraws
the INSERT from the request register in that cycle, so that the search of the
queue head can take the register and the tree takes that search in the
answer cycle. The order goes on from the answer a cycle after it arrives, as
after a refusal. With 256 levels in use the tree refuses it in one cycle as well, and
after a miss the order is rejected with 13 from that answer, so the side is
free for the next search as soon as the first. When the search missed and the leaf had room, the INSERT answers in
the next cycle, in which the command writes the order word with the level
index of the answer. An INSERT that splits the leaf is posted in that cycle
instead, as a new one would be, with the order word written and the level
index left open, so the match unit does not wait for the split. The answer
of such an INSERT does not enter the response registers of the side, which
keep the answer of the search. The search of the queue head may enter the
request register in the cycle in which the tree takes the INSERT, so the
tree takes it as the INSERT answers.

A rebalance of a thin leaf can start in the search's answer cycle (Price-level
tree, "Thin leaves"), and drops the leaf of the search. The tree then does
not take the INSERT, which is withdrawn from the request register in that
cycle, and the order is decided as without it. A search of the queue head
placed in that cycle is dropped with it, and the head searches again. When the slot
allocation or a hash delete holds the command in the cycle of the INSERT's
answer, or a split INSERT answers before it could be posted (both entries in
use, or the completion of an older request holding the match unit), the
order word is written with the level index of the answer once the command
goes on, and nothing is posted.

Posted requests
---------------

Level writes need no answer. Each side has a one-entry level write buffer,
which moves to the tree's level write port when the side's request register
is empty, the side has no posted request, and the tree takes the write: while
it is idle, or while a search walks two reads or more from its leaf
(Price-level tree, "Posted level writes"). A level write therefore takes no
turn of the tree between the requests, and the search of the next order runs
beside it. A request that writes the buffer first waits until it is empty, or
until its write leaves it in that cycle.

An INSERT posted while the queue head is a command of the same book carries
bit 57, which asks the tree to answer it as it is taken (Price-level tree,
"INSERT"). The tree does so when it takes the INSERT in the cycle it is
offered. The completion then comes a cycle after the take, and the head,
which rule 1 holds until then, is dequeued in the next cycle while the tree
still walks and splits. Every request of the head queues behind the insert.
When the insert did not split its leaf, a DELETE or DELETE_READ of the new
level that comes next is made from the leaf that the insert left in the
tree's registers.

Each side can also hold two posted requests of the following kinds, each
with its book. The two entries are used in turn. A head bit marks the entry
of the older request, and moves to the other entry when that request
completes. A request is posted into the head entry of a side that has none,
and otherwise into the other entry, but only while the tree of the side works
on nothing but the older request, so that the two requests enter the tree
back to back. A command posts at most one request per side, except a modify
(see below).

- an INSERT of a new level for a resting order. The order word is written at
  once with the level index left open, and the best entry gets the new price
  and quantity at once if the price is better. When the tree answers, the
  completion rewrites the order word with the level index and, if the level
  became the best, the best level index;
- a DELETE of a level that a fill emptied when the order has no quantity
  left, or that a cancel emptied. When the emptied level was the best, the
  best entry is cleared as the DELETE is posted. The DELETE of a best level
  is sent as DELETE_READ, which also returns the successor's record, and
  when the successor is of the same book the completion writes the best
  entry from its key, level index and record. A cancel that empties a level
  behind the best sends a plain DELETE, leaves the best entry as it is, and
  its completion only frees the side.

The completion takes the answer of the head entry (found flag, key, level
index and record) in the cycle in which it arrives, and registers it for a
later cycle when the completion has to wait. The other entry registers its
answer when it arrives before the older request has completed. The
acknowledge of a command whose update depends on a posted DELETE reserves an
entry in the update queue in command order. The completion fills the entry
with the update, or drops it when the top of book is unchanged. The update
queue sends entries in order and waits at a reserved entry, so updates keep
the order of their commands.

A modify that moves its order out of a level where it was alone, and that
level is not the best, posts a plain DELETE of the old level and then the
INSERT of its new level, which queues behind it in the other entry. A fill
that empties a level while the order still has quantity, a modify that
empties the best level or a level that it rests in again, a fill that
empties a level of a side whose two entries are in use, and a cancel that
empties a level of a side with a posted request are not posted. The match
unit waits for those answers itself. A rest at a new level on such a
side waits until an entry is free.

A cancel or a modify that unlinks its order from a level behind the best
sends its READ_LEVEL like a search. It may queue behind posted requests of
other books, which cannot change the head, tail or quantity of its level,
and the match unit takes the first answer that belongs to no posted
request.

Hazards and ordering rules
--------------------------

Only one command is between its dequeue and its acknowledge at a time, and
all its store and hash accesses are issued in that interval. The overlap is
limited to the posted requests of older commands and to the search of the
queue head, and the following rules cover it.

1. A command whose book has a posted request in either entry is not
   dequeued until the request has completed. Commands of other books never
   read the posted book's best entries, its orders or its levels.
2. A tree request of the match unit other than a search is issued only when
   its side has nothing outstanding, no posted request and an empty write
   buffer, with five exceptions. A posted INSERT or DELETE may take the
   other entry while the tree works only on the older request. The
   READ_LEVEL of an unlink may queue behind posted requests, as a search
   does, with an empty write buffer. A modify's INSERT may queue behind the
   DELETE it posted. A new order's INSERT may queue right behind its own
   search (Insert behind the search). A modify's MOVE may be issued right
   behind its own FIND, answered or still in the tree, when no level write
   is buffered on its side (Modify stream). The tree writes a level write
   in the cycle after it takes it and takes only a search in that cycle, so
   a request issued as a write leaves the buffer sees the write. An unlink
   that has its level record waits for an empty buffer on its side before it
   issues its DELETE or posts its level write, because a write posted behind
   a waiting one would replace it.
3. A search enters the tree only when at most the posted requests of its
   side are ahead of it, and it passes only a buffered write
   of another book (see Level searches). It therefore sees every older
   change of its tree that can change its answer, and its result is used
   only as the last answer of its side other than a level write. A search
   made ahead is discarded when any request other than a level write enters
   its tree after it. A split, merge, borrow or free by an older command is
   therefore either seen by the search or makes it stale, and a stale search
   is never used. A rebalance of a thin leaf that the tree starts on its own
   changes no key, level index or record field other than leaf fields, so a
   search result stays valid across it. It drops the tree's kept leaf, and
   an INSERT or a MOVE behind the search then walks.
4. The hash lookup of a command starts only after the older command's hash
   deletes have read their buckets. A lookup may read in the cycle between
   a delete's read and its write. The entry that the delete clears is then
   masked out of the hits, and the write updates the held copy of the
   bucket. The hash unit keeps the four candidate buckets read by the lookup
   and applies the command's own deletes to them, so the insert of a
   remainder after fills places the entry in the bucket as it is then.
5. The completion of a posted request takes the store write port and the
   best write port for one cycle. It does so only in a cycle where the match
   unit does not use SRAM read data of the previous cycle (lookup,
   confirmation compare, head order capture, and the read-then-write steps
   of appends and unlinks). The match unit holds in that cycle.
6. The ahead registers, the bucket indices and the head order slot are used
   at the dequeue only when the head did not change and its book's owner was
   not written in the cycle before. A best write of the head's book is taken
   into the ahead registers in the cycle it is made, so it leaves them
   current, but the search decision registered from them waits a cycle. The owner written by an acknowledge is passed on to a dequeue of
   the same book in the same cycle.
7. The level count for reject 13 is taken when the side has no posted
   request, or when fewer than 255 levels are in use with one entry in use
   (fewer than 254 with two). Each posted INSERT adds at most one level, and
   a posted DELETE can only lower the count.
8. The order word of a posted INSERT is written with its ID before the
   acknowledge, so a later new order with the same ID is rejected with code
   10. Every other reader of that word is a command of the same book.

Two cases were raised against this pipeline in review. In the first, a
younger command finishes its tree search at a leaf, an older command then
merges or frees that leaf, and the younger command inserts into a freed
node. Rule 3 excludes it: the only searches that run while an older command
can still change the tree are searches made ahead, and any request other
than a level write entering that tree after such a search discards it. A
level write changes no node. A search of the executing command is placed
behind every older request of its side except buffered level writes of other
books, and nothing but level writes enters the side before the command uses
the result. The hash form of the same case (a
filled order's bucket, known only once its ID has been read) is excluded by
rule 4, because the lookup either reads after the delete's write or masks the
entry the delete clears. In the second case a stream of modifies, each moving
a lone order to a new price, must stay within 8 cycles a command. Its
schedule is given in section "Modify stream" and its measured figures in
section "Measured throughput".

Cycle counts
------------

The counts are the issue interval, from the dequeue of a command to the
dequeue of the next. The minimum holds when no older request is pending, the
credits do not run out, the ahead registers are settled, a new order meets no
tag hit, and a cancel or modify finds its order at its first tag hit. Each
further tag hit examined adds 1 cycle, and a command whose tag hits all fail
their ID compare 1 more. F is the tree's search latency from
the cycle in which the tree takes the request to its answer (*w* + 2 for a
hit, *w* + 1 for a miss, with *w* the nodes that the walk reads: two less
than the height of the tree when the root's copy and the chosen child's copy
are valid on a tree of height 4 or more, one less when only the root's is;
see Price-level tree, "Walk").

.. list-table::
   :header-rows: 1

   * - command class
     - minimum
     - tree requests
   * - reject 5, 6, 8 or 15 (checks 1 to 4)
     - 3
     - none (a search may have been started)
   * - reject 14 (no order of that ID in the book)
     - 3 with no tag hit; otherwise 4, and 1 more per tag hit examined
     -
   * - new, fills the head order or part of it, the level keeps orders
     - 4
     - level write, posted on its port
   * - new, fills the head order and empties the level
     - 4
     - DELETE_READ posted, answered with the successor's record (the side is busy for D + 2 cycles)
   * - new, rests at an existing level at the best price
     - 4, or 5 when the new order and the old tail share a bank
     - level write, posted on its port
   * - new, rests at an existing level behind the best
     - 4 with a finished search made ahead, F + 4 with a search started at the dequeue, and 1 more for a shared bank
     - FIND, level write
   * - new, rests at a new level better than the best
     - 3
     - INSERT, completed in the background (the side is busy for I + 2 cycles)
   * - new, rests at a new level behind the best
     - 3 with a finished search made ahead, F + 3 otherwise
     - FIND, INSERT behind it or in the background (the side is busy for F + I cycles, with I counted after a FIND)
   * - new, behind the best, rejected with 13 because the side has 256 levels
     - 3 with a finished search made ahead, F + 3 otherwise
     - FIND, INSERT behind it, refused in one cycle (the side is busy for F + 1 cycles)
   * - cancel that empties its level
     - 7 at the best level, 10 behind it
     - READ_LEVEL behind the best, DELETE in the background (DELETE_READ for a best level)
   * - cancel that leaves orders in its level
     - at the best level 10 (head or tail order) or 11 (order in the middle), behind it 13 or 14
     - READ_LEVEL behind the best, level write
   * - modify in place
     - F + 8
     - FIND, READ_LEVEL, level write
   * - modify of a lone order to a free price, crossing nothing
     - 7 with a finished search made ahead, and 2 more when its level is the best, another leaf takes its key and the successor becomes the best
     - FIND, MOVE
   * - modify moved, any other
     - cancel part, then the fill and rest parts
     - FIND, MOVE refused (or READ_LEVEL behind the best), DELETE or level write, then as a new order

Commands take longer than the minimum mainly because a search waits for the
posted INSERT or DELETE of an older command on its side, or for its level
write, and because an unlink waits for the level write of an older command.
A command of the book of a posted request waits for its completion (rule 1).
For an INSERT that the tree takes at once with bit 57 that is the cycle after
the take, and the command is dequeued in the next, whatever the height and
the splits. A DELETE_READ of a level that the INSERT before left in the
tree's registers answers 2 cycles sooner than one that reads its record and
leaf.
Splits and merges do not change the minimum: they add to I and D, which the
match unit does not wait for when the request is posted. A fill
that moves on to a second level, and a modify that empties the best level,
wait for the DELETE_READ, which returns the next best level's record.

Modify stream
~~~~~~~~~~~~~

A modify that moves a lone order to a free price of the same side, crossing
nothing, is done by one tree request, MOVE, issued right after the search
of its new price. The MOVE keeps the old level's
index and record, gives them the new key, and rewrites the leaf once when
both keys lie in it. The order keeps its slot and its level index, so the
order word is written once, in the cycle of the MOVE's answer, with the new
sequence number, participant and quantity. The tree side of the MOVE is given in the section
"Price-level tree" (MOVE).

Mechanisms:

1. MOVE after the search. The modify's FIND leaves the tree holding the leaf
   that it reached (index and words). The MOVE that follows it, with only
   level reads and writes in between, takes the old level's record in its
   first cycle and, when the record shows the order alone and its leaf is the
   kept leaf, writes the edited leaf and the record in its second cycle. It
   answers in its third cycle and leaves the tree free in that cycle. The
   MOVE may be queued behind its FIND before the FIND answers. The tree then
   reads the old record during the FIND's walk, and the MOVE is checked and
   written in the cycle it is taken and answers in the next. The tree
   refuses it, changing nothing, when the FIND hit, so a modify to an
   existing level or in place goes on from the FIND's answer.
2. Search ahead during a modify. A modify that crosses nothing leaves the
   opposite tree alone, so the queue head may search there while it
   executes, and a head that is itself a modify may do so even when both are
   of one book. The same heads may search the modify's own tree once the
   MOVE is taken: the search enters the request register in the cycle in
   which the tree takes the MOVE, so it is taken as the MOVE answers and
   sees the moved key. A refused MOVE discards a search made
   ahead on its tree, because level writes of its book can follow it.
   Rule 3 discards the result as before.
3. Another leaf. When the old level lies in another leaf, the MOVE still
   answers in its third cycle and the tree finishes alone: the old leaf is
   read and written without the key, and the kept leaf is written with it,
   split when full as by an INSERT that takes the old level index.
4. Later rebalance. An old leaf left with one key or none is thin, and the
   tree rebalances it later, after 15 idle cycles or when nodes run short
   (Price-level tree, "Thin leaves"). Release 1.1 recorded one such leaf and
   rebalanced it in the first idle cycle or before the next request that
   changes nodes, and the budget rows below come from that rule.
5. Best level. When the old level is its book's best, the MOVE's answer
   names the new best of the book: the lower of the new key and the old
   key's successor, with its level and record. The match unit writes the
   best entry in the answer cycle. When the best entry shows the order
   alone, the MOVE says so (bit 55 of its record), and within the kept leaf
   the tree reads the successor's record in place of the level's own, so
   the answer still comes in its third cycle. Otherwise a successor below
   the new key costs the tree 2 more cycles.
6. Decision at the ID compare. The MOVE is placed in the request register
   in the cycle in which the order word arrives and its ID compares equal,
   from the word as read: its level, side and book, and whether the level is
   the best. The order word is written in the answer cycle.
7. Best writes. A command of the book of the command before it is dequeued
   in the acknowledge cycle even when that command wrote the book's best in
   the cycle before, because the ahead registers take every best write of
   the head's book in the cycle it is made. Both sides of the working copy
   and the head order slot of the dequeue's store read then come from the
   ahead registers. Before release 1.4 only a modify was dequeued there,
   from the working copy of the command before, and a new order waited a
   cycle.

A modify whose MOVE is refused goes on from the answer, which carries the
old level's record. A modify in place then writes its level as in release
1.0, and any other unlinks its order as a cancel does and rests it as a new
order. A modify that crosses keeps the release 1.0 path. With 256 levels in
use on its side, a modify to a free price is rejected with reason 13 as in
release 1.0, even when its order is alone, because no MOVE is issued then.

One-book stream. Commands alternate between the sides of one book. Command
*k* + 1 modifies an ask while command *k*, a bid, executes. Cycles count from
the dequeue of *k* + 1, and *k* was dequeued in cycle -7.

.. list-table::
   :header-rows: 1

   * - cycle
     - match unit
     - ask tree (node macros)
     - ask level records
     - order store
   * - -4
     - *k* executes, head's search placed in the request register at -5
     - FIND taken, root copy compare, first node read
     -
     -
   * - -3 to -1
     -
     - node reads
     -
     -
   * - 0
     - dequeue, hash read
     - leaf arrives, miss, leaf kept
     -
     - head order of the bid side read
   * - 1
     - lookup, reject checks
     - FIND answered
     -
     -
   * - 2
     - tag hit
     -
     -
     - order word read
   * - 3
     - ID confirmed, decision, MOVE placed in the request register
     -
     -
     -
   * - 4
     -
     - MOVE taken
     - old record read
     -
   * - 5
     -
     - edited leaf written
     - record checked and written
     -
   * - 6
     - answer, best entry and order word written
     - MOVE answered, tree free
     -
     - order word write
   * - 7
     - acknowledge and update, next dequeue
     - (bid tree: FIND of *k* + 2 taken in 3, answered in 8)
     -
     -

Mixed stream, next command on the same side (37% of the commands). Command
*k* + 1 is a bid of another book behind command *k*, also a bid. Its search
enters the bid tree behind the MOVE of *k*.

.. list-table::
   :header-rows: 1

   * - cycle from the dequeue of *k*
     - command *k*
     - command *k* + 1
     - bid tree
   * - 4
     - MOVE taken
     -
     - old record read
   * - 5
     -
     -
     - leaf and record written
   * - 6
     - answer
     - FIND taken
     - MOVE answered, FIND starts
   * - 7
     - acknowledge
     - dequeue
     - walk
   * - 10
     -
     - decision, MOVE placed behind the FIND
     - leaf arrives, miss
   * - 11
     -
     -
     - FIND answered, MOVE taken in the same cycle
   * - 13
     -
     - answer
     - MOVE answered
   * - 14
     -
     - acknowledge
     -

Each MOVE within one leaf holds its tree for 2 cycles and each FIND for *h*
(5 in the model of the modify run, whose 128 levels a side are inserted
book by book; the same-side runs have height 4), so one side serves a modify in 7
cycles and the match unit issues one in 7. On a deeper tree the side sets
the rate. A MOVE queued during its FIND's walk holds the tree for 1 cycle,
and the next modify's search is taken as it answers, so a side needs
*w* + 2 cycles a modify, with *w* the nodes that the FIND reads (*h* - 2
from a valid child copy on a tree of height 4 or more, Price-level tree,
"Walk"). The height of a side's tree is at most 7, so streams that move
each lone order to the free price next to its own meet 8 cycles on every
tree. With 128 to 248 ask levels of one book entered at falling prices the
ask tree has height 6 or 7, and the deep-tree runs give 7.00 cycles a modify
in that book at height 6 and 8.00 at height 7, and 6.88 and 7.88 when the
modifies alternate with a second book.

A modify that moves its order past other levels of its book can take the
key to another leaf and leave the old leaf with one key. The tree then
finishes the move alone, which holds off the next search, and rebalances
the old leaf in a free cycle or before the next request that changes nodes
(mechanisms 3 and 4). The rate of such streams is not bounded by 8 cycles a
modify. The throughput
requirement is for new orders (Measured throughput).

The budget of the two streams,
on paper, came from ``python3 model/modify_budget.py``, which replays the
modify run through a model of the tree and schedules each modify by the
rules above (one row for each mechanism added), and was written before the
RTL. The core testbench then measured the last rows:

.. list-table::
   :header-rows: 1

   * - path
     - mixed books
     - one book
   * - release 1.0, same model (bench 20.2 and 24.0)
     - 18.8
     - 21.3
   * - 1 and 2, MOVE writing in its third cycle, another leaf as in release 1.0
     - 8.70
     - 7.64
   * - MOVE writing in its second cycle (1 as stated)
     - 8.37
     - 7.64
   * - and 3
     - 7.70
     - 7.10
   * - and 4
     - 7.54
     - 7.10
   * - as built (1 to 6), core testbench
     - 8.06
     - 7.23
   * - and 7 and the successor's record in place (bit 55), core testbench
     - 7.92
     - 7.15
   * - and the search of a modify at the head behind the MOVE of its book, core testbench
     - 7.90
     - 7.15

In the measured windows 91.4% (mixed) and 94.0% (one book) of the modifies
stay in one leaf, 5.8% and 0.2% leave an old leaf that needs a rebalance,
26.1% and 24.2% move their book's best level, and 11.4% and 4.2% make the
old key's successor the best. The model reads the release 1.0 path 7% and
11% below the bench, because it leaves out the completion cycles that hold
the match unit, the waits of the ahead registers after a best write and the
settling of posted requests. The path as built measured 8.06 and 7.23, 7%
and 2% above the model. In the mixed stream 76% of the modifies took the
minimum of 7 cycles, and the rest waited for a successor's record, for a
MOVE to another leaf or the rebalance that release 1.1 then made at once on
their side, or, behind a
best write of their book, for the ahead registers. Mechanism 7 and the
successor's record read in place took those waits out where they are
known at the decision, for 7.92 and 7.15. Posting the MOVE of a best level,
with the successor's record written by a completion, was modelled too and
gained 0.1 and 0.03 cycles, less than rule 1 then costs the next command of
the book, so it was not built.

Before this path, release 1.0 took 20.2 and 24.0 cycles a modify. Its modify
found the new price, read the old level, posted a DELETE of it and queued the
INSERT of the new level behind, about 16 cycles of its side's tree, and a
command of the same book waited for both under rule 1.

Interface and pipeline rules. No port changes. The MOVE behind its FIND is
the fifth exception of rule 2. Rule 3 holds as stated. A MOVE changes nodes, and any search made ahead that it follows
into the tree is discarded. The search of the next head is placed behind a
taken MOVE, so it sees the moved key. Rule 7 is unchanged, because a MOVE
keeps the level count.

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
     - 1 read of the opposite head order, when one exists; 1 read per tag hit examined, the next hit read before the compare of the last is known
     -
   * - each trade, head order keeps quantity
     -
     - 1 write
     - 1 write
   * - each trade, head order leaves
     - 1 read of all 4 banks, 1 write of one bank
     - 1 write (free link)
     - 1 write, or DELETE_READ
   * - each further head order
     -
     - 1 read
     -
   * - rest at an existing level
     - 1 write of one bank
     - 1 read and 1 write (old tail), 1 write (new order), the read and the new order's write in one cycle when their banks differ
     - FIND unless at the best price, 1 write
   * - rest at a new level
     - 1 write of one bank
     - 1 write, and 1 write at completion
     - FIND if behind the best, INSERT
   * - cancel
     - 1 read of all 4 banks, 1 write of one bank
     - up to 2 reads and 2 writes (neighbours), 1 write (free link)
     - 1 read, then 1 write, DELETE, or DELETE_READ for a best level
   * - modify in place
     -
     - 1 write
     - FIND, 1 read, 1 write
   * - modify of a lone order to a free price, crossing nothing
     -
     - 1 write (the order word, at the MOVE's answer)
     - FIND, MOVE: 1 record read (the level's, or the successor's), 1 leaf write and 1 record write within a leaf
   * - modify moved, any other
     - as a cancel if the order fills completely, else none
     - as a cancel without the free link, then as a new order with the same slot
     - as a cancel, then as a new order

Allocation from the free list adds 1 store read, made in an idle store cycle
after the previous allocation. A rest that needs the slot before that read
has been made waits for it. The hash clear after reset writes every bucket once.

Measured throughput
-------------------

The core testbench's workload run gives 6.36 cycles per order (sign-off
bench, figure ``bench_core_cycles_per_order``). Its mix is new orders over 32
books, each filling at most one resting order or resting, with one command
in ten a price modify and one block of 32 commands in four on one side of
the books. The modify runs give 7.51 cycles per modify over mixed books and
6.92 in one book, against the goal of 8 (Modify stream). On the deep trees
of one book given there, modifies of that book take 7.00 cycles at height 6
and 8.00 at height 7, and 6.88 and 7.88 when they alternate with a second
book.

Each figure is the mean of the cycles per command of a stream's measurement
windows. The limit of 8 cycles applies to that mean, and a single window can
be slower.

Four streams keep one side of every book busy. Each starts from 128 bid
levels (100, 99, 98 and 97 in each of the 32 books, one order of 10 at
each), sends book *n* mod 32 to the *n*-th order, and restores the books
between measurement windows, outside them. The bid tree has height 4 at 128
levels in these runs, and its walks read 2 nodes from the SRAM once the
child copies hold the root's children. All four streams also run on the
tallest bid tree that a side's 256 levels build: 256 levels entered from
book 31 down, from the lowest price up, then the levels 93 to 95 of every
book cancelled, which leaves 160 levels, a best bid of 100 in every book
and height 7 with about two keys a node. The buys behind the best bid also
run on two other bid trees, and rejected on a full one. Windows on the tall
tree close at the last acknowledge.

.. list-table::
   :header-rows: 1

   * - stream
     - orders measured
     - cycles per order
     - limit
   * - sells at the best bid for 10, each filling one order and emptying the level
     - 28 windows of 64
     - 5.02
     - the DELETE_READs back to back on one tree (5 cycles, 2 more for the first empty leaf passed and 1 for each further one, and a rebalance of the first passed leaf before the next request), each posted while the one before runs
   * - the same on the tall tree, 100 and then 99 of every book emptied, the tree rebuilt between windows
     - 4 windows of 64
     - 5.27
     - as above: the leaves left empty or with one key are rebalanced between windows, when the core is idle
   * - buys resting at the second-best bid
     - 3 windows of 600
     - 6.01
     - the match unit's 4 cycles and the FIND (*w* + 2) of every order, the level write beside the next FIND
   * - the same on the tall tree, at 99
     - 1 window of 480, after 20 buys
     - 7.43
     - the FIND (7 cycles at height 7) of every order, back to back on one tree, the level write beside the next FIND and the INSERT behind the search withdrawn a cycle before the hit's answer
   * - buys improving the best bid by one tick, each a new level
     - 19 windows of 96
     - 5.19
     - the INSERTs back to back on one tree (*w* + 2, 2 more for a leaf split whose walk read the parent, 4 for each further split and 1 more for a node of a further split from the free list), each posted while the one before runs
   * - the same on the tall tree, at 101 + *n*/32
     - 8 windows of 96
     - 7.13
     - as above, with *w* = 5; an INSERT that walks is taken while the split before it writes its moved levels' leaf fields, and the leaves that the cancels between windows left thin take some new keys without a split
   * - buys resting at a new level behind the best bid, the *n*-th at 90 - *n*/32
     - 4 windows of 96
     - 5.47
     - FIND (*w* + 1) and the INSERT behind it (1, 2 more for a leaf split, 4 for each further split) of every order, back to back on one tree, which reaches height 5 in these windows
   * - the same, the 128 levels entered book by book (height 4, 5 from the first window)
     - 8 windows of 96
     - 5.44
     - as above
   * - the same from 160 levels, 96 to 100 in every book, 256 at the end of each window (height 5)
     - 8 windows of 96
     - 5.28
     - as above
   * - the same on the tall tree
     - 8 windows of 96
     - 7.12
     - as above: at height 7 the FIND holds the tree for 6 cycles from the child copies and the INSERT's take 1 more; the leaves that the cancels of the start state left with one key or none are not rebalanced before the window, because the core is idle for fewer than 15 cycles, and they take the new keys without a split
   * - buys behind the best bid on the tall tree before its cancels, 256 levels in use, each rejected with 13
     - 8 windows of 96
     - 7.12
     - FIND (*w* + 1) and the INSERT behind it, refused in one cycle, back to back on one tree
   * - 240 bid levels at height 7 (16 books at 88 to 100, 16 at 99 and 100), buys opening a new best level in the second group in turn with sells emptying a best bid of the first, a miss
     - 1 window of 416
     - 11.39
     - the splits use up the free node words, and the thin leaves that the fills leave are rebalanced (14 cycles or more) before most INSERTs
   * - one book: 40 levels emptied by fills, then a buy of 1 at 100 and its fill in turn
     - 1 window of 400
     - 7.85
     - each order of the book waits for the posted request of the one before (rule 1). The buy's INSERT is answered as the tree takes it (bit 57), the fill is dequeued in the next cycle, and its DELETE_READ is made from the leaf that the INSERT left (3 cycles), so a pair takes 13 cycles (5 from the buy's dequeue to the fill's, 8 from the fill's to the next buy's) once the first fills have passed the empty leaves that the 40 fills left, each rebalanced before the next request

On the tall tree a fill that empties a level leaves its leaf with one key or
none, and the tree rebalances such leaves only when it has been idle for 15
cycles or before an INSERT or MOVE that could run short of node words (Price-level
tree, "Thin leaves"). A rebalance at height 7 takes 14 cycles or more, and
with one after every DELETE_READ the fills took 20.19 cycles an order.
Before the level write port a join at the second-best bid took the FIND and
a WRITE_LEVEL of 2 cycles back to back (9.02 at height 7), and before the
split's left half was written in the leaf insert step the improving buys
took 8.32 at height 7.

Without the second posted entry of a side, a posted INSERT or DELETE had to
complete before the next one on its side was issued, and the fills and the
improving buys took 8.57 and 10.67 cycles an order. Each entry holds 444
bits.

The smoke bench of the core gives the figures below, on the RTL of release 1.4 in the two-state simulator. In its workload each
command is a new order in a random book of the 32: 40% a buy at the best ask
price for at most the head order's quantity, 40% a sell at the best bid price
likewise, and the rest (and any order whose opposite side is empty) a limit
order 1 to 5 ticks short of the opposite best, which rests at an existing or
a new level. IDs are consecutive, so tag hits are common. Reports and updates
are taken at once unless stated.

.. list-table::
   :header-rows: 1

   * - workload
     - commands
     - cycles per command
   * - new orders, each filling at most one resting order (above), seeds 11, 21 and 22
     - 6,000 each
     - 4.72 to 4.78
   * - the same, each credit returned with a probability of 1/4 a cycle
     - 6,000 each
     - 6.82 to 6.92
   * - mixed: 55% new, 20% cancel, 25% modify, with rejects, seeds 1 to 6
     - 6,000 each
     - 6.99 to 7.43

The mixed figure is for information. The throughput requirement is for new
orders.

Reset
-----

``rst_n`` is synchronous. While it is low every control flop is cleared: the
queues are empty, the best entries and owners are cleared (owner instrument
0), the slot allocator and the level free lists start empty at their
high-water mark of 0, the report and update credits are 8, and the registers
and counters are 0. The match unit and the two trees take the reset from a
register, a cycle after the other units, because the reset port arrives late
in the cycle. Both are idle until the hash is clear, and a store or hash
write they make in the first reset cycle is either overwritten by the hash
clear or never read. After ``rst_n`` rises the hash unit writes zero to
address 0 to 255 of all four banks, one address a cycle, and the status
register shows ready. The command queue then sends 8 ``ord_credit`` pulses
in consecutive cycles. The order store and the level records are not
cleared, because no word is read before it is written. A register access is
answered 2 cycles after it reaches the core's pins, also during the hash
clear.

The tag is taken from the low bits of the ID. Gateways number their orders
in sequence, and with the high bits as the tag nearly every occupied candidate
entry matched the tag of a new ID, so each new order paid a store read to
reject a false hit (about 0.57 cycles a command on the core workload). With
the low bits, the workload run went from 7.48 to 7.12 cycles per order.
