Price-level tree
================

Each side of a core has one price-level tree (``mce_price_tree``, instances
``u_bid_tree`` and ``u_ask_tree``). It is a B+ tree of fan-out 4 over 21-bit
keys ``{book[4:0], price'[15:0]}``, where the core writes ``price' = price``
for asks and ``price' = ~price`` for bids. The best level of every book is
therefore its smallest key on both sides, and the tree compares keys as
unsigned numbers only. Every key in the tree owns one level record, and the
index of that record (0 to 255) is the level index that the rest of the core
uses. A level index stays with its key from the INSERT that creates it to the
DELETE that removes it, whatever splits, borrows and merges happen in
between.

The unit owns three SRAMs and serves one request at a time.

============  ======================  ======================================
Instance      Macro                   Contents
============  ======================  ======================================
``u_keys``    ``mce_sram_256x128``    node key words, indexed by node
``u_links``   ``mce_sram_256x64``     node link words, indexed by node
``u_levels``  ``mce_sram_256x64``     level records, indexed by level
============  ======================  ======================================

A node occupies the same index in ``u_keys`` and ``u_links``, so one address
reads or writes a whole node in one cycle.

Tree shape
----------

A leaf holds up to 4 keys, each with its level index. An internal node holds 2
to 4 children, the root included. Child 0 holds the keys below separator 1,
child *i* holds the keys from separator *i* up to separator *i* + 1, and the
last child holds the keys from its separator up. A leaf below the root that
holds one key or none is thin. A DELETE leaves its leaf thin rather than
rebalance it, and thin leaves are rebalanced later (see Thin leaves). A root
leaf may hold no key, and the tree is empty (no root) when the last key of a
root leaf is deleted. All leaves are at the same depth, and each leaf links
to the next leaf in key order. The links run one way only, because no
operation walks the leaves backwards.

A leaf keeps the range that its parent separators give it from its split to
its merge. An empty leaf keeps its last key in slot 0, so that a walk with
that key reaches the leaf.

Both node kinds keep their entries in the same slots. Slot *i* has a key and
an 8-bit pointer. In a leaf the pointer is a level index. In an internal node
it is a child node and the key is separator *i*, so the key of slot 0 of an
internal node is unused and may hold any value. The walk never reads it.

Separators are only bounds. A DELETE does not rewrite a separator that equals
the deleted key, so a separator need not be a key of the tree.

Without thin leaves a tree of 256 keys has at most 128 leaves and 127
internal nodes, so 255 node words suffice. Thin leaves can raise the count,
and the unit holds it within the 256 node words by a budget. It counts the
nodes in use, and an INSERT or a MOVE that could add nodes is taken only
when the free nodes cover a split of every level up to a new root (the leaf
depth plus 2) or when no thin leaf is left. Until then thin leaves are
rebalanced first, each freeing a node or filling a leaf. A tree without thin
leaves takes the request as before, because it ends in a legal tree, and an
INSERT or a MOVE only adds nodes on the way. A DELETE frees nodes only as a
root leaf. The height (nodes on a path from the root to a leaf) is at most 7
on 256 node words: the root split that gives height *H* leaves every
internal node with 2 children or more and at least 5 x 2^(*H* - 3) leaves,
so height 8 would need 319 nodes. A DELETE or a MOVE never adds height. The
descending fill of the unit testbench reaches height 7 with 247 nodes.

Word layouts
------------

Key word (``u_keys``, 128 bits):

=========  ==========================================================
Bits       Field
=========  ==========================================================
[20:0]     key of slot 0
[41:21]    key of slot 1
[62:42]    key of slot 2
[83:63]    key of slot 3
[86:84]    entry count (keys of a leaf, children of an internal node)
[87]       leaf flag
[127:88]   zero
=========  ==========================================================

Link word (``u_links``, 64 bits):

=========  ==========================================================
Bits       Field
=========  ==========================================================
[7:0]      pointer of slot 0 (level index in a leaf, child in a node)
[15:8]     pointer of slot 1
[23:16]    pointer of slot 2
[31:24]    pointer of slot 3
[39:32]    next leaf
[47:40]    zero
[48]       next leaf valid
[63:49]    zero
=========  ==========================================================

Internal nodes have the valid bit clear, and their link field is
ignored. Slots at or above the entry count hold stale values and are ignored
too.

Level record (``u_levels``, 64 bits):

=========  ==========================================================
Bits       Field
=========  ==========================================================
[9:0]      head order slot
[19:10]    tail order slot
[45:20]    aggregate open quantity
[53:46]    leaf that holds the level's key
[63:54]    zero
=========  ==========================================================

The leaf field is written by the tree alone. The tree rewrites it, by a read
and a write of the record, whenever a split, borrow or merge moves the key to
another leaf.

Free lists
----------

Nodes and level records are allocated in the same way. A 9-bit high-water
mark counts the words handed out since reset. While it is below 256 the next
word is the one at the mark, and the mark is incremented. Once it reaches 256,
words come from a free list threaded through the free words: the head is held
in a register, and bits [7:0] of a free word (the link word of a free node,
the record of a free level) hold the next free index. A freed word is written
as the new head, with zeros in bits [63:8]. The list holds exactly the mark
less the words in use, so it needs no empty flag, and nothing has to be built
after reset. A node taken from the list costs one read of ``u_links``, issued
in the cycle that finds the node full, and one more cycle to take the index.
A node taken at the mark costs nothing. A FIND or an INSERT that walks
reads the node free word at its leaf, where the node macros are otherwise
idle, and a node allocated while that word is still on the read port is
taken without the read (flag ``node_free_held``, cleared by any other access
of ``u_links`` and by any allocation). The level free word is read in the
cycle the INSERT is taken, while ``u_levels`` is otherwise idle, and is used
from the held read data when the new level is written. A FIND over a tree
that is not empty reads it too as it is taken, unless the word is still on
the read port from such a read, so that an INSERT right after the FIND finds
it there. When ``u_levels`` is busy in that cycle with a leaf field of the
INSERT before (see INSERT), the FIND reads the word in the first later cycle
of its walk that reads an internal node and finds ``u_levels`` free. Without
one the word is not held, and an INSERT right after the FIND reads the kept
leaf again. A flag (``free_held``) marks the word as held, and any other
access of ``u_levels`` clears it.

Interface
---------

=================  ===  =====================================================
Port               Dir  Use
=================  ===  =====================================================
``clk``            in   clock
``rst_n``          in   synchronous reset, active low, empties the tree
``req_valid``      in   request, taken when ``req_valid`` and ``req_ready``
``req_ready``      out  high when the unit is idle, unless the request waits for rebalances (Thin leaves), for the moved levels of a split, or for a posted level write; low for the rest of an INSERT answered as it is taken
``req_op``         in   1 FIND, 2 INSERT, 3 DELETE, 4 READ_LEVEL, 5 WRITE_LEVEL, 6 DELETE_READ, 7 MOVE
``req_key``        in   key of FIND and INSERT, new key of MOVE
``req_level``      in   level of DELETE, DELETE_READ, READ_LEVEL, WRITE_LEVEL and MOVE
``req_record``     in   record of INSERT, WRITE_LEVEL and MOVE, leaf field ignored, bit 54 best level and bit 55 order known alone (MOVE), bit 56 sent behind its search and bit 57 answer as taken (INSERT)
``rsp_valid``      out  one-cycle pulse, exactly one per request taken
``rsp_ok``         out  result flag, see the operations
``rsp_key``        out  successor key of DELETE and DELETE_READ, key of MOVE
``rsp_level``      out  level of FIND and INSERT, successor level of DELETE and DELETE_READ, level of MOVE
``rsp_record``     out  record of FIND, READ_LEVEL, WRITE_LEVEL and MOVE, successor's record of DELETE_READ
``level_count``    out  levels in use (0 to 256), updated as INSERT or DELETE ends, or at the answer of an INSERT answered as it is taken
``hit_next``       out  a FIND hit, and its answer comes in the next cycle
``level_write_valid``  in   posted level write offered
``level_write_ready``  out  posted level write taken when both are high
``level_write_index``  in   level of the posted write
``level_write_record`` in   head, tail and aggregate quantity ([45:0] of a record)
=================  ===  =====================================================

The response outputs are registers. They hold their values until the next
response. ``req_ready`` is high in the response cycle, so the next request can
be taken in the cycle of the response, except after a MOVE to another leaf,
after an INSERT answered as it is taken, and while the moved levels of a
split are fixed (see INSERT).
Opcode 0 is answered with ``rsp_ok`` = 0 in the cycle after it is taken.

Operations
----------

Cycle counts below run from the cycle in which a request is taken (cycle 0)
to the cycle in which ``rsp_valid`` is high. *h* is the height of the tree
when the request is taken, and *w* is the number of nodes that a FIND, an
INSERT or a MOVE reads on its walk: *h* - 2 when it starts from the root copy
and a child copy, *h* - 1 when it starts from the root copy alone (see Walk),
else *h*.

Walk
~~~~

The walk reads one node per cycle. The root address is a register, so the
root read is issued in the cycle the request is taken. In each following
cycle the node's key and link words arrive from the SRAMs, the search key is
compared with separators 1 to 3 (each compare masked by the entry count), and
the chosen child index goes straight to the address pins of ``u_keys`` and
``u_links``. No register sits between the read data and the next address.
The node index and the chosen slot of every level are kept in an 8-entry path
register for the rebalancing that follows. The walk stops at the node whose
leaf flag is set, after *h* read cycles. The walk of a rebalance stops one
node earlier, at the parent of the leaf, which it recognizes by depth (see
Thin leaves).

An internal root is also held in flops (the root copy: separators 1 to 3,
the four child pointers and the entry count). A FIND, an INSERT or a MOVE
that walks compares
its key with the copy in the cycle it is taken and sends the chosen child
to the address pins at once, so its walk reads *h* - 1 nodes. Every write of
the root node also writes the copy, and a walk that reads the root from the
SRAM loads it. The copy is invalid after reset, after a root collapse, and
while the root is a leaf. The walk of a rebalance still reads the root from
the SRAM.

Each child of an internal root is held in flops too (the child copies, one
beside each pointer of the root copy, each with separators 1 to 3, four
pointers and the entry count). On a tree of height 4 or more, a walk that
starts from the root copy compares its key with all four child copies in
the cycle it is taken, beside the root copy, and the root copy's choice
selects among their results. When the chosen child copy is valid, its
chosen child goes to the address pins at once and the walk reads *h* - 2
nodes. Otherwise it reads *h* - 1.

=============================================  ===========================
Event                                          Child copies
=============================================  ===========================
any walk reads child *i* of the root from the   copy *i* loaded and valid
SRAM while the root copy is valid
a node held in a copy is written or freed       that copy invalid
the root node is written, or the root copy is   all four invalid
cleared (reset, root collapse, freed root
leaf, first leaf of an empty tree)
=============================================  ===========================

A walk that reads the root from the SRAM while the root copy is valid reads
the word that the copy holds, so it leaves the child copies as they are.
Every walk reads child *i* when it does not start from a valid child copy,
DELETE walks and rebalance walks included. A child copy holds an internal
node only, because a tree of height 2 has no use for it and a walk on it
loads nothing. The four child copies hold 396 flip-flops in each tree.

FIND
~~~~

In the cycle the leaf arrives, the search key is compared for equality with
the leaf's valid keys. On a hit the level index goes to the address pins of
``u_levels`` in the same cycle, and the record is returned in the next.
``rsp_ok`` = 1, ``rsp_level`` is the level and ``rsp_record`` its record. On a
miss, or with an empty tree, ``rsp_ok`` = 0. Either way the leaf that the
walk reached is kept for a MOVE.

==========  ==================================  ==========
Case        SRAM accesses                       Cycles
==========  ==================================  ==========
hit         *w* node reads, 1 record read       *w* + 2
miss        *w* node reads                      *w* + 1
empty tree  none                                1
==========  ==================================  ==========

INSERT
~~~~~~

The caller guarantees that the key is absent. With 256 levels in use the
INSERT is answered with ``rsp_ok`` = 0 in one cycle, and nothing changes.
Otherwise the unit walks to the leaf, allocates a level, writes ``req_record``
with the leaf field set to that leaf, and inserts the key and level index in
key order. If the leaf then holds 5 entries it is split: the first 3 stay, the
last 2 go to a new node on the right. The smallest key of the new node, with
its index, is then inserted into the parent after the slot that the walk took,
and a parent that reaches 5 children is split in the same way, 3 children left
and 2 right. The key of slot 3 of the overfull node moves up as the separator,
and it stays as the unused slot-0 key of the new right node. When the root splits, a new internal
root with the two halves as children is allocated. The response carries
``rsp_ok`` = 1 and the new level in ``rsp_level``. An empty tree gets a new
root leaf with one key.

The leaf and the new level record are in different macros, so both are
written in the cycle after the leaf arrives, and the next free level index
is loaded in the same cycle. The response follows at once when the leaf had
room. For a full leaf that cycle still writes the new level record, with the
leaf field set to the old leaf, and allocates the new node in place of the
leaf write. The split writes the left half, whose next-leaf link becomes the
new node, then the right half, which takes over the old next-leaf link. The
leaf field of the first level that moved to the right half is read and
written beside these two node writes, and that of the second in the two
cycles after them. The parent is read, and written in the cycle its words
arrive, from the read data with the new entry inserted.

Every walk keeps the last internal node that it read (index, keys, pointers
and entry count) in the parent registers. When the walk that reached the
leaf read the leaf's parent, which it does whenever it read 2 nodes or more,
a leaf split writes the left half in the leaf insert step, beside the new
level record, because the new node is known there (from the mark, or from
the free word that the walk read at its leaf). The right half follows, then
the parent from those registers, without the parent read. The first moved
level's leaf field is read beside the right half and written beside the
parent, and the second moved level's is read and written in the cycle of the
response and the one after it. In both cycles the unit takes an INSERT that
walks on a tree of height 5 or more, and a FIND, except in the read cycle on
a tree of height 2. There the walk of the split has made the root copy valid
again when it was not, so a FIND can reach its leaf in one read and would
read its own record in the write cycle. It is taken a cycle later. Such an INSERT reads its
level free word in the first cycle of its walk that reads an internal node
and finds the level macro free, where it would read it as it is taken, so
that the word is still on the read port at its leaf insert.

A split right after a FIND of the key whose walk read the parent goes one
step further when the new node is known as the INSERT is taken (from the
mark, or from the free word that the FIND read at its leaf). The take cycle
then writes the left half with the new level record, the next cycle the
right half and the one after it the parent. The first moved level's leaf
field is read beside the right half and written beside the parent, and the
second moved level's is read and written in the cycle of the response and
the one after it. In both cycles the unit takes the same requests as after
a split that follows the INSERT's own walk, so the record read of every FIND
comes after the write.

==================  =========================================================  ======
Step                SRAM accesses                                              Cycles
==================  =========================================================  ======
take request        level free word read (only when allocating from the list)  1
walk                *w* node reads                                             *w*
leaf insert         level record write, with the leaf write or for a split     1
                    the node allocation
split write         left node write (in the leaf insert step when the walk     2
                    read the parent), then right node write, and 1 record
                    read and written beside them
parent read         parent node read, not when the walk read the parent         1
parent insert       parent write, or the node allocation for its split         1
root split          node allocation, then new root write                       2
node from the list  link word read of the free-list head                       +1
==================  =========================================================  ======

An INSERT taken right after a FIND of the same key, with no request in
between, starts from the leaf that the FIND reached. The path registers still
hold that walk, the kept leaf (see MOVE) holds the words of that leaf, and
only a request or a rebalance changes the tree. The unit therefore
reads nothing, and the cycle in which the INSERT is taken is its leaf insert
step, full leaf included. The new level comes from the mark, or from the
free word that the FIND read. When the new level moves to the right half of
a split, its leaf field is rewritten like that of any level that moves. Any
other request and a rebalance drop the kept path.

The caller may send an INSERT before the FIND of its key has answered, with
bit 56 of the record set, so that it is taken in the cycle of the FIND's
answer. When that FIND hit, the INSERT is answered with ``rsp_ok`` = 0 in one
cycle, and nothing changes. Otherwise it is an INSERT as above. A rebalance
that starts in the FIND's answer cycle drops the kept leaf, and the unit would
then take the INSERT as a plain one, so the caller withdraws it in that cycle
(Matching core, "Insert behind the search").

An INSERT with bit 57 set is answered in the cycle after it is taken, with
``rsp_ok`` = 1 and the level that it allocates, when the tree has a root
node, fewer than 256 levels are in use, it is not written in the cycle it is
taken (right after a FIND of its key, which answers at once anyway), and no
request was left waiting in the cycle before it was taken. The
level is known as the INSERT is taken (the mark, or the head of the level
free list), and ``level_count`` counts it from the answer. The unit then
walks, inserts and splits as above with ``req_ready`` low, and gives no
second answer, so every later request sees the finished insert. The core sets
the bit when the command queued behind has the same book and waits for the
answer (Matching core, "Posted requests"). An INSERT that had to wait for the
unit is answered as it ends, because an early answer would let the next
request of a burst find the unit still busy with the one before.

This gives the following counts. Each node taken from the free list adds one
cycle, except the new leaf of a split after a walk, whose free word the walk
read.

====================================================  ====================
Case                                                  Cycles
====================================================  ====================
no split                                              *w* + 2
leaf split, parent from the walk (*w* of 2 or more)    *w* + 4
leaf split, root copy as parent (*w* = 1)             *w* + 6
each further split (root included)                    + 4
right after a FIND of the key, no split               1
right after a FIND of the key, leaf split             3, or 5 when the FIND read 1 node
bit 57, taken when first offered                      1 to the answer, the unit busy as above
256 levels in use                                     1
empty tree                                            2
====================================================  ====================

DELETE
~~~~~~

DELETE takes a level index. Its record gives the leaf, and the leaf gives the
key (the slot whose level index matches). In the cycle the leaf arrives, the
level record is freed and the leaf is taken into registers with the key
removed. The successor is found in the same cycle. If the removed slot was not
the last of the leaf, the successor is the next slot. Otherwise it is slot 0 of
the next leaf that holds a key, read through the next-leaf links, and without
one there is no successor. The response carries ``rsp_ok`` = successor
present, ``rsp_key`` and ``rsp_level`` of the successor. The core compares the
book of ``rsp_key`` with the book of the deleted key to find the next best
level of the book. Rebalancing moves keys between leaves, but it never changes
a key or its level index, so the successor stays valid.

The shortened leaf is written in the cycle after the leaf arrives, whatever
its count, and the response follows. A leaf left with one key or none becomes
thin and is rebalanced later. An emptied leaf keeps the removed key in slot 0.
A root leaf left with no key is freed instead of written, and the tree becomes
empty. The next leaf is read in the cycle the leaf arrives when the successor
lies there. An empty next leaf is passed over: its link is held, the leaf it
names is read in the next cycle but one, and from then on each empty leaf's
link goes straight to the address pins, one leaf a cycle. The height of the
tree does not enter a DELETE.

==================  =========================================================  ======
Step                SRAM accesses                                              Cycles
==================  =========================================================  ======
take request        record read                                                1
key lookup          leaf read, then free word write of the record, and the     2
                    next leaf read when the successor lies there
leaf write          leaf write (free word write of an emptied root leaf)       1
empty next leaf     the leaf after it read, 2 for the first empty leaf and 1   +1
                    for each further one; 1 when the chain ends there
==================  =========================================================  ======

=====================================================  =========================
Case                                                   Cycles
=====================================================  =========================
successor in the leaf or the next leaf, or none        4
*e* empty leaves passed, then a successor              *e* + 5
*e* empty leaves passed to the end of the tree         5 for *e* = 1, else *e* + 5
a level of the leaf that the INSERT before wrote       2 less than above
=====================================================  =========================

An INSERT that ends without a split leaves the leaf that it wrote in the
registers of the node under change. A DELETE or DELETE_READ taken next, of a
level that this leaf holds, takes the leaf from the registers and reads
neither the record nor the leaf: its take cycle frees the record and reads
the next leaf when the successor lies there, and the leaf write follows, so
it takes 2 cycles less. Everything after the leaf write is as above. Any
other request and a rebalance drop the leaf.

Thin leaves
~~~~~~~~~~~

The unit keeps a flag for each node word that holds a thin leaf, set or
cleared by every write of a node word and cleared when the node is freed, and
a count of the flags. The lowest flagged node is registered every cycle. A
rebalance of that leaf starts in an idle cycle with no request offered once
the unit has been idle for 15 cycles, which a stream of requests does not
leave it between requests, and before an INSERT or a MOVE that could add
nodes while the free nodes do not cover a split up to a new root (see Tree
shape). ``req_ready`` is low for such a request until the count of thin
leaves is zero or the nodes suffice. A DELETE whose successor search passed
an empty leaf records the first one it passed, and that leaf is rebalanced
before the next request of any kind, so that a run of empty leaves left by
fills shrinks by a leaf each time a stream passes it. FIND, READ_LEVEL, WRITE_LEVEL, DELETE
and DELETE_READ are taken with any number of thin leaves, because a thin leaf
is a valid search target and a DELETE adds no node. A MOVE within its kept
leaf adds no node either.

The rebalance reads the thin leaf, walks from the root node (not the copy)
with the key of its slot 0, and stops at the leaf's parent, whose words are
kept. The depth of the leaves is held in a register for this, changed only by
a root split and a root collapse. The sibling read follows at once. A node
left with one entry or none is rebalanced with a sibling under the same
parent: the left sibling if there is one, else the right one.

- Borrow, when the sibling holds 3 or 4 entries. The nearest entry of the
  sibling moves into the node, and the parent separator between them becomes
  the key of the moved entry (from the left) or of the sibling's new first
  entry (from the right). In an internal node an entry that crosses the
  separator takes the separator as its key. The node, the sibling and the
  parent are written, and a moved level gets its leaf field rewritten beside
  the first two writes. Borrowing ends the rebalance. An empty leaf that
  borrows holds one key and stays thin, and its next rebalance borrows again
  or merges.
- Merge, when the sibling holds 2 entries or fewer. The right one of the
  pair is appended to the left one (3 entries at most), and in an internal
  node the parent separator becomes the key of the first appended entry.
  Merged leaves take over the next-leaf link of the right leaf, so the leaf
  after them needs no write. Every moved level (two at most) gets its leaf
  field rewritten, the first one beside the survivor write and the freeing
  of the other node, the second beside the move up and the parent check.
  The right node is freed and its slot removed from the parent. The parent
  is then checked in the same way, after a read of its words.

A root internal node left with one child is freed and the child becomes the
root, and a leaf that becomes the root is no longer thin. Internal nodes never
stay with one child. A rebalance gives no response and leaves the response
registers and ``level_count`` unchanged. It clears the kept leaf and the path
that an INSERT right after a FIND would start from. A reset clears every flag.

==================  =========================================================  ======
Step                SRAM accesses                                              Cycles
==================  =========================================================  ======
start               thin leaf read                                             1
walk to the parent  *h* - 1 node reads, the first issued with the leaf's data  *h* - 1
leaf rebalance      sibling read, entry moves in registers                     3
upper rebalance     sibling read, entry moves in registers                     3
borrow              node, sibling and parent writes, 1 record read and         3
                    written beside them (leaf level)
merge               survivor write, free word write of the freed node, 1       2
                    record read and written beside them (leaf level)
move up             a second record read (merge from the right)                1
parent check        parent write, free word write of a collapsed root, or the  1
                    parent read of an upper rebalance, and the second record
                    write
==================  =========================================================  ======

The rebalance takes the following cycles from its start to the first idle
cycle.

=====================================================  =========================
Case                                                   Cycles
=====================================================  =========================
leaf borrow                                            *h* + 7
leaf merge, parent not rebalanced                      *h* + 8
each further merge level                               + 7
a borrow in place of the last merge                    + 6
=====================================================  =========================

DELETE_READ
~~~~~~~~~~~

DELETE_READ is a DELETE that also returns the successor's record in
``rsp_record``, so that the core can make the successor the best level of its
book without a READ_LEVEL. The successor's record is read in the cycle in
which the DELETE ends, and the response follows a cycle later. Without a
successor the response is that of a DELETE. A DELETE_READ with a successor
therefore takes 1 cycle more than the DELETE (5 cycles when no empty leaf is
passed). The successor's level index comes from the leaf read data when the
successor lies in a next leaf, and goes through a 2:1 select and the address
mux to the ``u_levels`` address.

READ_LEVEL and WRITE_LEVEL
~~~~~~~~~~~~~~~~~~~~~~~~~~

READ_LEVEL reads the record and returns it with ``rsp_ok`` = 1, in 2 cycles.
WRITE_LEVEL reads the record and writes head, tail and aggregate quantity from
``req_record`` with the stored leaf field, in 2 cycles, and returns the
written record. The read costs one cycle, where holding the leaf
fields of 256 levels in the unit would cost 2,048 flip-flops. The read also
keeps the leaf field right when the core writes back a record that it read
before a split or merge moved the key.

Posted level writes. The core sends its level writes on a port of their own
(``level_write_valid``, ``level_write_ready``, ``level_write_index`` and
``level_write_record``), which needs no answer. A posted write reads the
record in the cycle it is taken and writes head, tail and aggregate quantity
with the stored leaf field in the next, as WRITE_LEVEL does. It is taken only
where the level macro is free in both cycles: in an idle cycle with no split's
moved levels to fix, in which no request is taken other than a FIND on a tree
of height 3 or more, and in a FIND's walk while its leaf is two reads or more
away and no MOVE is offered. In its write cycle the unit takes only a FIND.
The write cycle has priority over the FIND's level free word read, which the
walk makes again in a later cycle that reads an internal node, and over the
record read for a queued MOVE, which the MOVE then makes as it is taken. When
no such cycle is left, the free word is not held at the FIND's answer, and an
INSERT right after the FIND reads the kept leaf again as a walk of one node
(3 cycles without a split) in place of writing it as it is taken. Every
request taken after the write sees it, and a FIND's own record read at its
leaf comes after it.

MOVE
~~~~

MOVE (opcode 7) gives an existing level a new key. ``req_key`` is the new
key, ``req_level`` the level, and ``req_record`` the level's new head, tail
and quantity, whose head slot is also the slot of the one order that the
caller expects in the level. Bit 54 of ``req_record`` marks the level as
the best of its book, and bit 55 that the caller knows the level to hold
the one order (from its best entry). Both are held for the request and
never stored, and the leaf field and bits 63:56 are ignored. The caller issues a MOVE right after
a FIND of the new key, with nothing but READ_LEVEL and WRITE_LEVEL requests
between the two, and only for a level of the same book. It may queue the
MOVE before that FIND answers: a FIND that hit leaves the key in the kept
leaf, and the MOVE is then refused. The level keeps its index, and ``level_count`` does not change.

Every FIND that reaches a leaf, hit or miss, leaves that leaf in the
registers of the node under change (kept leaf: its index, keys, pointers,
entry count and next-leaf link), and its search key stays in the walk key
register. READ_LEVEL and WRITE_LEVEL keep them. Any other request, a
rebalance and a reset clear them.

In the cycle the MOVE is taken the record is read, and the next cycle is
the check cycle. There the kept words, still in the registers, give the
rest of the request: whether the level is a pointer of the kept leaf,
whether the new key is already there, the edited leaf (the level's slot
removed when it lies there, and the new key inserted in key order with the
level as its pointer, 5 entries at most), and the old key's successor in
the next slot. The edited leaf is written straight from them and
registered for the steps that follow, as after a walk, and the request's
level never reaches the leaf word. In the check cycle the record also
arrives and is checked. The MOVE goes on when the record's head and tail
both equal the given slot, its leaf field is the kept leaf exactly when the kept leaf
holds the level, and the new key is absent from the kept leaf.
Otherwise nothing is written and the MOVE is answered with ``rsp_ok`` = 0
and the record as read, as a READ_LEVEL would be. Only the write enables of
the check cycle depend on the record, through compares of the 10-bit head
and tail and the 8-bit leaf field.

A MOVE queued behind its FIND can have its record read during the FIND's
walk. In each walk cycle of a FIND that reads an internal node, while a MOVE
with the FIND's key is offered, ``u_levels`` reads the record of the MOVE's
level, and a flag (``record_held``) marks the record as held on the read
port until any other access of ``u_levels``. A MOVE taken with its record
held, for the level that was read, is checked in the cycle it is taken, from
the request and the kept leaf, so its take cycle is its check cycle. So is a
MOVE with the short path of bit 55 (below) whose next slot does not lie below
the new key, since its check reads no record. Every count of the case table
below that starts from a kept leaf is then one cycle shorter. A FIND that
hit reads its own record at the leaf, which ends the hold, and the MOVE is
refused as before.

A MOVE whose key is not the kept search key, or that finds no kept leaf,
first walks for its key as an INSERT does, from the root copy when it is
valid. Its record is read in the cycle it is taken and held on the read
port during the walk. The leaf that the walk reaches is taken into the
registers, and the next cycle is the check cycle, which writes the edited
leaf straight from those registers, as an INSERT writes its leaf, and
registers the edit for the steps that follow. The walk thus adds *w*
cycles. A MOVE into an empty tree is answered with ``rsp_ok`` = 0 in the
cycle after it is taken.

- Same leaf. In the check cycle the edited leaf is written, and the record
  is written from ``req_record`` with the kept leaf as its leaf field. The
  MOVE is answered in the next cycle, and ``req_ready`` is high in that
  cycle.
- Another leaf. In the check cycle the record is written with the kept
  leaf as its leaf field, and the edited leaf is written too when it holds
  4 keys or fewer. The MOVE is answered in the next cycle, and
  ``req_ready`` stays low while the unit finishes. The old leaf is read
  through the record's leaf field and written without the level in the
  cycle its words arrive. An edited leaf of 5 entries is then split as by an
  INSERT, with the parent inserts, further splits and root split, and the
  leaf fields of the levels that move to the right half rewritten, but with
  the moved level in place of a new one and no level allocation. An old
  leaf left with one key or none becomes thin (see Thin leaves). It is never
  the root, because a root leaf is the only leaf.

The answer carries ``rsp_ok`` = 1, the new key in ``rsp_key``, the level in
``rsp_level``, and in ``rsp_record`` the new record with the kept leaf as
its leaf field. That leaf field can be out of date once a split of the
kept leaf has moved the level, which only a MOVE to another leaf does.

For a best level the answer carries the new best of the book instead: the
lower of the new key and the old key's successor, which is the next slot of
the old leaf, or slot 0 of the next leaf that holds a key when the old key
was the leaf's last. A successor below the new key is always of the same book, because
both keys lie above the old key, so a successor of another book or none
gives the new key. Within one leaf the successor can only be below the new
key when it is the next slot, because the walk for the new key ended in the
kept leaf, whose bound lies below every key of the next leaf. The choice is
then made in the check cycle. When the successor is lower, ``rsp_key`` and
``rsp_level`` are the successor, its record is read in the cycle after the
writes, and the answer comes 2 cycles later than otherwise.

When bits 54 and 55 are both set, the level is a pointer of the kept leaf
and the new key is not in it, the record of the level is not read: the
record of the next slot of the kept leaf is read in its place in the cycle
the MOVE is taken, the check accepts the MOVE without a record compare, and
a successor below the new key is answered in cycle 2 with that record.
Whether the successor lies below the new key is registered when the MOVE
is taken, from the kept words.

A best MOVE to another leaf is answered only after the old leaf and any
split are written, because the old key and its successor are known only
once the old leaf is read. The next leaf of the old leaf is then read (when
the successor lies there), and an empty one is passed over by reading the
leaf after it, 2 cycles each, or 1 for an empty leaf that ends the tree.
The lower key is chosen, and the record of the new best is read, so that
its leaf field is the final one.

A MOVE within its kept leaf is taken whatever thin leaves the tree holds. A
MOVE that walks, or that can take its key to another leaf, can add nodes, so
it waits for rebalances as an INSERT does (see Thin leaves).

The last column of the case table gives the cycle in which ``req_ready`` is
high again. Each node taken from the free list adds one cycle to it in a
split case, and to the answer of a best level.

==================  ==========================================================  ======
Step                SRAM accesses                                               Cycles
==================  ==========================================================  ======
take request        record read (not when held), then the edit registered or    1
                    the walk started
walk                *w* node reads, only without a kept leaf                    *w*
check               record write and, except for a split, edited leaf write     1
successor           successor's record read (same leaf, successor lower)        2
old leaf            old leaf read, then its write without the level             2
split               node allocation, left and right writes, parent read and     5
                    insert, as an INSERT (+4 for each further split)
best answer         next leaf read when the successor lies there, choice,       4
                    record read of the new best (another leaf)
==================  ==========================================================  ======

=====================================================  =========  ============
Case                                                   Answer     Tree free
=====================================================  =========  ============
order not alone, or new key in the kept leaf           2          2
same leaf                                              2          2
same leaf, best level, successor below the new key     4          4
the same, order known alone (bit 55)                   2          2
another leaf                                           2          4
another leaf, kept leaf split                          2          9
another leaf, best level                               8          8
another leaf, best level, kept leaf split              13         13
each empty leaf passed after the old leaf (best)       +2         +2
each further split (root included)                     +4         +4
without a kept leaf                                    + *w*      + *w*
kept leaf, record held or bit 55 without a record     -1         -1
empty tree                                             1          1
=====================================================  =========  ============

MOVE adds 57 flip-flops, and the shorter splits 4. The kept
leaf reuses the registers of the node under change (136 bits for the index,
four keys and pointers, the entry count and the next-leaf link) and the walk key register (21 bits), which a
FIND did not need after its walk, so it adds only its valid flag.

=================================  ====  ===============================================
Register                           Bits  Use
=================================  ====  ===============================================
``kept_valid``                     1     kept leaf valid
``move_best``                      1     bit 54 of the request
``move_alone``                     1     bit 55 of the request, for a best level in the kept leaf
``move_alone_next``                1     the same, with the next slot's key below the new key
``move_here``                      1     level is a pointer of the kept leaf
``move_clash``                     1     new key already in the kept leaf
``move_walked``                    1     check cycle after a walk
``move_node``                      8     old leaf, then the leaf of its successor
``record_held``                    1     record of a queued MOVE on the read port of ``u_levels``
``held_level``                     8     level of that record
``parent_held``                    1     parent registers hold the walked leaf's parent
``parent_from_held``               1     parent insert from those registers
``node_free_held``                 1     node free word on the read port of ``u_links``
``left_written``                   1     left half written as the INSERT was taken
``answered``                       1     INSERT answered as it was taken
``req_waited``                     1     request offered in the last cycle and not taken
``insert_kept``                    1     leaf of the last INSERT in the node registers
``rebalance``                      1     rebalance of a thin leaf running
``state``, ``alloc_return``        2     one more bit each for the new states
=================================  ====  ===============================================

Thin leaves and posted level writes add the following registers to each tree.

=================================  ====  ===============================================
Register                           Bits  Use
=================================  ====  ===============================================
``thin``                           256   a thin leaf in each node word
``thin_count``                     9     number of thin flags
``thin_pick``                      8     lowest thin flag, registered
``thin_write_q`` and its node      10    flag update of the last node write, applied a cycle later
``nodes_used``                     9     node words in use
``idle_run``                       4     idle cycles without a request, up to 15
``hop_node``, ``hop_valid``        9     next leaf to read past an empty one
``hot_valid``, ``hot_leaf``        9     empty leaf that a successor search passed
``level_write_busy``               1     posted level write in its write cycle
``level_write_held``               8     its level
``level_write_data``               46    its head, tail and aggregate quantity
=================================  ====  ===============================================

Measured cycle counts
~~~~~~~~~~~~~~~~~~~~~

The unit testbench prints the cycle counts seen by height and by the number
of nodes that the operation added (INSERT) or the empty leaves that it passed
(DELETE and DELETE_READ). An extract of seed 1 on the unit of this release
follows. Ranges within a row come from nodes taken from the free list, from a
root copy that a root collapse left invalid, and from child copies not yet
loaded or cleared by a write. INSERTs refused with 256 levels in use, and
requests taken after rebalances that the testbench does not follow, are left
out. The rebalance rows count the busy cycles after the cycle in which a
single thin leaf's rebalance starts, with the nodes it freed.

===========  ======  ===============  ==============
Op           Height  Nodes            Cycles
===========  ======  ===============  ==============
FIND, hit    3       none             4 to 5
FIND, hit    5       none             5 to 6
FIND, hit    7       none             7
INSERT       3       0                4
INSERT       3       1                6
INSERT       3       2                10
INSERT       5       1                7 to 8
INSERT       7       6                29
INSERT       5       0, after FIND    1
INSERT       5       1, after FIND    3
INSERT       1 to 7  any, bit 57      1 to the answer
DELETE       1 to 7  no empty leaf    4
DELETE       1 to 7  kept leaf        2
DELETE_READ  1 to 7  kept leaf        2 to 3
DELETE       3 to 5  1 empty leaf     5 to 6
DELETE       5       46 empty leaves  51
rebalance    4       0 freed          10
rebalance    4       1 freed          11 to 17
rebalance    5       2 freed          19 to 25
===========  ======  ===============  ==============

Long runs of empty leaves appear in the testbench only where it deletes every
key of a tree with no idle cycles between the deletes.

Walk timing
-----------

The walk cycle is the critical path of the unit: SRAM clock-to-output, the
three 21-bit compares, the child select, the address mux and the SRAM address
setup. With 218 ps for the read in the typical-only Liberty (about 240 ps with
the 10% derate), 50 ps of address setup and 25 ps of setup uncertainty, the
logic has about 536 ps of the 851 ps cycle.

The logic on that path is kept to the following.

- Each compare is a prefix tree over 21 bits (greater and equal pairs merged
  in five stages), and its result is gated by the entry count.
- Because the separators are in order, the compares give a one-hot select
  directly, and the child index is an AND-OR of the four 8-bit pointers.
- The child index enters the address at the last 2:1 mux stage, whose select
  is decoded from the state register.

Synthesis at the slow corner, with the SRAMs' typical view derated by 10%,
gives the following for this path, before placement and after the tool's
area recovery.

======================================  ==========
Point                                   Time (ps)
======================================  ==========
``u_keys`` read data valid              240
child index at the address pins         753
required (851 less 50 setup and 25)     776
slack                                   23
======================================  ==========

The logic is 12 cell stages (compare, select and address mux), the last one
driving the address pins of both node SRAMs. Area recovery reshapes the
address mux from one build to the next, so this slack can change by some tens
of picoseconds with edits elsewhere in the unit. The FIND equality compare into the
``u_levels`` address has 69 ps of slack. Other read data reaches the node
address only before the last mux stage and through shallower logic: the leaf
field of a record, the next-leaf link and the entry count that choose between
the next leaf and the root in the key lookup of a DELETE, the sibling pointer
after a parent read, and the entry count that starts a node allocation when a
parent is full.

The first step from the root copy starts at flops: the request key in the
core's request register and the copies. The root copy and the four child
copies are compared at once, so the path has the depth of the walk step and
one more AND-OR stage (the root's choice among the child results), but the
240 ps of the SRAM read are not in front of it. The request key fans out to
15 compares in each tree.

MOVE puts nothing on the walk step. Its edit starts at flops (the request
register and the kept leaf) and ends at registers. In the check cycle the
record read data reaches only the write enables of the three macros,
through the compares of the head, tail and leaf field. After a walk the
check cycle writes the edited leaf from the leaf registers, through the
insert logic of an INSERT's leaf write with the removal of the level in
front of it, so this path starts at flops too. The old leaf is
written from its read data with the level removed, as a parent is written
with an entry inserted. The take of a MOVE, and ``req_ready`` while thin leaves wait for a rebalance,
depend on the request key against the kept search key and on the level
against the kept pointers. These compares start at flops and are shallower
than the first step from the root copy.

Hazards
-------

The unit takes no new request until the current one has answered and its
writes are done, so requests never overlap inside it. The following points
still need care.

- Read data of a macro holds while its chip enable is low. The level free word
  read when an INSERT is taken is used up to *h* + 1 cycles later, so no other
  ``u_levels`` access may come in between. None does in the INSERT sequence.
  The word read when a FIND is taken is used only while ``free_held`` shows
  that nothing has accessed ``u_levels`` since.
- In a write cycle the read port shows the old word of the written address.
  Every field update is therefore a read followed by a write, and no step uses
  read data in the cycle after a write.
- The keys and links of one node are always written in the same cycle, and a
  node is read after its last write, never in the same cycle.
- The level macro has one port, and two accesses can fall after an answer:
  the second moved level of a split (read in the response cycle, written in
  the next) and a posted level write (read as it is taken, written in the
  next cycle). A request taken in those cycles loses its own level macro
  access there. For the level free word that is safe, because it is then
  not held and is read again later in the walk. A FIND's record read at its
  leaf must come after the write, so a FIND is held in the read cycle of a
  split's moved level on a tree of height 2 (one read to the leaf with the
  root copy), and a posted write is taken beside a FIND only while its leaf
  is two reads or more away. An INSERT that walks on a tree of height 5 or
  more is taken beside a moved level, because it reads its free word again
  later in its walk. Every other request waits for both cycles.
- An INSERT answered as it is taken goes on working after its answer. The
  unit takes nothing until it ends, so later requests see the finished tree,
  and the core's copies of level indices are right from the answer on,
  because the allocation is fixed when the INSERT is taken.
- The leaf that an INSERT leaves in the registers for a following delete is
  the word that it wrote. Only the next request can use it, and a rebalance
  clears it first.
- The caller must not INSERT a key that is present, except with bit 56 right
  after a FIND of that key, nor DELETE a level that is free. A free level's
  record holds the free-list link, so its leaf field is meaningless. A DELETE whose leaf does not hold the level is answered with
  ``rsp_ok`` = 0 and changes nothing, but a free level that happens to match
  is not caught. A MOVE to a key that the kept leaf holds is refused in the
  same way, which covers a MOVE sent after a FIND that hit.
- A split or merge changes nodes that a younger search on the same side may
  read. Because the unit answers one request at a time, a search sent after
  the response sees the finished tree. A MOVE to another leaf answers before
  it is done, and ``req_ready`` stays low until its last write. The core's
  own copies of leaf fields go stale after any INSERT, DELETE or MOVE and
  after a rebalance, which is why WRITE_LEVEL keeps the stored one.
- A MOVE to another leaf writes the record and the kept leaf before the old
  leaf, so the level lies in both leaves for 2 cycles. Nothing reads either
  leaf in between.
- Thin leaves stay in the tree between requests, and every request handles
  a leaf of one key or none: a search misses in an empty leaf, an INSERT or
  a MOVE fills it, a DELETE empties it, and a successor search passes it.
  The rebalance changes nodes that the kept leaf and the path kept for an
  INSERT may hold, so it clears both.
- A node write's thin flag is applied a cycle after the write, and the
  lowest flag is registered a cycle after that. A rebalance that starts on a
  leaf whose last write is not yet seen finds it with two keys or more at
  its parent and ends without a change. At most one thin leaf is not yet
  counted when a request is taken, because no request writes a leaf in its
  last cycle and only a DELETE or a MOVE makes a leaf thin, which the node
  bound allows for one leaf.
- The root copy must equal the root node whenever it is marked valid. Every
  node write whose address is the root (or, for a new root, the node that
  becomes the root in that cycle) also loads the copy, and a root collapse,
  a freed root leaf and the first leaf of an empty tree clear its valid bit.
- A valid child copy must equal the node that the root copy points to
  beside it. The child copies follow the root copy's slots, so every root
  write clears them, since it can move the pointers between slots. A write
  of the node clears its copy rather than updating it, so the copies take
  only read data, and the next walk through the slot reads the node again.
  Requests write only leaves in the cycle they are taken, so every write
  that can meet a copy comes from a state whose address is a register.
- A reset empties the tree at once by clearing the root, the counts, the
  high-water marks, the thin flags and the passed leaf record. The SRAM
  contents are not cleared, and nothing reads a word before it has been
  written. ``hit_next`` is low and ``level_write_ready`` is high in the first
  cycle after a reset, and a posted write taken then completes before any
  request reads the level macro.
