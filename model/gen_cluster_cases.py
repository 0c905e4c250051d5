#!/usr/bin/env python3
"""Write the cluster testbench cases, tests/cases/cluster_NAME.hex.

Each file holds one run of tb/mce_cluster_tb.sv as a list of 168-bit records
(42 hex digits), executed in order. Bits 167:160 give the kind, 159:152 its
argument, 151:128 an auxiliary field and 127:0 the data.

====  ========  ==========================================================
kind  record    fields and bench action
====  ========  ==========================================================
0     end       wait for every expected report and update, then pass
1     command   127:0 the order command, queued for the gateway
2     report    argument: core 0 to 7, or 8 for the cluster's own rejects;
                127:0 the next expected report of that stream
3     update    argument: core; 95:0 the next expected update of that core
4     drain     wait until every queued command is taken and every
                expected report and update has arrived, then 31:0 cycles
5     write     139:128 control address, 31:0 data
6     read      139:128 control address, 63:32 mask, 31:0 expected data
7     event     argument: the event below
====  ========  ==========================================================

=====  ===============  ===================================================
event  name             fields
=====  ===============  ===================================================
1      main reset       151:128 orders to be taken first, 15:0 cycles low
2      mgmt reset       151:128 orders to be taken first, 15:0 mgmt cycles
3      reset access     139:128 address read in reset, 31:0 its value
                        after the reset, 79:64 cycles low
4      credit hold      31:0 cycles for which credits are withheld
5      extra credit     7:0 book_credit pulses (0 gives one), back to back,
                        while the cluster holds 8
6      measure          151:128 figure names (0 rotation, 1 random),
                        31:0 warm-up cycles, 63:32 window cycles
7      ack reset        139:128 address written, 31:0 its data, 75:64
                        address and 63:32 data put on after the
                        acknowledge, 87:80 mgmt_clk falling edges before
                        the reset, 111:96 cycles low
=====  ===============  ===================================================

Commands and expectations are queued at once. Writes, reads and events are
made in turn, while queued traffic goes on, and a drain is placed before every
write because a table or halt change must not overtake a command.

A report is expected on the stream of the core that its instrument maps to
in the table as last written, or on the reject stream for status 9. After a
main reset the bench drops whatever of the earlier expectations has not
arrived, so the records after it start from a cluster in its reset state.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mce_model as model  # noqa: E402

REC_END = 0
REC_COMMAND = 1
REC_REPORT = 2
REC_UPDATE = 3
REC_DRAIN = 4
REC_WRITE = 5
REC_READ = 6
REC_EVENT = 7

EV_MAIN_RESET = 1
EV_MGMT_RESET = 2
EV_RESET_ACCESS = 3
EV_CREDIT_HOLD = 4
EV_EXTRA_CREDIT = 5
EV_MEASURE = 6
EV_ACK_RESET = 7

LEVEL_SETTLE = 64
LEVEL_COUNT_MASK = 0x1FFFF800

REJECT_STREAM = 8
CORES = 8
FULL_MASK = 0xFFFFFFFF


def core_register(core, register):
    return 0x800 | (core << 6) | register


def table_entry(core, book, enabled=True):
    return core | (book << 3) | (int(enabled) << 8)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.cluster = model.Cluster(CORES)
        self.records = []
        self.next_id = 0x1000 + seed * 0x10000
        self.live = {}
        self.settled = True

    def record(self, kind, argument=0, auxiliary=0, data=0):
        self.records.append((kind << 160) | (argument << 152) | (auxiliary << 128) | data)

    # traffic

    def order(self, command):
        dispatch = self.cluster.order(command)
        self.record(REC_COMMAND, data=command)
        self.settled = False
        stream = REJECT_STREAM if dispatch.core is None else dispatch.core
        for report in dispatch.reports:
            self.record(REC_REPORT, stream, data=report)
        for update in dispatch.updates:
            self.cluster.book_sent()
            self.cluster.book_credit()
            self.record(REC_UPDATE, dispatch.core, data=update)
        self.track(command, dispatch)
        return dispatch

    def track(self, command, dispatch):
        fields = model.decode_command(command)
        if dispatch.core is None:
            return
        core = self.cluster.cores[dispatch.core]
        for order_id in list(self.live):
            if order_id not in core.orders and self.live[order_id][0] == dispatch.core:
                del self.live[order_id]
        order_id = fields["order_id"]
        if order_id in core.orders:
            self.live[order_id] = (dispatch.core, fields["instrument"], core.orders[order_id].side)

    def new_id(self):
        self.next_id += 1 + self.random.randrange(3)
        return self.next_id & FULL_MASK

    def command(self, opcode, side, instrument, order_id, price, quantity, participant=None):
        if participant is None:
            participant = self.random.randrange(1 << 12)
        return self.order(model.encode_command(opcode, side, instrument, order_id, price, quantity,
                                               participant))

    def new(self, side, instrument, price, quantity, order_id=None):
        if order_id is None:
            order_id = self.new_id()
        self.command(model.OP_NEW, side, instrument, order_id, price, quantity)
        return order_id

    def cancel(self, side, instrument, order_id):
        return self.command(model.OP_CANCEL, side, instrument, order_id, 0, 0)

    def modify(self, side, instrument, order_id, price, quantity):
        return self.command(model.OP_MODIFY, side, instrument, order_id, price, quantity)

    def random_traffic(self, count, instruments, base_price=1000, spread=8):
        for _ in range(count):
            instrument = self.random.choice(instruments)
            live = [order_id for order_id, entry in self.live.items() if entry[1] == instrument]
            choice = self.random.randrange(100)
            side = self.random.randrange(2)
            price = base_price + self.random.randrange(-spread, spread + 1)
            quantity = 1 + self.random.randrange(40)
            if choice < 55 or not live:
                order_id = self.new_id()
                if live and self.random.randrange(40) == 0:
                    order_id = self.random.choice(live)
                self.new(side, instrument, price, quantity, order_id)
            elif choice < 75:
                order_id = self.random.choice(live)
                if self.random.randrange(20) == 0:
                    order_id = self.new_id()
                self.cancel(self.live.get(order_id, (0, 0, side))[2], instrument, order_id)
            elif choice < 92:
                order_id = self.random.choice(live)
                order_side = self.live[order_id][2]
                if self.random.randrange(20) == 0:
                    order_side = 1 - order_side
                self.modify(order_side, instrument, order_id, price, quantity)
            elif choice < 96:
                self.command(self.random.choice([0, 4, 5, 6, 7]), side, instrument, self.new_id(), price,
                             quantity)
            else:
                self.new(side, instrument, price, 0)

    # control and events

    def drain(self, settle=0):
        self.record(REC_DRAIN, data=settle)
        if settle >= LEVEL_SETTLE:
            self.settled = True

    def settle(self):
        # level counts settle within 64 cycles of the last acknowledge
        last = self.records[-1]
        if last >> 160 == REC_DRAIN:
            if last & FULL_MASK < LEVEL_SETTLE:
                self.records[-1] = last & ~FULL_MASK | LEVEL_SETTLE
        else:
            self.drain(LEVEL_SETTLE)
        self.settled = True

    def write(self, address, data):
        self.drain()
        self.cluster.ctl_write(address, data)
        self.record(REC_WRITE, auxiliary=address, data=data)

    def read(self, address, mask=FULL_MASK):
        if (address & 0xE3F) == core_register(0, model.CREG_STATUS) and mask & LEVEL_COUNT_MASK and \
                not self.settled:
            self.settle()
        value = self.cluster.ctl_read(address) & mask
        self.record(REC_READ, auxiliary=address, data=(mask << 32) | value)

    def read_counters(self):
        self.drain(LEVEL_SETTLE)
        for address in (model.TREG_INFO, model.TREG_SEQUENCE, model.TREG_REJECTS, model.TREG_STATUS,
                        model.TREG_ERROR):
            self.read(address)
        for core in range(CORES):
            for register in (model.CREG_STATUS, model.CREG_COMMANDS, model.CREG_FILLS, model.CREG_REJECTS,
                             model.CREG_ERROR):
                self.read(core_register(core, register))

    def event(self, number, auxiliary=0, data=0):
        self.record(REC_EVENT, number, auxiliary, data)

    def main_reset(self, after, low_cycles):
        self.event(EV_MAIN_RESET, after, low_cycles)
        self.cluster.reset()
        self.live = {}
        self.settled = True

    def ack_reset(self, edges, low_cycles, address=5, data=0x1A8, next_address=0x800, next_data=1):
        # a main reset after the acknowledge must not replay the access (review R22)
        self.drain()
        self.cluster.ctl_write(address, data)
        self.cluster.reset()
        self.live = {}
        self.settled = True
        self.event(EV_ACK_RESET, address, (low_cycles << 96) | (edges << 80) | (next_address << 64) |
                   (next_data << 32) | data)
        self.read(next_address)
        self.read(address)

    def end(self):
        self.drain()
        self.record(REC_END)

    def write_file(self, folder, command_line):
        path = os.path.join(folder, "cluster_%s.hex" % self.name)
        with open(path, "w") as output:
            output.write("// generated by %s, do not edit\n" % command_line)
            for word in self.records:
                output.write("%042x\n" % word)
        return path


def all_instruments():
    return list(range(256))


def spread_instruments(random_source, per_core):
    chosen = []
    for core in range(CORES):
        chosen += [core * 32 + book for book in random_source.sample(range(32), per_core)]
    return chosen


# runs

def case_directed(seed):
    case = Case("directed", seed)
    base = 100

    # one book per core, all cores interleaved
    instruments = [core * 32 + (core * 5 + 3) % 32 for core in range(CORES)]
    ids = {}
    for instrument in instruments:
        ids[instrument] = [case.new(model.SELL, instrument, base, 10), case.new(model.SELL, instrument, base + 1, 5)]
    for instrument in instruments:
        case.new(model.BUY, instrument, base, 4)
    for instrument in instruments:
        ids[instrument].append(case.new(model.BUY, instrument, base + 2, 20))
    for instrument in instruments:
        order_id = ids[instrument][2]
        case.modify(model.BUY, instrument, order_id, base + 2, 5)
        case.modify(model.BUY, instrument, order_id, base - 1, 5)
        case.modify(model.BUY, instrument, order_id, base - 1, 7)
        case.modify(model.SELL, instrument, order_id, base - 1, 3)
        case.cancel(model.BUY, instrument, order_id)
        case.cancel(model.BUY, instrument, order_id)
    for instrument in instruments:
        case.new(model.SELL, instrument, base, 0)
        case.command(0, model.SELL, instrument, case.new_id(), base, 1)
        case.command(5, model.BUY, instrument, case.new_id(), base, 1)
        resting = case.new(model.SELL, instrument, base + 9, 3)
        case.new(model.BUY, instrument, base - 9, 3, resting)
        case.new(model.SELL, instrument + 1 if instrument % 32 != 31 else instrument - 1, base, 2, resting)
        ids[instrument].append(resting)

    # halted books
    for core, instrument in enumerate(instruments):
        case.write(core_register(core, model.CREG_HALT), 1 << (instrument % 32))
    for core in (0, 7):
        case.read(core_register(core, model.CREG_HALT))
    for instrument in instruments:
        resting = ids[instrument][3]
        case.new(model.BUY, instrument, base + 9, 1)
        case.modify(model.SELL, instrument, resting, base + 9, 1)
        case.cancel(model.SELL, instrument, resting)
    for core in range(CORES):
        case.write(core_register(core, model.CREG_HALT), 0)

    # the cluster's own rejects
    disabled = [core * 32 + 20 for core in range(CORES)]
    for instrument in disabled:
        case.write(instrument, table_entry(instrument // 32, instrument % 32, False))
    for instrument in disabled[::4]:
        case.read(instrument)
    for instrument in disabled:
        case.new(model.BUY, instrument, base, 5)
        case.modify(model.BUY, instrument, case.new_id(), base, 5)
        case.command(7, model.SELL, instrument, case.new_id(), base, 5)
        case.cancel(model.BUY, instrument, case.new_id())
    for instrument in disabled:
        case.write(instrument, table_entry(instrument // 32, instrument % 32))
    for instrument in disabled:
        case.new(model.BUY, instrument, base, 5)

    # book information
    for core, instrument in list(enumerate(instruments))[::2]:
        case.write(core_register(core, model.CREG_BOOK_SELECT), instrument % 32)
        case.read(core_register(core, model.CREG_BOOK_SELECT))
        case.read(core_register(core, model.CREG_BOOK_INFO))
    case.read_counters()

    # read-only and unused addresses ignore writes
    for address in (model.TREG_INFO, model.TREG_SEQUENCE, model.TREG_REJECTS, model.TREG_STATUS, 0x105, 0x7FF,
                    0xA00, 0xFFF, core_register(4, model.CREG_STATUS), core_register(4, model.CREG_COMMANDS),
                    core_register(5, 0x3F)):
        case.write(address, FULL_MASK)
    case.write(model.TREG_ERROR, FULL_MASK)
    case.write(core_register(6, model.CREG_ERROR), FULL_MASK)
    case.write(core_register(6, model.CREG_BOOK_SELECT), FULL_MASK)
    case.read(core_register(6, model.CREG_BOOK_SELECT))
    case.read(core_register(6, model.CREG_BOOK_INFO))
    for address in (0x105, 0x1FF, 0x7FF, 0xA00, 0xFFF, core_register(3, 0x3F), model.TREG_INFO,
                    model.TREG_SEQUENCE, model.TREG_REJECTS, model.TREG_STATUS, model.TREG_ERROR,
                    core_register(4, model.CREG_STATUS), core_register(4, model.CREG_COMMANDS),
                    core_register(6, model.CREG_ERROR)):
        case.read(address)

    # every table entry rewritten with its value in ascending order, then all read back
    for instrument in all_instruments():
        case.write(instrument, case.cluster.ctl_read(instrument))
    for instrument in all_instruments():
        case.read(instrument)
    case.write(254, case.cluster.ctl_read(254))
    case.read(255)

    for core in range(CORES):
        level_chains(case, core)
    best_appends(case)
    for core in range(CORES):
        hash_full(case, core)
    full_tables(case)
    case.read_counters()
    case.end()
    return case


def best_appends(case):
    # a second order at the best bid and ask of every book, then both swept, so that each side's tail is used
    for book in range(32):
        for core in range(CORES):
            instrument = core * 32 + book
            case.new(model.BUY, instrument, 1050, 2)
            case.new(model.SELL, instrument, 1060, 2)
            case.new(model.BUY, instrument, 1050, 3)
            case.new(model.SELL, instrument, 1060, 3)
    for book in range(32):
        for core in range(CORES):
            instrument = core * 32 + book
            case.new(model.SELL, instrument, 1050, 5)
            case.new(model.BUY, instrument, 1060, 5)


def level_chains(case, core):
    # cancels of middle orders, one with the other side named, appends to the best and a lower level, then a sweep
    for book in (10, 11):
        instrument = core * 32 + book
        for side in (model.BUY, model.SELL):
            step = -1 if side == model.BUY else 1
            price = 1000 if side == model.BUY else 1100
            ids = [case.new(side, instrument, price, 2 + index) for index in range(4)]
            case.new(side, instrument, price + step, 3)
            case.cancel(side, instrument, ids[1])
            case.new(side, instrument, price, 7)
            case.cancel(1 - side, instrument, ids[2])
            for quantity in (9, 4, 6, 8):
                case.new(side, instrument, price, quantity)
            for quantity in (4, 5, 6, 8):
                case.new(side, instrument, price + 2 * step, quantity)
            case.new(1 - side, instrument, price + 3 * step, 90)


def hash_full(case, core):
    # eight IDs with equal buckets fill their candidates, the ninth is rejected with 11
    group = model.same_buckets(0x2468ACE0 + core * 0x01010101, 10)
    for index, order_id in enumerate(group[:8]):
        case.command(model.OP_NEW, model.SELL, core * 32 + index, order_id, 900, 5)
    case.command(model.OP_NEW, model.SELL, core * 32 + 8, group[8], 901, 5)
    case.command(model.OP_NEW, model.BUY, core * 32 + 8, group[8], 900, 5)
    case.command(model.OP_CANCEL, model.SELL, core * 32 + 3, group[3], 0, 0)
    case.command(model.OP_NEW, model.BUY, core * 32 + 9, group[9], 800, 5)
    case.command(model.OP_NEW, model.SELL, core * 32 + 9, group[8], 900, 5)
    for index, order_id in enumerate(group[:8]):
        if index != 3:
            case.command(model.OP_CANCEL, model.SELL, core * 32 + index, order_id, 0, 0)
    case.command(model.OP_CANCEL, model.BUY, core * 32 + 9, group[9], 0, 0)


def full_tables(case):
    # 1,024 resting orders on 256 levels a side in every core, then the rejects and a level freed next to a new best
    serial = [0x51000000]

    def free_id(core):
        engine = case.cluster.cores[core]
        while True:
            serial[0] = (serial[0] + 0x10003) & FULL_MASK
            if engine.hash_bank(serial[0]) is not None and serial[0] not in engine.orders:
                return serial[0]

    def order(core, opcode, side, book, price, quantity, order_id=None):
        if order_id is None:
            order_id = free_id(core)
        case.command(opcode, side, core * 32 + book, order_id, price, quantity)

    for core in range(CORES):
        for resting in list(case.cluster.cores[core].orders.values()):
            case.command(model.OP_CANCEL, resting.side, resting.instrument, resting.order_id, 0, 0)
    for book in range(32):
        for level in range(8):
            for side, price in ((model.BUY, 1000 - level), (model.SELL, 2000 + level)):
                for _ in range(2):
                    for core in range(CORES):
                        order(core, model.OP_NEW, side, book, price, 3)
    case.drain()
    for core in range(CORES):
        case.read(core_register(core, model.CREG_STATUS))
    for core in range(CORES):
        book = (core * 5) % 32
        order(core, model.OP_NEW, model.BUY, book, 1500, 5)
        order(core, model.OP_NEW, model.SELL, book, 1000, 8)
        order(core, model.OP_NEW, model.BUY, book, 1000, 4)
    for core in range(CORES):
        book = (core * 5) % 32
        for resting in list(case.cluster.cores[core].books[book].sides[model.BUY][999]):
            order(core, model.OP_CANCEL, model.BUY, book, 0, 0, resting.order_id)
        order(core, model.OP_NEW, model.BUY, (book + 1) % 32, 1001, 4)
        order(core, model.OP_NEW, model.BUY, (book + 2) % 32, 1001, 4)
        order(core, model.OP_NEW, model.BUY, book, 2000, 2)
        order(core, model.OP_NEW, model.SELL, book, 1900, 4)
    case.drain()
    for core in range(CORES):
        case.read(core_register(core, model.CREG_STATUS))


def case_random(seed, name="random", count=1500):
    case = Case(name, seed)
    instruments = spread_instruments(case.random, 3)
    disabled = case.random.sample(instruments, 3)
    for instrument in disabled:
        case.write(instrument, table_entry(instrument // 32, instrument % 32, False))
    case.random_traffic(count, instruments)
    case.read_counters()
    case.end()
    return case


def case_remap(seed):
    case = Case("remap", seed)
    old = 5
    moved = 40

    # instrument 5 rests sells in core 0 book 5, instrument 40 in core 1 book 8
    old_ids = [case.new(model.SELL, old, 200 + step, 10) for step in range(4)]
    moved_ids = [case.new(model.SELL, moved, 300 + step, 10) for step in range(2)]
    case.drain()

    # disabled instrument: new orders are rejected, cancels still reach the book
    case.write(old, table_entry(0, 5, False))
    case.new(model.BUY, old, 250, 5)
    case.modify(model.SELL, old, old_ids[0], 190, 5)
    case.cancel(model.SELL, old, old_ids[0])

    # instrument 40 onto the book that instrument 5 still holds
    case.write(moved, table_entry(0, 5))
    case.new(model.BUY, moved, 250, 5)
    case.cancel(model.SELL, moved, moved_ids[0])
    for order_id in old_ids[1:]:
        case.cancel(model.SELL, old, order_id)
    case.new(model.BUY, moved, 250, 5)
    case.new(model.SELL, moved, 240, 2)
    case.cancel(model.SELL, old, case.new_id())
    case.write(core_register(0, model.CREG_BOOK_SELECT), 5)
    case.read(core_register(0, model.CREG_BOOK_INFO))

    # instrument 40's old book keeps its orders, and nothing reaches it now
    case.write(core_register(1, model.CREG_BOOK_SELECT), 8)
    case.read(core_register(1, model.CREG_BOOK_INFO))
    case.write(old, table_entry(1, 8))
    case.new(model.BUY, old, 400, 5)
    case.write(73, table_entry(1, 8))
    case.cancel(model.SELL, 73, moved_ids[1])

    # half of core 2's instruments swap books with half of core 5's
    for instrument in range(64, 80):
        case.write(instrument, table_entry(5, instrument % 32))
        case.write(instrument + 96, table_entry(2, instrument % 32))
    for instrument in range(64, 80, 5):
        case.read(instrument)
        case.read(instrument + 96)
    instruments = [64 + step * 2 for step in range(8)] + [160 + step * 2 for step in range(8)] + [moved, 73, 100, 230]
    case.random_traffic(600, instruments, base_price=500)
    case.read_counters()
    case.end()
    return case


def case_lanes(seed):
    case = Case("lanes", seed)
    instruments = spread_instruments(case.random, 2)

    # a burst of cluster rejects against the slow lanes
    case.write(instruments[0], table_entry(instruments[0] // 32, instruments[0] % 32, False))
    for _ in range(40):
        case.new(model.BUY, instruments[0], 1000, 5)
    case.write(instruments[0], table_entry(instruments[0] // 32, instruments[0] % 32))

    # deep books so that most orders sweep several levels
    for instrument in instruments:
        for step in range(4):
            case.new(model.SELL, instrument, 1000 + step, 3 + step)
            case.new(model.BUY, instrument, 990 - step, 3 + step)
    for _ in range(500):
        instrument = case.random.choice(instruments)
        side = case.random.randrange(2)
        price = 1010 if side == model.BUY else 980
        case.new(side, instrument, price, 1 + case.random.randrange(12))
        refill = case.random.choice(instruments)
        case.new(model.SELL, refill, 1000 + case.random.randrange(4), 1 + case.random.randrange(6))
        case.new(model.BUY, refill, 987 + case.random.randrange(4), 1 + case.random.randrange(6))
    case.read_counters()
    case.end()
    return case


def case_publisher(seed):
    case = Case("publisher", seed)
    instruments = spread_instruments(case.random, 4)
    for _ in range(200):
        case.new(case.random.randrange(2), case.random.choice(instruments), 1000 + case.random.randrange(-20, 21),
                 1 + case.random.randrange(20))
    case.event(EV_CREDIT_HOLD, data=600)
    case.random_traffic(400, instruments)
    case.event(EV_CREDIT_HOLD, data=300)
    case.random_traffic(200, instruments)
    case.drain()
    case.event(EV_EXTRA_CREDIT)
    case.cluster.book_credit()
    case.read(model.TREG_ERROR)
    case.write(model.TREG_ERROR, 1)
    case.read(model.TREG_ERROR)

    # the extra credit must not raise the count above 8
    case.random_traffic(150, instruments)
    case.event(EV_CREDIT_HOLD, data=400)

    # three pulses beyond 8, then twelve updates with credits withheld: exactly 8 go out
    case.drain()
    case.event(EV_EXTRA_CREDIT, data=3)
    for _ in range(3):
        case.cluster.book_credit()
    case.read(model.TREG_ERROR)
    updates = 0
    for index in range(12):
        instrument = (index % CORES) * 32 + 24 + index // CORES
        updates += len(case.order(model.encode_command(model.OP_NEW, model.BUY, instrument, case.new_id(),
                                                       3000 + index, 5, 0x123)).updates)
    if updates != 12:
        raise AssertionError("expected 12 updates, got %d" % updates)
    case.event(EV_CREDIT_HOLD, data=300)
    case.write(model.TREG_ERROR, 1)
    case.read(model.TREG_ERROR)
    case.read_counters()
    case.end()
    return case


def case_reset(seed):
    case = Case("reset", seed)
    instruments = spread_instruments(case.random, 3)
    case.write(7, table_entry(0, 7, False))
    case.write(100, table_entry(6, 1))
    for book in range(32):
        case.new(model.BUY, book, 900, 1)
    case.random_traffic(700, instruments + [7, 100])
    case.main_reset(350, 3)

    # an order and a read in the first cycle after the reset
    case.new(model.BUY, instruments[0], 1000, 10)
    case.read(7)
    case.read(100)

    # the reset clears the owner of every book that had traffic
    for core in range(1, CORES):
        case.write(core_register(core, model.CREG_BOOK_SELECT), instruments[3 * core + 1] % 32)
        case.read(core_register(core, model.CREG_BOOK_INFO))
    for book in range(32):
        case.write(core_register(0, model.CREG_BOOK_SELECT), book)
        case.read(core_register(0, model.CREG_BOOK_INFO))

    # the restarted cluster holds exactly 8 publisher credits
    case.random_traffic(500, instruments)
    case.event(EV_CREDIT_HOLD, data=900)
    case.main_reset(250, 24)
    case.new(model.SELL, instruments[1], 1000, 10)
    case.read(model.TREG_INFO)
    case.random_traffic(300, instruments)
    case.read_counters()
    case.end()
    return case


def case_reset_access(seed):
    case = Case("reset_access", seed)
    instruments = spread_instruments(case.random, 3)
    case.write(12, table_entry(3, 30))
    case.random_traffic(300, instruments)
    case.drain()
    case.cluster.reset()
    case.live = {}
    case.event(EV_RESET_ACCESS, 12, (200 << 64) | case.cluster.ctl_read(12))
    case.random_traffic(300, instruments + [12])

    # a core register read in reset waits until the cores have left it
    halt = core_register(3, model.CREG_HALT)
    case.write(halt, 0x00F000F0)
    case.read(halt)
    case.random_traffic(100, instruments)
    case.drain()
    case.cluster.reset()
    case.live = {}
    case.event(EV_RESET_ACCESS, halt, (200 << 64) | case.cluster.ctl_read(halt))
    case.random_traffic(100, instruments)

    # fields changed after the acknowledge, then a main reset
    for edges, low_cycles in ((0, 2), (1, 2), (3, 10), (10, 4)):
        case.ack_reset(edges, low_cycles)
        if case.cluster.ctl_read(0x800) != 0 or case.cluster.ctl_read(5) != table_entry(0, 5):
            raise AssertionError("model keeps the access across the reset")
        case.random_traffic(30, instruments + [5])
    case.read_counters()
    case.end()
    return case


def case_mgmt_reset(seed):
    case = Case("mgmt_reset", seed)
    instruments = spread_instruments(case.random, 3)
    case.write(9, table_entry(0, 9, False))
    case.write(core_register(2, model.CREG_HALT), 1 << 17)
    case.random_traffic(400, instruments + [9, 81])
    case.event(EV_MGMT_RESET, 150, 3)

    # an access right after the reset ends
    case.read(9)
    case.random_traffic(400, instruments + [9, 81])
    case.event(EV_MGMT_RESET, 200, 40)
    case.read(core_register(2, model.CREG_HALT))
    case.write(9, table_entry(0, 9))
    case.read(9)
    case.random_traffic(100, instruments + [9])
    case.read_counters()
    case.end()
    return case


def new_bests(case, count, step):
    # each order a new best bid or ask in one of eight books of every core in turn, so each gives an update
    for index in range(count):
        core = index % CORES
        book = (index // CORES) % 8
        side = (index // (8 * CORES)) % 2
        level = step[0] + index // (16 * CORES)
        price = 1000 + level if side == model.BUY else 2000 - level
        case.new(side, core * 32 + book, price, 5)
    step[0] += count // (16 * CORES) + 1


def case_reset_updates(seed):
    # a main reset of 2 and of 20 cycles while updates leave at one a cycle
    case = Case("reset_updates", seed)
    step = [0]
    for low_cycles in (2, 20):
        # every order is taken before rst_n falls, as the bench loses track of one taken at the third edge of a
        # 2-cycle reset, and the cores' updates are still leaving when it falls
        new_bests(case, 400, step)
        case.main_reset(400, low_cycles)
    new_bests(case, 320, step)
    case.read_counters()
    case.end()
    return case


def rest_large_orders(case, price_of):
    for instrument in all_instruments():
        case.new(model.SELL, instrument, price_of(instrument), 60000)
    case.drain()


def case_workload(seed, rotation=True):
    case = Case("workload" if rotation else "workload_random", seed)

    def price_of(instrument):
        return 2000 + instrument % 13

    rest_large_orders(case, price_of)
    for index in range(2800):
        if rotation:
            instrument = (index % CORES) * 32 + case.random.randrange(32)
        else:
            instrument = case.random.randrange(256)
        case.new(model.BUY, instrument, price_of(instrument), 1 + case.random.randrange(16))
    case.event(EV_MEASURE, 0 if rotation else 1, (2000 << 32) | 400)
    case.drain()
    for address in (model.TREG_SEQUENCE, model.TREG_REJECTS, model.TREG_STATUS, model.TREG_ERROR):
        case.read(address)
    for core in range(CORES):
        case.read(core_register(core, model.CREG_FILLS))
    case.end()
    return case


def tag_twin(case, core, order_id, start):
    # an unused ID with the hash tag of a resting order and its bucket in that order's bank, so that the
    # lookup hits and only the full compare rejects it
    engine = case.cluster.cores[core]
    bank = engine.orders[order_id].bank
    bucket = model.hash_buckets(order_id)[bank]
    for high in range(start, 1 << 10):
        twin = order_id ^ (high << 22)
        if model.hash_buckets(twin)[bank] == bucket and twin not in engine.orders and \
                engine.hash_bank(twin) is not None:
            return twin
    raise AssertionError("no tag twin for %08x" % order_id)


def better_rounds(case, side, rounds, start, crossing):
    # a new best a core, read back by a one-lot fill at its price and cancelled; the price alternates in bit 0
    for number in range(start, start + rounds):
        price = 1500 - number if side == model.SELL else 1500 + number
        instruments = [core * 32 + number % 24 for core in range(CORES)]
        if crossing:
            for instrument in instruments:
                case.new(1 - side, instrument, price, 1)
        ids = [case.new(side, instrument, price, 5) for instrument in instruments]
        for instrument in instruments:
            case.new(1 - side, instrument, price, 1)
        for instrument, order_id in zip(instruments, ids):
            case.cancel(side, instrument, order_id)


def full_side_rounds(case, side, victims, sources, rounds, start):
    # at a full side, a cancel that empties a level and right behind it a new best of another book whose ID
    # hits a tag, so that it waits for the level count in DECIDE; a one-lot fill reads its price back
    for number in range(start, start + rounds):
        case.drain()
        price = 1900 - number if side == model.SELL else 1100 + number
        for core in range(CORES):
            instrument = core * 32 + number % 24
            twin = tag_twin(case, core, sources[core], number + 1)
            case.cancel(side, victims[core][0], victims[core][1])
            case.new(side, instrument, price, 5, twin)
            victims[core] = (instrument, twin)
        for core in range(CORES):
            case.new(1 - side, core * 32 + number % 24, price, 1)


def last_level_rounds(case, side, rounds):
    # at 255 levels, a new best takes the last level and a second one right behind it must find none
    for number in range(rounds):
        case.drain()
        price = 1950 - number if side == model.SELL else 1050 + number
        ids = []
        for core in range(CORES):
            ids.append(case.new(side, core * 32 + 8 + number, price, 2))
            case.new(side, core * 32 + 16 + number, price, 2)
        for core in range(CORES):
            case.cancel(side, core * 32 + 8 + number, ids[core])


def case_posted(seed):
    case = Case("posted", seed)

    # new best levels posted from CHECK and, behind a fill, from REST; a spare new best between the halves
    # moves the rounds onto the other posted entry of the side
    for side in (model.SELL, model.BUY):
        spare = []
        for crossing in (False, True):
            for half in range(2):
                better_rounds(case, side, 3, 6 * crossing + 3 * half, crossing)
                case.drain()
                price = 1400 if side == model.SELL else 1600
                spare += [case.new(side, core * 32 + 28 + 2 * crossing + half, price, 2) for core in range(CORES)]
        case.drain()
        for index, order_id in enumerate(spare):
            case.cancel(side, (index % CORES) * 32 + 28 + index // CORES, order_id)

    # 256 levels a side in every core, one order each
    lone = [([], []) for _ in range(CORES)]
    for book in range(32):
        for level in range(8):
            for side, price in ((model.BUY, 1000 - level), (model.SELL, 2000 + level)):
                for core in range(CORES):
                    instrument = core * 32 + book
                    lone[core][side].append((instrument, case.new(side, instrument, price, 3)))
    case.drain()
    for core in range(CORES):
        case.read(core_register(core, model.CREG_STATUS))

    # asks, then bids, at 256 levels
    for side in (model.SELL, model.BUY):
        victims = [lone[core][side][-1] for core in range(CORES)]
        sources = [lone[core][side][-2][1] for core in range(CORES)]
        full_side_rounds(case, side, victims, sources, 4, 0)

        # the trade deletes a level without posting and the added level is posted, so the next rounds take
        # the other posted entry, still at 256 levels
        case.drain()
        best, added = (2000, 2011) if side == model.SELL else (1000, 989)
        for core in range(CORES):
            case.new(1 - side, core * 32 + 31, best, 4)
        for core in range(CORES):
            case.new(side, core * 32 + 31, added, 3)
        full_side_rounds(case, side, victims, sources, 4, 4)
        case.drain()
        for core in range(CORES):
            case.cancel(side, lone[core][side][-3][0], lone[core][side][-3][1])
        last_level_rounds(case, side, 2)
        case.drain()
        for core in range(CORES):
            case.read(core_register(core, model.CREG_STATUS))
    case.read_counters()
    case.end()
    return case


def toward_best(side, steps):
    return steps if side == model.BUY else -steps


def ladder_moves(case, side, count, instruments):
    # each lone order moved a tick either way, behind the worst and ahead of the best, and back. A new
    # order at the price it left must get a level of its own, which a move that kept the old key fails.
    base = 1000 if side == model.BUY else 1100
    prices = [base - toward_best(side, 3 * level) for level in range(count)]
    ids = [[case.new(side, instrument, price, 4) for instrument in instruments] for price in prices]
    for level, price in enumerate(prices):
        targets = (price + toward_best(side, 1), price - toward_best(side, 1), prices[-1] - toward_best(side, 2),
                   prices[0] + toward_best(side, 2))
        for target in targets:
            for instrument, order_id in zip(instruments, ids[level]):
                case.modify(side, instrument, order_id, target, 4)
            probes = [case.new(side, instrument, price, 2) for instrument in instruments]
            for instrument, order_id in zip(instruments, probes):
                case.cancel(side, instrument, order_id)
            for instrument, order_id in zip(instruments, ids[level]):
                case.modify(side, instrument, order_id, price, 4)
    for level in range(count):
        for instrument, order_id in zip(instruments, ids[level]):
            case.cancel(side, instrument, order_id)
    case.drain()


def restock(case, instrument):
    book = case.cluster.cores[instrument // 32].books[instrument % 32]
    for side, base in ((model.BUY, 1000), (model.SELL, 1010)):
        while len(book.sides[side]) < 4:
            if book.sides[side]:
                price = min(book.sides[side]) - 1 if side == model.BUY else max(book.sides[side]) + 1
            else:
                price = base
            case.new(side, instrument, price, 5 + case.random.randrange(5))
    return book


def best_order(book, side, position):
    orders = book.sides[side][book.best(side)]
    return orders[min(position, len(orders) - 1)]


def write_best(case, instrument):
    # a command that writes the best of one side
    book = restock(case, instrument)
    side = case.random.randrange(2)
    best = book.best(side)
    room = abs(book.best(1 - side) - best) > 1
    kind = case.random.choice(("better", "join", "cancel", "modify", "fill", "raise", "empty"))
    if kind == "better" and room:
        case.new(side, instrument, best + toward_best(side, 1), 3)
    elif kind == "join":
        case.new(side, instrument, best, 2)
    elif kind == "cancel":
        case.cancel(side, instrument, best_order(book, side, 1).order_id)
    elif kind == "modify":
        order = best_order(book, side, case.random.randrange(2))
        case.modify(side, instrument, order.order_id, best, max(1, order.quantity - 1))
    elif kind == "fill":
        case.new(1 - side, instrument, best, 1 + case.random.randrange(3))
    elif kind == "raise" and room:
        order = best_order(book, side, 1)
        case.modify(side, instrument, order.order_id, best + toward_best(side, 1), order.quantity)
    else:
        for order in list(book.sides[side][best]):
            case.cancel(side, instrument, order.order_id)


def follow_up(case, instrument):
    # the next command of the same book, queued right behind the best write
    book = restock(case, instrument)
    side = case.random.randrange(2)
    best = book.best(side)
    order = best_order(book, side, case.random.randrange(3))
    kind = case.random.choice(("lower", "lower", "raise", "move", "join", "behind", "better", "fill", "cancel"))
    if kind == "lower":
        case.modify(side, instrument, order.order_id, order.price, max(1, order.quantity - 1))
    elif kind == "raise":
        case.modify(side, instrument, order.order_id, order.price, order.quantity + 2)
    elif kind == "move":
        price = order.price - toward_best(side, 1 + case.random.randrange(3))
        case.modify(side, instrument, order.order_id, price, order.quantity)
    elif kind == "join":
        case.new(side, instrument, best, 2)
    elif kind == "behind":
        case.new(side, instrument, best - toward_best(side, 1 + case.random.randrange(3)), 2)
    elif kind == "better":
        case.new(side, instrument, best + toward_best(side, 1), 2)
    elif kind == "fill":
        case.new(1 - side, instrument, best, 1 + case.random.randrange(4))
    else:
        case.cancel(side, instrument, order.order_id)


def case_modify_chains(seed):
    case = Case("modify_chains", seed)

    # price modifies in a tree of one to six levels, one book a core
    instruments = [core * 32 + 9 for core in range(CORES)]
    for side in (model.BUY, model.SELL):
        for count in range(1, 7):
            ladder_moves(case, side, count, instruments)

    # pairs of commands of one book, the second queued behind the best write of the first
    books = [[core * 32 + 12, core * 32 + 21] for core in range(CORES)]
    for _ in range(160):
        for core in range(CORES):
            instrument = case.random.choice(books[core])
            write_best(case, instrument)
            follow_up(case, instrument)
    case.read_counters()
    case.end()
    return case


# modifies of lone asks on an ask tree seven deep in core 0, offered back to back so that core 0
# alone works and its queue stays full. The reads behind each window are made in turn while the
# modifies run. The commands counter, read fourth, reaches the core 290 to 300 cycles after the
# window's first modify, and must count all 30, which take 240 cycles at 8 cycles each and 15
# more for the last acknowledge.
TIMED_MODIFIES = 30


def case_timed(seed):
    case = Case("timed", seed)
    deep, second = 5, 6
    ids = {}
    for price in range(2254, 1999, -2):
        ids[(deep, price)] = case.new(model.SELL, deep, price, 5)
    for price in (3006, 3004, 3002, 3000):
        ids[(second, price)] = case.new(model.SELL, second, price, 5)
    for price in range(1998, 1758, -2):
        ids[(deep, price)] = case.new(model.SELL, deep, price, 5)
    case.drain(LEVEL_SETTLE)

    # each mover to the free odd price above its home and back, in one book, then alternating
    # with a second book
    one_book = [(deep, price) for price in range(2016, 2227, 30)]
    second_book = [(second, price) for price in (3006, 3004, 3002, 3000)]
    alternating = [mover for index in range(4) for mover in (one_book[2 * index], second_book[index])]
    prices = {}
    for movers in (one_book, alternating):
        step = 0
        for _ in range(3):
            for _ in range(TIMED_MODIFIES):
                book, home = movers[step % len(movers)]
                price = home + 1 if prices.get((book, home), home) == home else home
                case.modify(model.SELL, book, ids[(book, home)], price, 5)
                prices[(book, home)] = price
                step += 1
            for register in (model.CREG_FILLS, model.CREG_REJECTS, model.CREG_ERROR, model.CREG_COMMANDS):
                case.read(core_register(0, register))
            case.drain(16)
    case.read_counters()
    case.end()
    return case


def build(seed):
    return [
        case_directed(seed),
        case_random(seed + 1),
        case_remap(seed + 2),
        case_lanes(seed + 3),
        case_publisher(seed + 4),
        case_reset(seed + 5),
        case_reset_access(seed + 6),
        case_mgmt_reset(seed + 7),
        case_workload(seed + 8, True),
        case_workload(seed + 9, False),
        case_posted(seed + 10),
        case_modify_chains(seed + 11),
        case_reset_updates(seed + 12),
        case_timed(seed + 13),
    ]


def main():
    parser = argparse.ArgumentParser(description="write the cluster testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    command_line = "python3 model/gen_cluster_cases.py --seed %d" % arguments.seed
    for case in build(arguments.seed):
        path = case.write_file(arguments.out, command_line)
        print("%s: %d records" % (os.path.normpath(path), len(case.records)))


if __name__ == "__main__":
    main()
