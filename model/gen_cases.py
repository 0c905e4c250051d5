import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mce_model import (BUY, CREG_BOOK_INFO, CREG_BOOK_SELECT, CREG_COMMANDS, CREG_ERROR,
                       CREG_FILLS, CREG_HALT, CREG_REJECTS, CREG_STATUS, LEVELS_PER_SIDE, MASK32,
                       OP_CANCEL, OP_MODIFY, OP_NEW, ORDER_SLOTS, SELL, Core, decode_report,
                       encode_command, encode_order, hash_buckets, same_buckets)
from modify_budget import Tree, tree_key

COMMAND_LINE = "python3 model/gen_cases.py"
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

EV_END = 0
EV_COMMAND = 1
EV_WRITE = 2
EV_READ = 3
EV_RESET = 4
EV_IDLE = 5
EV_CONTROL = 6
EV_DRAIN = 7

HOLD_REPORTS = 1 << 0
HOLD_UPDATES = 1 << 1
WINDOW_START = 1 << 2
WINDOW_END = 1 << 3
FIGURE_ORDER = 1 << 4
FIGURE_MODIFY = 2 << 4
FIGURE_MODIFY_ONE_BOOK = 3 << 4
FIGURE_SAME_FILL = 4 << 4
FIGURE_SAME_REST = 5 << 4
FIGURE_SAME_BETTER = 6 << 4
OVERRUN = 1 << 8
EXTRA_REPORT_CREDIT = 1 << 9
EXTRA_UPDATE_CREDIT = 1 << 10
REPEAT = 1 << 11

LEVEL_SETTLE = 64
LEVEL_COUNT_MASK = 0x1FFFF800


class Run:
    def __init__(self, name):
        self.name = name
        self.core = Core()
        self.events = []
        self.reports = []
        self.updates = []
        self.sequence = 0
        self.settled = True

    def event(self, kind, value=0):
        self.events.append((kind << 165) | value)

    def reset(self, cycles=8):
        self.core.reset()
        self.settled = True
        self.event(EV_RESET, (len(self.updates) << 64) | (len(self.reports) << 32) | cycles)

    def command(self, opcode, side, instrument, order_id, price, quantity, participant=0x5A5,
                book=None, sequence=None):
        if book is None:
            book = instrument % 32
        if sequence is None:
            sequence = self.sequence
            self.sequence = (self.sequence + 1) & MASK32
        word = encode_order(encode_command(opcode, side, instrument, order_id, price, quantity,
                                           participant), book, sequence)
        reports, updates = self.core.command(word)
        self.reports += reports
        self.updates += updates
        self.event(EV_COMMAND, word)
        self.settled = False
        return decode_report(reports[-1])

    def new(self, side, instrument, order_id, price, quantity, **options):
        return self.command(OP_NEW, side, instrument, order_id, price, quantity, **options)

    def cancel(self, side, instrument, order_id, **options):
        options.setdefault("price", 0)
        options.setdefault("quantity", 0)
        return self.command(OP_CANCEL, side, instrument, order_id, **options)

    def modify(self, side, instrument, order_id, price, quantity, **options):
        return self.command(OP_MODIFY, side, instrument, order_id, price, quantity, **options)

    def repeat(self, count, opcode, side, instrument, order_id, price, quantity, participant=0x5A5,
               book=None):
        # a command sent count times, each copy with one report and no update
        if book is None:
            book = instrument % 32
        word = encode_order(encode_command(opcode, side, instrument, order_id, price, quantity,
                                           participant), book, self.sequence)
        self.sequence = (self.sequence + 1) & MASK32
        first = None
        for _ in range(count):
            reports, updates = self.core.command(word)
            if first is None:
                first = reports
            if reports != first or len(reports) != 1 or updates:
                raise AssertionError("a repeated command must give one equal report and no update")
        self.drain()
        self.control(REPEAT | (count << 32))
        self.reports += first
        self.event(EV_COMMAND, word)
        self.settled = False
        return decode_report(first[0])

    def write(self, address, data):
        self.core.cfg_write(address, data)
        self.event(EV_WRITE, (address << 96) | (data & MASK32))

    def read(self, address, mask=MASK32, expected=None):
        # level counts settle within 64 cycles of the last acknowledge
        if address == CREG_STATUS and mask & LEVEL_COUNT_MASK and not self.settled:
            self.settle()
        if expected is None:
            expected = self.core.cfg_read(address)
        self.event(EV_READ, (address << 96) | (mask << 32) | (expected & mask))

    def idle(self, cycles):
        self.event(EV_IDLE, cycles)

    def control(self, bits):
        self.event(EV_CONTROL, bits)

    def drain(self, settle=8):
        self.event(EV_DRAIN, (len(self.updates) << 64) | (len(self.reports) << 32) | settle)
        if settle >= LEVEL_SETTLE:
            self.settled = True

    def settle(self):
        last = self.events[-1]
        if last >> 165 == EV_DRAIN:
            if last & MASK32 < LEVEL_SETTLE:
                self.events[-1] = last & ~MASK32 | LEVEL_SETTLE
        else:
            self.drain(LEVEL_SETTLE)
        self.settled = True

    def clear(self):
        for order in list(self.core.orders.values()):
            self.cancel(order.side, order.instrument, order.order_id, book=order.book)

    def registers(self):
        self.drain()
        for address in (CREG_STATUS, CREG_COMMANDS, CREG_FILLS, CREG_REJECTS, CREG_ERROR, CREG_HALT):
            self.read(address)

    def book_info(self, book):
        self.drain()
        self.write(CREG_BOOK_SELECT, book)
        self.read(CREG_BOOK_SELECT)
        self.read(CREG_BOOK_INFO)

    def save(self):
        self.drain()
        self.registers()
        self.event(EV_END, (len(self.updates) << 64) | (len(self.reports) << 32))
        header = "// generated by %s, run %s; do not edit\n" % (COMMAND_LINE, self.name)
        streams = (("stim", self.events, 42), ("rpt", self.reports, 32), ("upd", self.updates, 24))
        for suffix, words, digits in streams:
            path = os.path.join(CASES, "core_%s.%s" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write(header)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))
        commands = sum(1 for word in self.events if word >> 165 == EV_COMMAND)
        print("%-16s %6d events %6d commands %6d reports %6d updates" %
              (self.name, len(self.events), commands, len(self.reports), len(self.updates)))


def expect(report, status):
    if report["status"] != status:
        raise AssertionError("expected status %d, got %r" % (status, report))


# directed commands of every class and reject code

def directed():
    run = Run("directed")
    run.reset()
    run.drain()
    run.read(CREG_STATUS)

    # new, rest, cross and fill
    expect(run.new(BUY, 1, 1001, 100, 10, participant=0x123, sequence=0xFFFFFFFF), 0)
    expect(run.new(BUY, 1, 1010, 101, 1, participant=0xFFF, sequence=0x80000000), 0)
    expect(run.cancel(BUY, 1, 1010, participant=0, sequence=0x7FFFFFFF), 2)
    expect(run.new(BUY, 1, 1002, 100, 5), 0)
    expect(run.new(BUY, 1, 1003, 99, 7), 0)
    expect(run.new(SELL, 1, 1004, 103, 8), 0)
    expect(run.new(SELL, 1, 1005, 101, 4), 0)
    expect(run.new(SELL, 1, 1006, 100, 3), 1)
    expect(run.new(SELL, 1, 1007, 100, 20), 0)
    expect(run.new(BUY, 1, 1008, 103, 20), 1)
    expect(run.new(SELL, 1, 1009, 98, 30), 0)
    run.registers()

    # cancel, modify in place and moves
    expect(run.new(BUY, 2, 2001, 500, 40), 0)
    expect(run.new(BUY, 2, 2002, 500, 30), 0)
    expect(run.new(BUY, 2, 2003, 500, 20), 0)
    expect(run.new(SELL, 2, 2004, 510, 25), 0)
    expect(run.modify(BUY, 2, 2001, 500, 35, participant=0x777), 3)
    expect(run.modify(BUY, 2, 2001, 500, 35), 3)
    expect(run.modify(BUY, 2, 2002, 500, 31), 3)
    expect(run.new(SELL, 2, 2005, 500, 10), 1)
    expect(run.modify(BUY, 2, 2003, 501, 20), 3)
    expect(run.modify(BUY, 2, 2003, 501, 60), 3)
    expect(run.modify(BUY, 2, 2003, 510, 10), 1)
    expect(run.modify(BUY, 2, 2001, 512, 40), 3)
    expect(run.cancel(BUY, 2, 2001), 2)
    expect(run.cancel(BUY, 2, 2002, quantity=77, price=3), 2)
    expect(run.cancel(SELL, 2, 2004), 14)
    run.registers()

    # deep sweep and wide quantities
    for index in range(6):
        expect(run.new(SELL, 3, 3000 + index, 200 + index, 65535), 0)
    expect(run.new(SELL, 3, 3010, 200, 65535), 0)
    expect(run.new(SELL, 3, 3011, 200, 65535), 0)
    expect(run.new(BUY, 3, 3100, 204, 65535), 1)
    for order_id in range(3101, 3108):
        expect(run.new(BUY, 3, order_id, 0xFFFF, 65535), 1)
    expect(run.new(BUY, 3, 3108, 0xFFFF, 65535), 0)
    expect(run.new(BUY, 3, 3106, 0, 1), 0)
    expect(run.new(SELL, 3, 3109, 0, 65535), 1)
    expect(run.cancel(BUY, 3, 3106), 2)
    expect(run.new(SELL, 31, 3200, 0xFFFF, 1), 0)
    expect(run.new(SELL, 31, 3201, 0, 2), 0)
    expect(run.cancel(SELL, 31, 3200), 2)
    expect(run.cancel(SELL, 31, 3201), 2)

    # IDs with zero or extreme bits, including ID 0 whose tag is zero for any linear tag
    for order_id in (0, 1, 0x3FF, 0x400000, 0xFFC00000, 0xFFFFFFFF, 0x80000000):
        expect(run.new(SELL, 4, order_id, 700, 3), 0)
        expect(run.new(BUY, 5, order_id, 700, 3), 10)
    for order_id in (0, 0x400000, 0xFFFFFFFF):
        expect(run.cancel(SELL, 4, order_id), 2)
        expect(run.cancel(SELL, 4, order_id), 14)
    expect(run.new(BUY, 4, 4000, 700, 4), 1)
    expect(run.new(BUY, 4, 4001, 700, 2), 1)
    expect(run.cancel(SELL, 4, 0x3FF), 14)
    for order_id in (0xFFC00000, 0x80000000):
        expect(run.cancel(SELL, 4, order_id), 2)

    # reject codes in their order
    for opcode in (0, 4, 5, 6, 7):
        expect(run.command(opcode, BUY, 6, 6000 + opcode, 10, 0), 8)
    expect(run.new(BUY, 6, 6010, 10, 0), 15)
    expect(run.new(BUY, 6, 6011, 10, 5), 0)
    expect(run.modify(BUY, 6, 6011, 10, 0), 15)
    expect(run.modify(SELL, 6, 6011, 10, 3), 15)
    expect(run.modify(BUY, 6, 6999, 10, 3), 14)
    expect(run.cancel(BUY, 6, 6999), 14)
    expect(run.cancel(BUY, 6, 1003, book=6), 14)
    expect(run.new(BUY, 6, 1009, 10, 1), 10)
    expect(run.new(BUY, 6, 6011, 11, 1), 10)
    expect(run.new(BUY, 38, 6012, 10, 5, book=6), 6)
    expect(run.cancel(BUY, 38, 6011, book=6), 6)
    expect(run.modify(BUY, 38, 6011, 10, 2, book=6), 6)
    expect(run.command(7, BUY, 38, 6013, 10, 5, book=6), 8)
    expect(run.new(BUY, 38, 6014, 10, 0, book=6), 15)
    run.drain()
    run.write(CREG_HALT, 1 << 6 | 1 << 7)
    run.read(CREG_HALT)
    expect(run.new(BUY, 6, 6020, 10, 5), 5)
    expect(run.modify(BUY, 6, 6011, 10, 2), 5)
    expect(run.new(BUY, 38, 6021, 10, 5, book=6), 5)
    expect(run.new(BUY, 6, 6022, 10, 0), 15)
    expect(run.new(BUY, 7, 6023, 10, 5), 5)
    expect(run.cancel(BUY, 38, 6011, book=6), 6)
    expect(run.cancel(BUY, 6, 6011), 2)
    run.drain()
    run.write(CREG_HALT, 0)
    expect(run.new(BUY, 6, 6024, 10, 5), 0)
    run.registers()

    # hash full on the bucket set of ID 0
    group = same_buckets(0x12345678, 9)
    for index, order_id in enumerate(group[:8]):
        expect(run.new(SELL, 8 + index, order_id, 900, 5), 0)
    expect(run.new(SELL, 8, group[8], 901, 5), 11)
    expect(run.new(BUY, 8, group[8], 900, 3), 1)
    expect(run.new(BUY, 9, group[8], 900, 9), 4)
    expect(run.new(BUY, 16, group[8], 800, 9), 0)
    run.book_info(8)
    run.book_info(9)

    # a new best that rests in its decision cycle, traded at once, and quantities with high bits
    for index in range(16):
        book = 17 + index % 8
        side = index & 1
        price = 1200 + index if side == BUY else 1300 - index
        expect(run.new(side, book, 0x0E000000 + index, price, 3000 + 700 * index), 0)
        expect(run.new(1 - side, book, 0x0E100000 + index, price, 5), 1)
        expect(run.new(side, book, 0x0E200000 + index, price, 2048 + 513 * index), 0)
        expect(run.new(side, book, 0x0E300000 + index, price, 1 + index), 0)
        expect(run.new(side, book, 0x0E400000 + index, price, 65535 - index), 0)
    for index in range(16):
        book = 17 + index % 8
        side = index & 1
        price = 1200 + index if side == BUY else 1300 - index
        expect(run.new(1 - side, book, 0x0E500000 + index, price, 2000 + index), 1)
        for base in (0x0E000000, 0x0E200000, 0x0E300000, 0x0E400000):
            run.cancel(side, book, base + index)
    run.registers()

    # ID pairs sharing a tag and a bank 0 bucket, behind posted inserts
    for side in (SELL, BUY):
        price = 700 if side == SELL else 600
        step = 1 if side == SELL else -1
        for index in range(6):
            expect(run.new(side, 27, 0x0E900000 + 8 * side + index, price + (index + 1) * step, 2), 0)
        for index in range(4):
            first = 0x0015C0DE + side + 0x100 * index
            second = first ^ 0x40400000
            expect(run.new(side, 27, first, price, 5), 0)
            run.new(side, 28, 0x0E600000 + 8 * side + index, price + (50 + index) * step, 1)
            run.new(side, 27, second, price + (index + 1) * step, 6)
            run.new(side, 28, 0x0E700000 + 8 * side + index, price + (60 + index) * step, 1)
            run.modify(side, 27, second, price + (index + 2) * step, 7)
        run.new(1 - side, 27, 0x0EA00000 + side, price + 20 * step, 1000)
        run.cancel(1 - side, 27, 0x0EA00000 + side)
        for index in range(4):
            for base in (0x0E600000, 0x0E700000):
                run.cancel(side, 28, base + 8 * side + index)
    run.registers()

    # register file
    run.drain()
    for address in range(0x08, 0x40, 7):
        run.read(address)
    run.write(CREG_STATUS, MASK32)
    run.write(CREG_COMMANDS, MASK32)
    run.write(0x3F, MASK32)
    run.write(CREG_BOOK_SELECT, MASK32)
    run.read(CREG_BOOK_SELECT)
    run.read(CREG_BOOK_INFO)
    run.write(CREG_HALT, 0xA5A5A5A5)
    run.read(CREG_HALT)
    run.write(CREG_HALT, 0)
    run.registers()
    for book in (0, 1, 2, 3, 4, 6, 16):
        run.book_info(book)

    # command queue overrun: 40 identical rejects, one of which is dropped
    run.drain()
    run.control(HOLD_REPORTS | OVERRUN)
    for _ in range(39):
        run.cancel(SELL, 12, 0xDEAD0000, sequence=0x0BADF00D)
    run.events.append((EV_COMMAND << 165) | encode_order(
        encode_command(OP_CANCEL, SELL, 12, 0xDEAD0000, 0, 0, 0x5A5), 12, 0x0BADF00D))
    run.core.queue_overflow()
    run.drain()
    run.read(CREG_ERROR)
    run.write(CREG_ERROR, 1)
    run.read(CREG_ERROR)

    # credit overruns
    run.control(EXTRA_REPORT_CREDIT)
    run.core.report_credit_overflow()
    run.idle(16)
    run.read(CREG_ERROR)
    run.control(EXTRA_UPDATE_CREDIT)
    run.core.update_credit_overflow()
    run.idle(16)
    run.read(CREG_ERROR)
    run.write(CREG_ERROR, 2)
    run.read(CREG_ERROR)
    run.write(CREG_ERROR, 4)
    run.read(CREG_ERROR)
    expect(run.new(SELL, 12, 12000, 50, 5), 0)
    expect(run.new(BUY, 12, 12001, 50, 5), 1)
    run.save()


# random traffic

def random_traffic(seed, count=2500):
    rng = random.Random(seed)
    run = Run("random_%d" % seed)
    run.sequence = (0xFFFFFC00 * (seed - 1)) & MASK32
    run.reset()
    live = []
    mid = [1000 + 100 * book for book in range(32)]
    # seed 1 spread traffic, seed 2 deep books, seed 3 three hot books
    spread = {1: 12, 2: 150, 3: 6}[seed]
    cancel_share = {1: 0.72, 2: 0.5, 3: 0.62}[seed]
    hot = (7, 8, 9) if seed == 3 else None
    owner = list(range(32))
    for step in range(count):
        if step and step % 400 == 0:
            run.registers()
            run.book_info(rng.randrange(32))
        if step % 500 == 250:
            run.drain()
            halted = rng.getrandbits(32) & rng.getrandbits(32)
            run.write(CREG_HALT, halted)
        if step % 500 == 350:
            run.drain()
            run.write(CREG_HALT, 0)
        book = rng.randrange(32) if rng.random() < 0.7 else rng.randrange(4)
        if hot:
            book = rng.choice(hot)
        instrument = owner[book]
        if run.core.books[book].empty() and rng.random() < 0.3:
            owner[book] = book + 32 * rng.randrange(8)
            instrument = owner[book]
        elif rng.random() < 0.02:
            instrument = (instrument + 32) & 0xFF
        side = rng.randrange(2)
        price = mid[book] + rng.randrange(-spread, spread + 1)
        if seed == 2 and rng.random() < 0.85:
            price = mid[book] + (1 if side else -1) * rng.randrange(1, spread)
        quantity = rng.choice((1, 2, 5, 10, 25, 100, rng.randrange(1, 400)))
        choice = rng.random()
        if choice < 0.45 or not live:
            if rng.random() < 0.03 and live:
                order_id = rng.choice(live)
            else:
                order_id = rng.getrandbits(32) if rng.random() < 0.5 else rng.randrange(5000)
            run.new(side, instrument, order_id, price, quantity, participant=rng.getrandbits(12))
            if order_id in run.core.orders and order_id not in live:
                live.append(order_id)
        elif choice < cancel_share:
            order_id = rng.choice(live) if rng.random() < 0.85 else rng.getrandbits(32)
            order = run.core.orders.get(order_id)
            if order is not None and rng.random() < 0.9:
                book = order.book
                side = order.side
                instrument = owner[book] if rng.random() < 0.97 else instrument
            run.cancel(side, instrument, order_id, book=book)
        elif choice < 0.95:
            order_id = rng.choice(live)
            order = run.core.orders.get(order_id)
            if order is not None:
                book = order.book
                instrument = owner[book]
                if rng.random() < 0.95:
                    side = order.side
                kind = rng.random()
                if kind < 0.3:
                    price = order.price
                    quantity = max(1, order.quantity - rng.randrange(3))
                elif kind < 0.45:
                    price = order.price
                    quantity = order.quantity + rng.randrange(1, 20)
                elif rng.random() < 0.03:
                    quantity = 0
            run.modify(side, instrument, order_id, price, quantity, book=book,
                       participant=rng.getrandbits(12))
        else:
            opcode = rng.choice((0, 4, 5, 6, 7, OP_NEW, OP_MODIFY))
            run.command(opcode, side, instrument, rng.getrandbits(32), price,
                        0 if opcode in (OP_NEW, OP_MODIFY) else quantity, book=book)
        live = [order_id for order_id in live if order_id in run.core.orders]
    run.save()


# main reset in mid-traffic

def reset_run():
    rng = random.Random(7)
    run = Run("reset")
    run.reset()

    def traffic(count, base):
        for index in range(count):
            book = rng.randrange(32)
            side = rng.randrange(2)
            price = 1000 + rng.randrange(-6, 7)
            run.new(side, book, base + index, price, rng.randrange(1, 50))

    traffic(300, 10000)
    run.reset(4)
    run.read(CREG_STATUS, expected=0)
    expect(run.new(BUY, 3, 10005, 990, 5), 0)
    run.read(CREG_ERROR)
    run.drain()
    run.registers()

    # the reset clears every book's owner
    for book in range(32):
        run.book_info(book)
    traffic(200, 20000)
    run.drain()
    run.registers()
    traffic(200, 30000)
    run.drain()
    run.control(HOLD_REPORTS | HOLD_UPDATES)
    traffic(8, 40000)
    run.reset(20)
    run.control(0)
    run.idle(60)
    run.reset(3)
    run.read(CREG_STATUS, expected=0)
    run.read(CREG_ERROR, expected=0)
    expect(run.new(SELL, 9, 40000, 1000, 5), 0)
    run.write(CREG_BOOK_SELECT, 9)
    expect(run.new(BUY, 9, 40001, 1000, 5), 1)
    traffic(200, 50000)
    run.save()


# full tables

def free_ids(core, start, count):
    ids = []
    order_id = start
    while len(ids) < count:
        if core.hash_bank(order_id) is not None and order_id not in core.orders:
            ids.append(order_id)
        order_id += 1
    return ids


def full():
    run = Run("full")
    run.reset()

    # fill the store to 1,024 with IDs that find a hash entry
    order_id = 0x10000
    while run.core.resting < ORDER_SLOTS:
        if run.core.resting in (600, 900, 1000):
            crowded = [candidate for candidate in range(0x44440000 + run.core.resting * 0x1000, 0x44480000)
                       if run.core.hash_bank(candidate) is None][:4]
            for candidate in crowded:
                expect(run.new(SELL, 7, candidate, 5001, 1), 11)
            if crowded:
                expect(run.new(BUY, 7, crowded[0], 5000, 1), 1)
        order_id += 0x10001
        if run.core.hash_bank(order_id) is None:
            continue
        book = order_id % 32
        side = (order_id >> 5) & 1
        price = 5000 + (order_id >> 6) % 4 if side else 4000 - (order_id >> 6) % 4
        expect(run.new(side, book, order_id, price, 100), 0)
    run.registers()
    crowded = [order_id for order_id in range(0x66660000, 0x66680000)
               if run.core.hash_bank(order_id) is None][:6]
    for order_id in crowded:
        expect(run.new(BUY, 6, order_id, 3990, 5), 11)
    free = free_ids(run.core, 0x77770000, 8)
    expect(run.new(BUY, 4, free[0], 3990, 5), 12)
    expect(run.new(SELL, 4, free[1], 5010, 5), 12)
    victim = next(iter(run.core.orders.values()))
    expect(run.modify(victim.side, victim.book, victim.order_id,
                      victim.price + (3 if victim.side else -3), 50, book=victim.book), 3)
    expect(run.modify(victim.side, victim.book, victim.order_id, victim.price, 20,
                      book=victim.book), 3)
    run.registers()
    asks = run.core.books[4].sides[SELL]
    best_price = min(asks)
    level_quantity = sum(order.quantity for order in asks[best_price])
    expect(run.new(BUY, 4, free[2], best_price, level_quantity + 5), 4)
    run.registers()
    free = free_ids(run.core, 0x55550000, 8)
    index = 0
    while run.core.resting < ORDER_SLOTS:
        expect(run.new(BUY, 5, free[index], 3985, 7), 0)
        index += 1
    expect(run.new(BUY, 5, free[index], 3985, 7), 12)
    run.registers()

    # empty the store again and reuse every slot
    for order in list(run.core.orders.values()):
        run.cancel(order.side, order.book, order.order_id, book=order.book)
    run.registers()
    for index in range(1024):
        expect(run.new(index & 1, index % 32, 0x9000000 + index * 7, 4000 + 3000 * (index & 1), 1), 0)
    expect(run.new(SELL, 0, 0x9FFFFFF, 7000, 1), 12)
    run.registers()

    # full sides: every reject comes before anything changes
    for order in list(run.core.orders.values()):
        run.cancel(order.side, order.book, order.order_id, book=order.book)
    resting = {}
    order_id = 0x0A000000
    for book in range(32):
        for index in range(8):
            order_id += 1
            expect(run.new(BUY, book, order_id, 1000 - index, 10), 0)
            resting[(BUY, book, index)] = order_id
            order_id += 1
            expect(run.new(SELL, book, order_id, 2000 + index, 10), 0)
            resting[(SELL, book, index)] = order_id
    run.registers()
    expect(run.new(BUY, 2, 0x0A100000, 997, 10), 0)
    expect(run.new(BUY, 2, 0x0A100001, 1500, 5), 13)
    expect(run.new(SELL, 2, 0x0A100002, 1500, 5), 13)
    expect(run.modify(BUY, 2, 0x0A100000, 1200, 10), 13)
    expect(run.modify(BUY, 3, resting[(BUY, 3, 0)], 1300, 10), 13)
    expect(run.modify(SELL, 4, resting[(SELL, 4, 0)], 990, 10), 13)
    expect(run.modify(SELL, 4, resting[(SELL, 4, 1)], 2500, 10), 13)
    run.registers()
    expect(run.cancel(BUY, 2, 0x0A100000), 2)
    expect(run.modify(BUY, 3, resting[(BUY, 3, 1)], 999, 30), 3)
    expect(run.modify(BUY, 3, resting[(BUY, 3, 0)], 999, 10), 3)
    expect(run.new(BUY, 3, 0x0A100003, 1300, 5), 0)
    expect(run.new(BUY, 2, 0x0A100004, 2000, 25), 4)
    expect(run.new(BUY, 2, 0x0A100005, 2001, 10), 1)
    expect(run.modify(SELL, 4, resting[(SELL, 4, 1)], 2000, 10), 3)
    run.registers()
    run.save()


def levels():
    rng = random.Random(3)
    run = Run("levels")
    run.reset()
    serial = [0x20000000]

    def rest(side, book, price, quantity=10):
        serial[0] += 1
        report = run.new(side, book, serial[0], price, quantity)
        expect(report, 0)
        return serial[0]

    # 256 bid levels in ascending key order: splits run up to the root
    bid_orders = {}
    for book in range(32):
        for index in range(8):
            price = 1000 + index
            bid_orders[(book, price)] = rest(BUY, book, price)
    run.registers()

    # 256 ask levels in descending key order
    ask_orders = {}
    for book in reversed(range(32)):
        for index in reversed(range(8)):
            price = 2000 + index
            ask_orders[(book, price)] = rest(SELL, book, price)
    run.registers()

    # no level on either side
    expect(run.new(BUY, 7, 0x30000001, 999, 5), 13)
    expect(run.new(SELL, 7, 0x30000002, 2008, 5), 13)
    expect(run.new(BUY, 7, 0x30000003, 1003, 5), 0)
    expect(run.new(BUY, 7, 0x30000004, 2001, 25), 4)
    expect(run.new(BUY, 8, 0x30000005, 2000, 5), 1)
    expect(run.modify(BUY, 9, bid_orders[(9, 1002)], 1100, 10), 13)
    expect(run.modify(BUY, 9, bid_orders[(9, 1002)], 1004, 10), 3)
    expect(run.modify(BUY, 9, bid_orders[(9, 1004)], 1004, 30), 3)
    run.registers()
    expect(run.cancel(BUY, 9, bid_orders[(9, 1004)]), 2)
    expect(run.cancel(BUY, 9, bid_orders[(9, 1002)]), 2)
    bid_orders.pop((9, 1002))
    bid_orders.pop((9, 1004))

    # deletes in adversarial order: one key in four, then the rest of every other
    keys = sorted(bid_orders)
    for phase in ((0,), (2,), (1,)):
        for position, key in enumerate(keys):
            if position % 4 in phase and key in bid_orders:
                order_id = bid_orders.pop(key)
                order = run.core.orders.get(order_id)
                if order is not None:
                    run.cancel(BUY, key[0], order_id)
        run.registers()
    keys = list(ask_orders)
    rng.shuffle(keys)
    for key in keys:
        order_id = ask_orders.pop(key)
        if order_id in run.core.orders:
            run.cancel(SELL, key[0], order_id)
    run.registers()
    for order in list(run.core.orders.values()):
        if order.side == SELL:
            run.cancel(SELL, order.book, order.order_id)
    run.registers()

    # refill to 256 on both sides in mixed order, then no level again
    free = [(book, 1010 + index) for book in range(32) for index in range(16)]
    rng.shuffle(free)
    while run.core.levels[BUY] < LEVELS_PER_SIDE:
        book, price = free.pop()
        rest(BUY, book, price)
    free = [(book, 2100 + index) for book in range(32) for index in range(8)]
    rng.shuffle(free)
    while run.core.levels[SELL] < LEVELS_PER_SIDE:
        book, price = free.pop()
        rest(SELL, book, price)
    run.registers()
    expect(run.new(BUY, 12, 0x31000001, 1200, 5), 13)
    expect(run.new(SELL, 12, 0x31000002, 2200, 5), 13)

    # empty levels from the best end, a new best each time
    for book in (0, 31, 15):
        for price in sorted(run.core.books[book].sides[SELL]):
            for order in list(run.core.books[book].sides[SELL][price]):
                run.cancel(SELL, book, order.order_id)
    while run.core.levels[SELL] < LEVELS_PER_SIDE:
        rest(SELL, 0, 2300 + run.core.levels[SELL])
    run.registers()
    for order in list(run.core.orders.values()):
        run.cancel(order.side, order.book, order.order_id)
    run.registers()

    # a fill that empties a level next to an insert on the same side of another book
    for round_index in range(40):
        first = rng.randrange(32)
        second = (first + 1 + rng.randrange(31)) % 32
        levels = rng.randrange(2, 7)
        for level in range(levels):
            rest_id = 0x0C000000 + round_index * 64 + level
            run.new(SELL, first, rest_id, 100 + 50 * level, 4)
            run.new(SELL, second, rest_id + 32, 50 + 7 * level, 4)
        run.drain()
        for level in range(levels):
            run.new(BUY, first, 0x0D000000 + round_index * 64 + level, 100 + 50 * level, 4)
            run.new(SELL, second, 0x0E000000 + round_index * 64 + level, 55 + 7 * level, 4)
            run.new(BUY, second, 0x0F000000 + round_index * 64 + level, 50, 2)
        for order in list(run.core.orders.values()):
            if order.book in (first, second):
                run.cancel(order.side, order.book, order.order_id)
    run.registers()

    # a delete next to an insert in the neighbouring book, on small trees
    tree_serial = [0x13000000]
    for background in (0, 20):
        for count in range(2, 9):
            for first_keys in range(1, count):
                for delete_kind in range(2):
                    for insert_at in range(3):
                        side = (count + first_keys + insert_at) & 1
                        sign = 1 if side == SELL else -1
                        first = (count * 3 + first_keys) % 30
                        second = first + 1
                        base = 1000
                        for index in range(background):
                            tree_serial[0] += 1
                            run.new(side, 20 + index % 12, tree_serial[0], base + sign * index, 1)
                        for index in range(first_keys):
                            tree_serial[0] += 1
                            run.new(side, first, tree_serial[0], base + sign * 10 * index, 2)
                        for index in range(count - first_keys):
                            tree_serial[0] += 1
                            run.new(side, second, tree_serial[0], base + sign * 10 * index, 2)
                        run.drain(0)
                        if delete_kind == 0:
                            tree_serial[0] += 1
                            run.new(1 - side, first, tree_serial[0], base, 2)
                        else:
                            levels = run.core.books[first].sides[side]
                            price = sorted(levels)[len(levels) // 2]
                            run.cancel(side, first, levels[price][0].order_id)
                        tree_serial[0] += 1
                        offset = (-5, 5, 10 * (count - first_keys) + 5)[insert_at]
                        run.new(side, second, tree_serial[0], base + sign * offset, 2)
                        run.new(side, first, tree_serial[0] + 1, base + sign * 3, 2)
                        tree_serial[0] += 1
                        for order in list(run.core.orders.values()):
                            run.cancel(order.side, order.book, order.order_id)
    run.registers()

    # inserts that split next to deletes that merge, mixed books
    live = []
    for step in range(600):
        book = rng.randrange(32)
        side = rng.randrange(2)
        if live and rng.random() < 0.45:
            order_id = live.pop(rng.randrange(len(live)))
            order = run.core.orders[order_id]
            run.cancel(order.side, order.book, order_id)
        elif live and rng.random() < 0.2:
            order = run.core.orders[rng.choice(live)]
            run.new(1 - order.side, order.book, 0x11000000 + step, order.price, order.quantity)
        else:
            price = 3000 + rng.randrange(-100, 100)
            best = run.core.books[book].best(1 - side)
            if best is not None and ((side == BUY and price >= best) or (side == SELL and price <= best)):
                price = best - 1 if side == BUY else best + 1
            if run.core.level_free(book, side, price) and run.core.resting < 1000:
                run.new(side, book, 0x12000000 + step, price, rng.randrange(1, 9))
        live = [order_id for order_id in run.core.orders]
    run.registers()
    run.save()


def hash_run():
    run = Run("hash")
    run.reset()

    # colliding buckets to hash full, with ID 0 first in bank 0
    group = same_buckets(0, 10)
    for index, order_id in enumerate(group[:8]):
        expect(run.new(SELL, index, order_id, 3000, 10), 0)
    run.registers()
    expect(run.new(SELL, 9, group[8], 3000, 10), 11)
    expect(run.new(BUY, 0, group[8], 3000, 4), 1)
    expect(run.new(BUY, 1, group[8], 3000, 15), 4)
    expect(run.new(BUY, 1, group[9], 2999, 15), 0)
    expect(run.new(SELL, 9, group[8], 3001, 1), 11)
    expect(run.cancel(SELL, 0, 0), 2)
    expect(run.new(SELL, 2, 0, 3001, 1), 0)
    expect(run.new(SELL, 9, 0, 3001, 1), 10)
    expect(run.new(SELL, 9, group[8], 3001, 1), 11)
    expect(run.cancel(SELL, 2, 0), 2)
    expect(run.new(SELL, 9, group[8], 3001, 1), 0)

    # second group around an ID with zero low bits
    group = same_buckets(0x00400000, 9)
    for index, order_id in enumerate(group[:8]):
        expect(run.new(BUY, 16 + index, order_id, 1000 + index, 2), 0)
    expect(run.new(BUY, 25, group[8], 1000, 2), 11)
    for index, order_id in enumerate(group[:8]):
        expect(run.cancel(BUY, 16 + index, order_id), 2)
    run.registers()

    # colliding buckets in different books, back to back
    run.clear()
    group = same_buckets(0xCAFE0123, 12)
    for index, order_id in enumerate(group[:8]):
        expect(run.new(BUY, 3 * index % 32, order_id, 500, 5), 0)
    expect(run.new(BUY, 30, group[8], 500, 5), 11)
    for index, order_id in enumerate(group[:8]):
        expect(run.cancel(BUY, 3 * index % 32, order_id), 2)
    for index, order_id in enumerate(reversed(group[:8])):
        expect(run.new(SELL, (5 * index + 1) % 32, order_id, 600, 5), 0)
    run.registers()

    # a fill frees a bucket entry that the next command needs
    expect(run.new(BUY, 1, 0x0A000001, 600, 5), 1)
    expect(run.new(BUY, 20, group[8], 500, 5), 0)
    expect(run.new(BUY, 21, group[9], 500, 5), 11)
    expect(run.cancel(SELL, 1, group[7]), 14)

    # cancel then new of one ID in another book, and the reverse
    for index in range(1, 8):
        order_id = list(reversed(group[:8]))[index]
        book = (5 * index + 1) % 32
        expect(run.cancel(SELL, book, order_id), 2)
        expect(run.new(SELL, (book + 7) % 32, order_id, 601, 2), 0)
        expect(run.new(SELL, (book + 9) % 32, order_id, 601, 2), 10)
        expect(run.cancel(SELL, (book + 7) % 32, order_id), 2)
    run.registers()

    # bucket entries taken and freed by the command just ahead
    for round_index in range(8):
        group = same_buckets(0x0F0F0000 + round_index * 0x101, 10)
        for index, order_id in enumerate(group[:7]):
            expect(run.new(SELL, index, order_id, 800, 3), 0)
        run.drain()
        expect(run.new(SELL, 7, group[7], 800, 3), 0)
        expect(run.new(SELL, 8, group[8], 800, 3), 11)
        run.drain()
        victim = round_index % 8
        expect(run.new(BUY, victim, 0x0F100000 + round_index, 800, 3), 1)
        expect(run.new(SELL, 9, group[8], 800, 3), 0)
        expect(run.new(SELL, 10, group[9], 800, 3), 11)
        run.drain()
        expect(run.cancel(SELL, 9, group[8]), 2)
        expect(run.new(SELL, 11, group[9], 800, 3), 0)
        for order in list(run.core.orders.values()):
            run.cancel(order.side, order.book, order.order_id)
    run.registers()

    # every entry of a full candidate set deleted and its ID taken again at once
    group = same_buckets(0x3C3C0F0F, 8)
    for index, order_id in enumerate(group):
        expect(run.new(BUY, 24 + index % 8, order_id, 700, 2), 0)
    for index, order_id in enumerate(group):
        expect(run.cancel(BUY, 24 + index % 8, order_id), 2)
        expect(run.new(BUY, 16 + index % 8, order_id, 700, 2), 0)
    for index, order_id in enumerate(group):
        expect(run.cancel(BUY, 16 + index % 8, order_id), 2)
        expect(run.new(SELL, 16 + index % 8, order_id, 701, 2), 0)
        expect(run.cancel(SELL, 16 + index % 8, order_id), 2)
    run.registers()

    # the bank is chosen after the command's own fills
    group = same_buckets(0x2468ACE0, 5)
    for index, order_id in enumerate(group[1:]):
        expect(run.new(SELL, 12 + index, order_id, 1500 + index, 4), 0)
    expect(run.new(BUY, 14, group[0], 1502, 6), 0)
    run.book_info(14)

    # an ID that shares only the bank 0 bucket sees one free entry there
    buckets = hash_buckets(group[0])
    probe = 0x5A3C9100
    probe ^= hash_buckets(probe)[0] ^ buckets[0]
    others = hash_buckets(probe)
    if any(others[bank] == buckets[bank] for bank in (1, 2, 3)):
        raise AssertionError("probe shares more than the bank 0 bucket")
    for index, order_id in enumerate(same_buckets(probe, 8)):
        expect(run.new(SELL, 20 + index % 4, order_id, 1600, 1), 11 if index == 7 else 0)
    for order in list(run.core.orders.values()):
        run.cancel(order.side, order.book, order.order_id)
    run.registers()

    run.save()


# credits withheld and released

def credits():
    rng = random.Random(5)
    run = Run("credits")
    run.reset()
    for index in range(64):
        expect(run.new(SELL, index % 32, 0x100 + index, 100 + index % 3, 10), 0)
    run.drain()
    for hold in (HOLD_REPORTS, HOLD_UPDATES, HOLD_REPORTS | HOLD_UPDATES):
        run.drain()
        run.control(hold)
        for index in range(8):
            book = rng.randrange(32)
            run.new(BUY, book, 0x1000 + len(run.events), 100 + rng.randrange(3), rng.randrange(1, 25))
        run.idle(400)
        run.control(0)
        run.drain()
        run.registers()
    for book in (3, 17):
        for index in range(30):
            expect(run.new(SELL, book, 0x3000 + book * 64 + index, 300 + index % 5, 2), 0)
        run.drain()
        run.control(HOLD_REPORTS | (HOLD_UPDATES if book == 17 else 0))
        run.new(BUY, book, 0x3F00 + book, 304, 70)
        run.idle(300)
        run.control(0)
        run.drain()
        run.registers()
    for index in range(300):
        if index % 6 == 0:
            run.drain(0)
            run.control(rng.randrange(1, 4))
        book = rng.randrange(32)
        side = rng.randrange(2)
        run.new(side, book, 0x2000 + index, 100 + rng.randrange(3) + (5 if side else 0),
                rng.randrange(1, 25))
        if index % 6 == 5:
            run.idle(rng.randrange(1, 40))
            run.control(0)
    run.control(0)

    # command and reject counters past 16 bits
    expect(run.repeat(33000, OP_CANCEL, BUY, 9, 0x7E57C0DE, 0, 0), 14)
    run.save()


# workload: new orders that each fill at most one resting order, with price modifies
# and stretches of commands on one side

MODIFY_SHARE = 0.1
ONE_SIDE_PERIOD = 4


def workload():
    rng = random.Random(1)
    run = Run("workload")
    run.reset()
    serial = [0x40000000]

    def next_id():
        serial[0] += 1
        return serial[0]

    for book in range(32):
        for index in range(3):
            run.new(SELL, book, next_id(), 1010 + index, 1000)
            run.new(BUY, book, next_id(), 1000 - index, 1000)
    run.drain()

    # prices of one side that cross nothing
    def prices(book, side):
        opposite = run.core.books[book].best(1 - side)
        if side == BUY:
            top = (opposite - 1) if opposite is not None else 1020
            return range(min(990, top), top + 1)
        bottom = (opposite + 1) if opposite is not None else 990
        return range(bottom, max(bottom, 1020) + 1)

    # a new order that works on the levels of one side: a fill of at most one order, or a rest
    def order(book, side):
        core = run.core
        levels = core.books[book].sides[side]
        choice = 0.0 if core.resting > 900 else rng.random()
        if choice < 0.5 and levels:
            best = core.books[book].best(side)
            head = levels[best][0]
            quantity = head.quantity if rng.random() < 0.6 else rng.randrange(1, head.quantity + 1)
            expect(run.new(1 - side, book, next_id(), best, quantity), 1)
            return
        if choice < 0.75 and levels:
            price = rng.choice(list(levels))
        else:
            price = rng.choice(prices(book, side))
            if not core.level_free(book, side, price):
                price = core.books[book].best(side)
        expect(run.new(side, book, next_id(), price, rng.randrange(1, 500)), 0)

    # a resting order moved to another price of its side, trading nothing
    def modify(book, side):
        core = run.core
        resting = [entry for level in core.books[book].sides[side].values() for entry in level]
        if not resting:
            order(book, side)
            return
        moved = rng.choice(resting)
        targets = [price for price in prices(book, side)
                   if price != moved.price and core.level_free(book, side, price)]
        if not targets:
            order(book, side)
            return
        expect(run.modify(side, book, moved.order_id, rng.choice(targets), moved.quantity), 3)

    for step in range(2400):
        if step == 400:
            run.control(WINDOW_START)
        if step == 2200:
            run.control(WINDOW_END | FIGURE_ORDER)

        # one block of 32 commands in four works on one side, over the books in turn
        block = step // 32
        if block % ONE_SIDE_PERIOD == ONE_SIDE_PERIOD - 1:
            book = step % 32
            side = BUY if block // ONE_SIDE_PERIOD % 2 == 0 else SELL
        else:
            book = step % 32 if rng.random() < 0.5 else rng.randrange(32)
            side = rng.randrange(2)
        if rng.random() < MODIFY_SHARE:
            modify(book, side)
        else:
            order(book, side)
    run.save()


# price modifies, each order alone at its price, filling nothing

def modifies():
    rng = random.Random(2)
    run = Run("modify")
    run.reset()
    prices = {}
    order_ids = []
    for book in range(32):
        for index in range(4):
            order_id = 0x50000000 + book * 16 + index
            run.new(SELL, book, order_id, 2000 + 8 * index, 10)
            prices[order_id] = (SELL, book, 2000 + 8 * index)
            order_ids.append(order_id)
            order_id += 8
            run.new(BUY, book, order_id, 1000 - 8 * index, 10)
            prices[order_id] = (BUY, book, 1000 - 8 * index)
            order_ids.append(order_id)
    run.drain()
    run.registers()
    def move(order_id):
        side, book, price = prices[order_id]
        used = set(run.core.books[book].sides[side])
        while True:
            candidate = (price + rng.randrange(1, 40)) if side == SELL else (price - rng.randrange(1, 40))
            if side == SELL and candidate > 2400:
                candidate = 2000 + rng.randrange(0, 32)
            if side == BUY and candidate < 600:
                candidate = 1000 - rng.randrange(0, 32)
            if candidate not in used:
                break
        expect(run.modify(side, book, order_id, candidate, 10), 3)
        prices[order_id] = (side, book, candidate)

    for step in range(2000):
        if step == 300:
            run.control(WINDOW_START)
        if step == 1800:
            run.control(WINDOW_END | FIGURE_MODIFY)
        move(order_ids[step % len(order_ids)] if rng.random() < 0.5 else rng.choice(order_ids))

    # every modify for one book, each waiting for the one before
    one_book = [order_id for order_id in order_ids if prices[order_id][1] == 5]
    for step in range(600):
        if step == 100:
            run.control(WINDOW_START)
        if step == 500:
            run.control(WINDOW_END | FIGURE_MODIFY_ONE_BOOK)
        move(one_book[step % len(one_book)])
    run.save()


# price modifies on a deep ask tree: 128 levels of one book entered from the top leave about two
# keys a node, and 8 lone asks are moved to the free odd price above and back

def modifies_deep():
    run = Run("regress_modify_deep")
    run.reset()
    deep, second = 5, 6
    for price in range(2254, 1999, -2):
        expect(run.new(SELL, deep, 0x5D000000 + price, price, 5), 0)
    for index in range(4):
        expect(run.new(SELL, second, 0x5E000000 + index, 3000 + 30 * index, 5), 0)
    run.drain()
    run.registers()
    one_book = [(deep, 0x5D000000 + price, price) for price in range(2016, 2227, 30)]
    deep_streams(run, one_book, [(second, 0x5E000000 + index, 3000 + 30 * index) for index in range(4)])
    run.save()


# each mover goes to the free odd price above its home and back on the next visit
def deep_stream(run, orders, count, warm_up, figure):
    for step in range(count):
        if step == warm_up:
            run.control(WINDOW_START)
        book, order_id, home = orders[step % len(orders)]
        price = home + 1 if run.core.orders[order_id].price == home else home
        expect(run.modify(SELL, book, order_id, price, 5), 3)
    run.control(WINDOW_END | figure)
    run.drain()


def deep_streams(run, one_book, second_book):
    deep_stream(run, one_book, 400, 16, FIGURE_MODIFY_ONE_BOOK)
    alternating = []
    for index in range(4):
        alternating.append(one_book[2 * index])
        alternating.append(second_book[index])
    deep_stream(run, alternating, 400, 16, FIGURE_MODIFY)


# the same streams on an ask tree seven deep: the 128 levels of modifies_deep, 4 levels of the
# second book just above each other, then more levels of the first book below 2000
def modifies_tall(name, levels):
    run = Run(name)
    run.reset()
    deep, second = 5, 6
    for price in range(2254, 1999, -2):
        expect(run.new(SELL, deep, 0x5D000000 + price, price, 5), 0)
    for price in (3006, 3004, 3002, 3000):
        expect(run.new(SELL, second, 0x5E000000 + price, price, 5), 0)
    for price in range(1998, 2254 - 2 * levels, -2):
        expect(run.new(SELL, deep, 0x5D000000 + price, price, 5), 0)
    run.drain()
    run.registers()
    one_book = [(deep, 0x5D000000 + price, price) for price in range(2016, 2227, 30)]
    deep_streams(run, one_book, [(second, 0x5E000000 + price, price) for price in (3006, 3004, 3002, 3000)])
    run.save()


def books():
    run = Run("books")
    run.reset()

    # duplicate IDs across books
    for index in range(16):
        order_id = 0x0B000000 + index
        expect(run.new(index & 1, index, order_id, 700, 3), 0)
        expect(run.new(index & 1, index + 16, order_id, 700, 3), 10)
        expect(run.new(1 - (index & 1), index + 1, order_id, 700, 3), 10)
    for index in range(16):
        expect(run.cancel(index & 1, index, 0x0B000000 + index), 2)
    run.registers()

    # book-in-use rule after a change of instrument
    for index in range(4):
        expect(run.new(index & 1, 5, 0x600 + index, 100 + 10 * (index & 1), 5), 0)
    run.book_info(5)
    expect(run.new(BUY, 37, 0x700, 100, 5, book=5), 6)
    expect(run.new(SELL, 37, 0x701, 100, 5, book=5), 6)
    expect(run.cancel(BUY, 37, 0x600, book=5), 6)
    expect(run.modify(BUY, 37, 0x600, 101, 5, book=5), 6)
    expect(run.new(BUY, 37, 0x600, 100, 5, book=5), 6)
    for index in range(4):
        expect(run.cancel(index & 1, 5, 0x600 + index), 2)
    run.book_info(5)
    expect(run.cancel(BUY, 37, 0x600, book=5), 14)
    expect(run.new(SELL, 37, 0x702, 110, 5, book=5), 0)
    expect(run.new(BUY, 37, 0x703, 110, 2, book=5), 1)
    run.book_info(5)
    expect(run.new(BUY, 5, 0x704, 100, 5), 6)
    expect(run.cancel(SELL, 5, 0x702), 6)
    expect(run.modify(SELL, 5, 0x702, 111, 3), 6)
    expect(run.command(0, BUY, 5, 0x705, 100, 5), 8)
    expect(run.new(BUY, 5, 0x706, 100, 0), 15)
    run.drain()
    run.write(CREG_HALT, 1 << 5)
    expect(run.new(BUY, 5, 0x707, 100, 5), 5)
    expect(run.cancel(SELL, 37, 0x702, book=5), 2)
    run.drain()
    run.write(CREG_HALT, 0)
    run.book_info(5)

    # a rejected command leaves the owner as it was
    group = same_buckets(0x13572468, 9)
    for index, order_id in enumerate(group[:8]):
        expect(run.new(BUY, 11 + index, order_id, 100, 5), 0)
    expect(run.new(BUY, 10, 0x800, 100, 5), 0)
    expect(run.cancel(BUY, 10, 0x800), 2)
    expect(run.new(BUY, 42, group[8], 100, 5, book=10), 11)
    expect(run.new(BUY, 74, 0x801, 100, 0, book=10), 15)
    expect(run.cancel(BUY, 74, 0x801, book=10), 14)
    run.book_info(10)
    expect(run.new(BUY, 106, 0x802, 100, 5, book=10), 0)
    run.book_info(10)

    # two instruments in rotation over every book
    for order in list(run.core.orders.values()):
        run.cancel(order.side, order.instrument, order.order_id, book=order.book)
    for book in range(32):
        first = book
        second = (book + 32 * (1 + book % 7)) & 0xFF
        expect(run.new(SELL, first, 0x900 + book, 200, 3), 0)
        expect(run.new(BUY, second, 0x940 + book, 199, 3), 6)
        expect(run.new(BUY, first, 0x980 + book, 200, 3), 1)
        expect(run.new(BUY, second, 0x940 + book, 199, 3), 0)
        expect(run.new(SELL, first, 0x9C0 + book, 199, 3), 6)
        expect(run.new(SELL, second, 0x9C0 + book, 199, 3), 1)
    for book in (0, 17, 31):
        run.book_info(book)
    run.save()


# modifies aimed at the hazards of the planned modify path, on a model of the tree

MOVE_SERIAL = 0x4D000000
MOVE_FULL_SERIAL = 0x4E000000


def tree_leaves(tree):
    leaves = []
    stack = [tree.root] if tree.root is not None else []
    while stack:
        node = stack.pop()
        if node.leaf:
            leaves.append(node)
        else:
            stack.extend(reversed(node.children))
    return leaves


# the leaves are not visible at the ports, so the run keeps both sides in the tree model of
# model/modify_budget.py to aim its moves. A modify that moves a lone order within its leaf
# edits the leaf in place, as the planned MOVE does, and every other change is a DELETE or
# an INSERT.
class TreeRun(Run):
    def __init__(self, name, serial):
        super().__init__(name)
        self.trees = (Tree(), Tree())
        self.serial = serial
        self.counts = {}

    def reset(self, cycles=8):
        super().reset(cycles)
        self.trees = (Tree(), Tree())

    def command(self, opcode, side, instrument, order_id, price, quantity, **options):
        book = options.get("book")
        if book is None:
            book = instrument % 32
        sides = self.core.books[book].sides
        before = (set(sides[BUY]), set(sides[SELL]))
        count = len(self.reports)
        report = super().command(opcode, side, instrument, order_id, price, quantity, **options)
        traded = len(self.reports) - count > 1
        for level_side in (BUY, SELL):
            tree = self.trees[level_side]
            after = set(sides[level_side])
            gone = sorted(tree_key(level_side, book, level) for level in before[level_side] - after)
            added = sorted(tree_key(level_side, book, level) for level in after - before[level_side])
            if opcode == OP_MODIFY and level_side == side and not traded and len(gone) == len(added) == 1:
                leaf = tree.leaf_of(gone[0])
                if leaf is tree.leaf_of(added[0]):
                    leaf.keys = sorted([key for key in leaf.keys if key != gone[0]] + added)
                    continue
            for key in gone:
                tree.delete(key)
            for key in added:
                tree.insert(key)
        return report

    def next_id(self):
        self.serial += 1
        return self.serial

    def rest(self, side, book, price, quantity=10):
        order_id = self.next_id()
        expect(self.new(side, book, order_id, price, quantity), 0)
        return order_id

    def levels(self, book, side):
        return self.core.books[book].sides[side]

    # prices of a side, best first
    def prices(self, book, side):
        return sorted(self.levels(book, side), reverse=side == BUY)

    def best(self, book, side):
        return self.core.books[book].best(side)

    def open_price(self, book, side, price):
        if price in self.levels(book, side) or not 0 < price < 0xFFFF:
            return False
        opposite = self.best(book, 1 - side)
        return opposite is None or (price < opposite if side == BUY else price > opposite)

    def leaf(self, side, book, price):
        return self.trees[side].leaf_of(tree_key(side, book, price))

    def orders(self, book, side, price):
        return list(self.levels(book, side)[price])

    # one order that takes every order of a side down to a price, so that its executions
    # give each FIFO in turn
    def sweep(self, book, side, last=None):
        prices = self.prices(book, side)
        if last is not None:
            prices = prices[:prices.index(last) + 1]
        if prices:
            total = sum(order.quantity for price in prices for order in self.levels(book, side)[price])
            expect(self.new(1 - side, book, self.next_id(), prices[-1], total), 1)

    def build(self, book, side, plan):
        for price, quantities in plan:
            for quantity in quantities:
                self.rest(side, book, price, quantity)

    def move(self, order, price, quantity=None, status=3):
        if quantity is None:
            quantity = order.quantity
        expect(self.modify(order.side, order.book, order.order_id, price, quantity), status)


def behind(side, first, second):
    return first < second if side == BUY else first > second


def toward_back(side):
    return -1 if side == BUY else 1


# a book's side: count levels 3 ticks apart from 1000 (bids) or 1100 (asks), the second
# level a FIFO of three
def layout(book, side, count, base=None):
    if base is None:
        base = 1000 if side == BUY else 1100
    step = 3 * toward_back(side)
    plan = []
    for index in range(count):
        quantities = (10 + index + book % 5, 7, 4) if index == 1 else (10 + index + book % 5,)
        plan.append((base + step * index, quantities))
    return plan


MOVE_COUNTS = (1, 8, 5, 8, 3, 8, 6, 8)


def move_count(book):
    return 1 if book == 31 else MOVE_COUNTS[book % 8]


def move_base(run):
    for book in range(32):
        for side in (BUY, SELL):
            run.build(book, side, layout(book, side, move_count(book)))
    run.registers()


def restore(run, book, sides=(BUY, SELL)):
    for side in sides:
        run.sweep(book, side)
    for side in sides:
        run.build(book, side, layout(book, side, run.counts.get(book, move_count(book))))


# a side of an eight-level book is used until it lacks a lone best, a FIFO of three or lone
# levels behind, and is then swept, which checks every FIFO, and built again
def prepare(run, book, side):
    levels = run.levels(book, side)
    prices = run.prices(book, side)
    if (len(prices) < 6 or len(levels[prices[0]]) != 1 or len(levels[prices[-1]]) != 1
            or not any(len(levels[price]) >= 3 for price in prices)
            or len(lone_prices(run, book, side)) < 4):
        restore(run, book, (side,))


def sweep_all(run):
    for book in range(32):
        run.sweep(book, BUY)
        run.sweep(book, SELL)
    run.registers()


# moves of a book's best level, each followed at once by a command of the book

BEST_KINDS = ("better", "keep", "same_leaf", "same_leaf_far", "next_leaf", "alone", "alone_last")
FOLLOW_UPS = ("other_cross", "other_rest", "same_join", "same_cross", "same_between")


def best_target(run, book, side, kind):
    prices = run.prices(book, side)
    if not prices or len(run.levels(book, side)[prices[0]]) != 1:
        return None
    best = prices[0]
    tree = run.trees[side]
    best_key = tree_key(side, book, best)
    leaf = tree.leaf_of(best_key)
    leaves = tree_leaves(tree)
    keys = [key for node in leaves for key in node.keys]
    following = keys[keys.index(best_key) + 1:]
    successor = prices[1] if len(prices) > 1 else None
    step = toward_back(side)
    backward = [best + step * distance for distance in range(1, 80)]
    backward = [price for price in backward if run.open_price(book, side, price)]
    if kind == "better":
        forward = [best - step * distance for distance in (2, 3, 4)]
        forward = [price for price in forward if run.open_price(book, side, price)]
        return forward[0] if forward else None
    if kind == "keep":
        if successor is None:
            return None
        between = [price for price in backward if behind(side, successor, price)]
        return between[1] if len(between) > 1 else None
    if kind in ("same_leaf", "same_leaf_far", "next_leaf"):
        if successor is None:
            return None
        successor_leaf = run.leaf(side, book, successor)
        if kind == "next_leaf":
            if leaf.keys[-1] != best_key or leaves.index(successor_leaf) != leaves.index(leaf) + 1:
                return None
        elif successor_leaf is not leaf:
            return None
        later = [price for price in backward if behind(side, price, successor)]
        if kind == "same_leaf":
            later = [price for price in later if run.leaf(side, book, price) is leaf]
        elif kind == "same_leaf_far":
            later = [price for price in later if run.leaf(side, book, price) is not leaf]
        return later[0] if later else None
    if successor is not None:
        return None
    if kind == "alone" and following:
        return backward[len(backward) // 2]
    if kind == "alone_last" and not following:
        return backward[len(backward) // 2]
    return None


def follow_up(run, book, side, follow, old_best):
    new_best = run.best(book, side)
    step = toward_back(side)
    if follow == "other_cross":
        price = new_best if behind(side, new_best, old_best) else old_best
        expect(run.new(1 - side, book, run.next_id(), price, 1), 1)
    elif follow == "other_rest":
        expect(run.new(1 - side, book, run.next_id(), new_best - step, 6), 0)
    elif follow == "same_join":
        expect(run.new(side, book, run.next_id(), new_best, 5), 0)
    elif follow == "same_cross":
        opposite = run.best(book, 1 - side)
        quantity = sum(order.quantity for order in run.orders(book, 1 - side, opposite)) + 3
        expect(run.new(side, book, run.next_id(), opposite, quantity), 0)
    else:
        low, high = sorted((old_best, new_best))
        between = [price for price in range(low + 1, high) if run.open_price(book, side, price)]
        if not between:
            between = [new_best + step]
        expect(run.new(side, book, run.next_id(), between[0], 8), 0)


def best_moves(run, books=range(32), kinds=BEST_KINDS, follows=FOLLOW_UPS):
    start = 0
    dirty = set()
    for side in (BUY, SELL):
        for kind in kinds:
            for follow in follows:
                found = None
                for _ in range(2):
                    for offset in range(len(books)):
                        book = books[(start + offset) % len(books)]
                        price = best_target(run, book, side, kind)
                        if price is not None:
                            found = book, price
                            break
                    if found is not None or not dirty:
                        break
                    for book in sorted(dirty):
                        restore(run, book)
                    dirty.clear()
                if found is None:
                    raise AssertionError("no book for a best move %s on side %d" % (kind, side))
                book, price = found
                start = books.index(book) + 1
                old_best = run.best(book, side)
                run.move(run.orders(book, side, old_best)[0], price)
                follow_up(run, book, side, follow, old_best)
                dirty.add(book)
    for book in sorted(dirty):
        restore(run, book)
    run.registers()


# a modify to a price with a level right behind another modify on its side (R33)

FIRST_MOVES = ("move", "move_far", "join")
SECOND_MOVES = ("join_behind", "join_best", "join_shared", "in_place", "in_place_shared", "raise_lone",
                "raise_shared")


def lone_prices(run, book, side):
    levels = run.levels(book, side)
    return [price for price in run.prices(book, side)[1:] if len(levels[price]) == 1]


def shared_price(run, book, side):
    levels = run.levels(book, side)
    return next(price for price in run.prices(book, side) if len(levels[price]) >= 3)


def open_target(run, book, side, price, far):
    best = run.best(book, side)
    leaf = run.leaf(side, book, price)
    candidates = sorted((price + distance for distance in range(-150, 151) if distance),
                        key=lambda candidate: (abs(candidate - price), candidate))
    candidates = [candidate for candidate in candidates
                  if run.open_price(book, side, candidate) and behind(side, candidate, best)]
    if far:
        chosen = [candidate for candidate in candidates
                  if abs(candidate - price) >= 12 and run.leaf(side, book, candidate) is not leaf]
    else:
        chosen = [candidate for candidate in candidates if run.leaf(side, book, candidate) is leaf]
    if not chosen:
        raise AssertionError("no free price for %d in book %d" % (price, book))
    return chosen[0]


def first_move(run, book, side, kind):
    prices = run.prices(book, side)
    order = run.orders(book, side, prices[-1])[0]
    if kind == "join":
        run.move(order, lone_prices(run, book, side)[0])
    else:
        run.move(order, open_target(run, book, side, order.price, kind == "move_far"))


def second_move(run, book, side, kind):
    lone = lone_prices(run, book, side)
    shared = run.orders(book, side, shared_price(run, book, side))
    if kind == "join_behind":
        run.move(run.orders(book, side, lone[-1])[0], lone[0])
    elif kind == "join_best":
        run.move(run.orders(book, side, lone[-1])[0], run.best(book, side))
    elif kind == "join_shared":
        run.move(shared[1], lone[0])
    elif kind in ("in_place", "raise_lone"):
        order = run.orders(book, side, lone[0])[0]
        run.move(order, order.price, order.quantity + (-1 if kind == "in_place" else 5))
    else:
        order = shared[0]
        run.move(order, order.price, order.quantity + (-1 if kind == "in_place_shared" else 5))


MOVE_BOOKS = tuple(book for book in range(31) if MOVE_COUNTS[book % 8] == 8)


def searches_in_flight(run):
    index = 0
    for side in (BUY, SELL):
        for first in FIRST_MOVES:
            for second in SECOND_MOVES:
                for same_book in (False, True):
                    if same_book and first == "move_far":
                        continue
                    book = MOVE_BOOKS[index % len(MOVE_BOOKS)]
                    other = book if same_book else MOVE_BOOKS[(index + 5) % len(MOVE_BOOKS)]
                    index += 1
                    prepare(run, book, side)
                    prepare(run, other, side)
                    first_move(run, book, side, first)
                    second_move(run, other, side, second)
    run.registers()


# a new order resting at a level, then a modify of its book to that price (R34)

def join_then_modify(run):
    index = 0
    for side in (BUY, SELL):
        for level in ("lone", "shared", "best"):
            for source in ("best", "lone", "shared", "opposite"):
                book = MOVE_BOOKS[index % len(MOVE_BOOKS)]
                index += 1
                prepare(run, book, side)
                prepare(run, book, 1 - side)
                if level == "best":
                    price = run.best(book, side)
                elif level == "shared":
                    price = shared_price(run, book, side)
                else:
                    price = lone_prices(run, book, side)[1]
                expect(run.new(side, book, run.next_id(), price, 9), 0)
                if source == "opposite":
                    target = lone_prices(run, book, 1 - side)[1]
                    run.move(run.orders(book, 1 - side, lone_prices(run, book, 1 - side)[-1])[0], target)
                    continue
                if source == "best":
                    order = run.orders(book, side, run.best(book, side))[0]
                    if order.price == price:
                        order = run.orders(book, side, lone_prices(run, book, side)[-1])[0]
                elif source == "lone":
                    order = run.orders(book, side, lone_prices(run, book, side)[-1])[0]
                else:
                    order = run.orders(book, side, shared_price(run, book, side))[1]
                    if order.price == price:
                        order = run.orders(book, side, lone_prices(run, book, side)[-1])[0]
                run.move(order, price, order.quantity + 2)
                run.sweep(book, side, price)
    run.registers()


# a level made or removed by the command just ahead, in the same book

SEQUENCES = ("move_then_join", "move_away_then_take", "insert_then_join", "cancel_then_take",
             "fill_then_take", "move_twice")


def same_book_sequences(run):
    index = 0
    for side in (BUY, SELL):
        for sequence in SEQUENCES:
            for shared in (False, True):
                book = MOVE_BOOKS[index % len(MOVE_BOOKS)]
                index += 1
                prepare(run, book, side)
                lone = lone_prices(run, book, side)
                mover = run.orders(book, side, lone[-1])[0]
                if shared:
                    taker = run.orders(book, side, shared_price(run, book, side))[1]
                else:
                    taker = run.orders(book, side, lone[0])[0]
                if sequence == "move_then_join":
                    price = open_target(run, book, side, mover.price, False)
                    run.move(mover, price)
                    run.move(taker, price)
                elif sequence == "move_away_then_take":
                    price = mover.price
                    run.move(mover, open_target(run, book, side, price, False))
                    run.move(taker, price)
                elif sequence == "insert_then_join":
                    price = open_target(run, book, side, lone[1], False)
                    run.rest(side, book, price, 3)
                    run.move(taker, price)
                elif sequence == "cancel_then_take":
                    price = lone[1]
                    expect(run.cancel(side, book, run.orders(book, side, price)[0].order_id), 2)
                    run.move(taker, price)
                elif sequence == "fill_then_take":
                    price = run.best(book, side)
                    quantity = run.orders(book, side, price)[0].quantity
                    expect(run.new(1 - side, book, run.next_id(), price, quantity), 1)
                    run.move(taker, price)
                else:
                    run.move(mover, open_target(run, book, side, mover.price, False))
                    run.move(mover, open_target(run, book, side, mover.price, True))
                    run.move(mover, lone[0], mover.quantity + 1)
    run.registers()


# head, middle and tail of a FIFO of three, in three books back to back

FIFO_TARGETS = ("open_behind", "open_ahead", "existing", "in_place", "unchanged", "raise", "cross")


# a level of exactly three orders, at the best or behind it, topped up by orders that join it
def fifo_level(run, book, side, at_best):
    if len(run.prices(book, 1 - side)) < 2:
        restore(run, book, (1 - side,))
    prices = run.prices(book, side)
    if len(prices) < 5:
        restore(run, book, (side,))
        prices = run.prices(book, side)
    if at_best:
        price = prices[0]
    else:
        price = next(price for price in prices[1:] if len(run.orders(book, side, price)) <= 3)
    while len(run.orders(book, side, price)) < 3:
        run.rest(side, book, price, 5 + len(run.orders(book, side, price)))
    if len(run.orders(book, side, price)) > 3:
        restore(run, book, (side,))
        return fifo_level(run, book, side, at_best)
    return price


def fifo_moves(run):
    index = 0
    for side in (BUY, SELL):
        for at_best in (True, False):
            for target in FIFO_TARGETS:
                books = [MOVE_BOOKS[(3 * index + offset) % len(MOVE_BOOKS)] for offset in range(3)]
                index += 1
                levels = [fifo_level(run, book, side, at_best) for book in books]
                for position, book in enumerate(books):
                    price = levels[position]
                    order = run.orders(book, side, price)[position]
                    step = toward_back(side)
                    if target == "open_behind":
                        run.move(order, open_target(run, book, side, price, False))
                    elif target == "open_ahead":
                        run.move(order, run.best(book, side) - step, order.quantity + 1)
                    elif target == "existing":
                        lone = [entry for entry in lone_prices(run, book, side) if entry != price]
                        run.move(order, lone[0])
                    elif target == "in_place":
                        run.move(order, price, order.quantity - 2)
                    elif target == "unchanged":
                        run.move(order, price)
                    elif target == "raise":
                        run.move(order, price, order.quantity + 2)
                    else:
                        opposite = run.best(book, 1 - side)
                        quantity = sum(entry.quantity for entry in run.orders(book, 1 - side, opposite))
                        run.move(order, opposite, quantity + 2)
    run.registers()


# same-side modifies of different books, and one book's sides in turn, among crossing fills

def modify_streams(run, rng, count=200):
    for stream in ("same_side", "one_book"):
        for step in range(count):
            if stream == "same_side":
                side = BUY if step // 50 % 2 == 0 else SELL
                book = rng.randrange(31)
            else:
                side = step % 2
                book = 14
            prices = run.prices(book, side)
            if len(prices) < 2:
                restore(run, book, (side,))
                prices = run.prices(book, side)
            choice = rng.random()
            if choice < 0.2:
                price = prices[0]
                total = sum(order.quantity for order in run.orders(book, side, price))
                run.new(1 - side, book, run.next_id(), price, rng.randrange(1, total + 1))
                continue
            orders = [order for price in prices for order in run.orders(book, side, price)]
            order = rng.choice(orders)
            if choice < 0.55:
                target = rng.choice([price for price in prices if price != order.price] or prices)
            elif choice < 0.65:
                target = order.price
            elif choice < 0.7 and run.best(book, 1 - side) is not None:
                target = run.best(book, 1 - side)
            else:
                target = order.price + toward_back(side) * rng.randrange(-6, 25)
                if not (run.open_price(book, side, target) or target in prices):
                    target = prices[-1]
            quantity = max(1, order.quantity + rng.randrange(-3, 4))
            run.modify(side, book, order.order_id, target, quantity)
    run.registers()


def moves():
    rng = random.Random(11)
    run = TreeRun("move", MOVE_SERIAL)
    run.reset()

    # a root leaf, then a tree of two levels
    for side in (BUY, SELL):
        run.build(3, side, layout(3, side, 2))
    small = ((1, ("better", "alone"), FOLLOW_UPS),
             (3, ("better", "keep", "same_leaf"), ("other_cross", "same_between")),
             (6, ("same_leaf_far",), ("other_rest", "same_cross")))
    for count, kinds, follows in small:
        run.counts[2] = count
        for side in (BUY, SELL):
            run.build(2, side, layout(2, side, count))
        best_moves(run, [2], kinds, follows)
        sweep_all(run)
        for side in (BUY, SELL):
            run.build(3, side, layout(3, side, 2))

    # about 180 levels a side over 32 books
    run.counts.clear()
    move_base(run)
    best_moves(run)
    searches_in_flight(run)
    join_then_modify(run)
    same_book_sequences(run)
    fifo_moves(run)
    modify_streams(run, rng)
    sweep_all(run)
    run.save()


# moves to another leaf that leave the old leaf with one key, and what follows them

LEAF_FOLLOW_UPS = ("insert_near", "insert_other", "cancel_mate", "cancel_near", "move_mate", "move_into",
                   "move_again", "fill_best", "other_side")
DEEP_BOOKS = (6, 12, 19, 25)


def deep_plan(side, count=28):
    base = 1000 if side == BUY else 1100
    return [(base + 4 * toward_back(side) * index, (6 + index % 5,)) for index in range(count)]


# a lone order whose leaf keeps one key after it leaves, and a price in another leaf at
# least distance ticks away, in a full leaf where one is found
def leaf_move_target(run, rng, side, books, distance=30, full_leaf=False):
    tree = run.trees[side]
    found = []
    full = []
    for book in books:
        prices = run.prices(book, side)
        if len(prices) < 4:
            continue
        low, high = min(prices) - 20, max(prices) + 20
        for price in prices:
            leaf = run.leaf(side, book, price)
            if len(run.levels(book, side)[price]) != 1 or len(leaf.keys) != 2 or leaf is tree.root:
                continue
            mate = next(key for key in leaf.keys if key != tree_key(side, book, price))
            for candidate in range(low, high + 1):
                if (abs(candidate - price) >= distance and run.open_price(book, side, candidate)
                        and run.leaf(side, book, candidate) is not leaf):
                    found.append((book, price, candidate, mate))
                    if len(run.leaf(side, book, candidate).keys) == 4:
                        full.append(found[-1])
    if full_leaf and full:
        found = full
    if not found:
        return None
    book, price, target, mate = rng.choice(found)
    run.move(run.orders(book, side, price)[0], target)
    return book, price, mate


def key_level(side, key):
    book = key >> 16
    price = key & 0xFFFF if side == SELL else ~key & 0xFFFF
    return book, price


def near_open(run, book, side, price):
    for distance in (1, -1, 2, -2, 3, -3):
        if run.open_price(book, side, price + distance):
            return price + distance
    return None


def leaf_follow_up(run, rng, side, follow, book, mate, books):
    mate_book, mate_price = key_level(side, mate)
    mate_orders = run.levels(mate_book, side).get(mate_price, ())
    if follow == "insert_near":
        price = near_open(run, mate_book, side, mate_price)
        if price is not None:
            run.rest(side, mate_book, price, 4)
    elif follow == "insert_other":
        other = rng.choice([entry for entry in range(32) if entry != book])
        run.rest(side, other, run.prices(other, side)[-1] + 2 * toward_back(side), 4)
    elif follow == "cancel_mate":
        for order in list(mate_orders):
            expect(run.cancel(side, mate_book, order.order_id), 2)
    elif follow == "cancel_near":
        leaves = tree_leaves(run.trees[side])
        leaf = run.trees[side].leaf_of(mate)
        position = leaves.index(leaf)
        for neighbour in leaves[max(0, position - 1):position] + leaves[position + 1:position + 2]:
            key = neighbour.keys[0]
            near_book, near_price = key_level(side, key)
            level = run.levels(near_book, side)
            if near_price in level and len(level[near_price]) == 1:
                expect(run.cancel(side, near_book, level[near_price][0].order_id), 2)
                break
    elif follow == "move_mate":
        if len(mate_orders) == 1:
            run.move(mate_orders[0], open_target(run, mate_book, side, mate_price, True))
    elif follow == "move_into":
        price = near_open(run, mate_book, side, mate_price)
        movers = [run.orders(mate_book, side, entry)[0] for entry in lone_prices(run, mate_book, side)
                  if entry != mate_price]
        if price is not None and movers:
            run.move(movers[-1], price)
    elif follow == "move_again":
        if leaf_move_target(run, rng, side, books) is None:
            raise AssertionError("no second move to another leaf on side %d" % side)
    elif follow == "fill_best":
        best = run.best(book, side)
        quantity = sum(order.quantity for order in run.orders(book, side, best))
        expect(run.new(1 - side, book, run.next_id(), best, quantity), 1)
    else:
        run.rest(1 - side, book, run.prices(book, 1 - side)[-1] + 3 * toward_back(1 - side), 4)


# the deep books of a side swept and built again, one level in three cancelled, so that most
# of their leaves hold two keys
def thin_deep_books(run, side, sweep=True):
    for book in DEEP_BOOKS:
        if sweep:
            run.sweep(book, side)
            run.build(book, side, deep_plan(side))
        for price in run.prices(book, side)[1::3]:
            expect(run.cancel(side, book, run.orders(book, side, price)[0].order_id), 2)


def leaf_moves(run, rng, rounds):
    for _ in range(rounds):
        for side in (BUY, SELL):
            for follow in LEAF_FOLLOW_UPS:
                found = leaf_move_target(run, rng, side, DEEP_BOOKS)
                if found is None:
                    thin_deep_books(run, side)
                    found = leaf_move_target(run, rng, side, DEEP_BOOKS)
                if found is None:
                    raise AssertionError("no move to another leaf on side %d" % side)
                book, _, mate = found
                leaf_follow_up(run, rng, side, follow, book, mate, DEEP_BOOKS)
        run.registers()


# the side with 256 levels: modifies to a free price are rejected with 13 (R36)

def full_plan(book, side):
    return layout(book, side, 8, 2000 if side == BUY else 2100)


# every order of both sides in a random order, so that the leaves hold two to four keys
def full_base(run, rng):
    rests = [(side, book, price, quantity) for book in range(32) for side in (BUY, SELL)
             for price, quantities in full_plan(book, side) for quantity in quantities]
    rng.shuffle(rests)
    for side, book, price, quantity in rests:
        run.rest(side, book, price, quantity)
    run.registers()


def full_side(run, side, book):
    step = toward_back(side)
    levels = run.levels(book, side)
    prices = run.prices(book, side)
    shared = shared_price(run, book, side)
    lone = lone_prices(run, book, side)
    best = prices[0]

    # rejected, nothing changes
    run.move(run.orders(book, side, lone[0])[0], lone[0] + step, status=13)
    run.move(run.orders(book, side, best)[0], best - step, status=13)
    run.move(run.orders(book, side, lone[-1])[0], lone[-1] + 40 * step, status=13)
    for order in list(levels[shared]):
        run.move(order, shared + step, order.quantity + 1, status=13)
    run.move(levels[shared][1], shared - 100 * step, status=13)
    expect(run.new(side, book, run.next_id(), best - step, 5), 13)
    opposite = run.best(book, 1 - side)
    run.move(levels[shared][2], opposite - step, 50, status=13)
    crossing = sum(order.quantity for order in run.orders(book, 1 - side, opposite)) + 4
    report = run.new(side, book, run.next_id(), opposite - step, crossing)
    expect(report, 4)
    if report["reason"] != 13:
        raise AssertionError("expected reason 13, got %r" % report)
    run.build(book, 1 - side, [(opposite, (9,))])
    expect(run.cancel(side, book, levels[shared][1].order_id), 2)
    run.rest(side, book, shared, 6)

    # accepted at 256 levels
    run.move(levels[shared][0], shared, levels[shared][0].quantity - 1)
    run.move(levels[shared][1], shared, levels[shared][1].quantity + 3)
    run.move(run.orders(book, side, lone[1])[0], lone[1], 30)
    run.move(run.orders(book, side, lone[2])[0], shared)

    # 255 levels: a move keeps the count, a shared order takes the 256th, the next is rejected
    lone = lone_prices(run, book, side)
    run.move(run.orders(book, side, lone[-1])[0], near_open(run, book, side, lone[-1]))
    run.move(levels[shared][1], near_open(run, book, side, lone[0]))
    lone = lone_prices(run, book, side)
    run.move(run.orders(book, side, lone[1])[0], near_open(run, book, side, lone[1]), status=13)

    # a cancel and a fill that empty levels, each followed at once by a move
    expect(run.cancel(side, book, run.orders(book, side, lone[-1])[0].order_id), 2)
    lone = lone_prices(run, book, side)
    run.move(run.orders(book, side, lone[0])[0], near_open(run, book, side, lone[0]))
    run.move(levels[shared][0], near_open(run, book, side, shared))
    lone = lone_prices(run, book, side)
    run.move(run.orders(book, side, lone[1])[0], near_open(run, book, side, lone[1]), status=13)
    best = run.best(book, side)
    quantity = sum(order.quantity for order in run.orders(book, side, best))
    expect(run.new(1 - side, book, run.next_id(), best, quantity), 1)
    lone = lone_prices(run, book, side)
    run.move(run.orders(book, side, lone[-1])[0], best)
    run.rest(side, book, near_open(run, book, side, lone[0]), 3)
    lone = lone_prices(run, book, side)
    run.move(run.orders(book, side, lone[1])[0], near_open(run, book, side, lone[1]), status=13)

    run.sweep(book, side)
    run.build(book, side, full_plan(book, side))


def full_sides(run):
    for side in (BUY, SELL):
        for book in (3, 17, 30):
            full_side(run, side, book)
            run.registers()


# 255 levels: moves into full leaves while an old leaf keeps one key, two in a row,
# then the 256th level and a rejected move
def full_leaf_moves(run, rng, rounds):
    for side in (BUY, SELL):
        victim = run.prices(0, side)[-1]
        for order in run.orders(0, side, victim):
            expect(run.cancel(side, 0, order.order_id), 2)
        books = list(range(1, 32))
        for _ in range(rounds):
            for _ in range(2):
                if leaf_move_target(run, rng, side, books, 6, True) is None:
                    raise AssertionError("no move to another leaf at 255 levels on side %d" % side)
            book = rng.choice(books)
            price = near_open(run, book, side, run.prices(book, side)[-1])
            run.rest(side, book, price, 2)
            lone = lone_prices(run, book, side)
            run.move(run.orders(book, side, lone[0])[0], price + 40 * toward_back(side), status=13)
            expect(run.cancel(side, book, run.orders(book, side, price)[0].order_id), 2)
        run.registers()


def moves_full():
    rng = random.Random(12)
    run = TreeRun("move_full", MOVE_FULL_SERIAL)
    run.reset()

    # about 200 levels a side, four books with 28 each
    for book in range(32):
        for side in (BUY, SELL):
            if book in DEEP_BOOKS:
                run.build(book, side, deep_plan(side))
            else:
                run.build(book, side, layout(book, side, 3))

    for side in (BUY, SELL):
        thin_deep_books(run, side, False)
    run.registers()
    leaf_moves(run, rng, 4)
    for book in range(32):
        run.sweep(book, BUY)
        run.sweep(book, SELL)
    run.registers()

    # both sides at 256 levels
    full_base(run, rng)
    full_sides(run)
    full_leaf_moves(run, rng, 12)
    for book in range(32):
        run.sweep(book, BUY)
        run.sweep(book, SELL)
    run.save()


# a best level left alone in its leaf by a move to another leaf, then moved to one tick below
# its successor: the rebalance that waits for that leaf makes the tree walk again, and the
# successor is compared in the leaf that the walk reaches

EDGE_SERIAL = 0x4F000000


# asks in descending key order, so that every leaf but the first holds two keys
def edge_base(run):
    for book in reversed(range(32)):
        for price, quantities in reversed(layout(book, SELL, 3)):
            for quantity in quantities:
                run.rest(SELL, book, price, quantity)
    run.registers()


# leaves of two keys that are first children: the last level of one book, then the lone best
# of the next, whose successor starts the right sibling with bit 1 of its price set
def edge_leaves(run):
    tree = run.trees[SELL]
    found = []
    for leaf in tree_leaves(tree):
        if leaf is tree.root or len(leaf.keys) != 2 or leaf.parent.children[0] is not leaf:
            continue
        mover_book, mover_price = key_level(SELL, leaf.keys[0])
        book, best = key_level(SELL, leaf.keys[1])
        prices = run.prices(book, SELL)
        if (book != mover_book and prices[0] == best and len(prices) > 1 and prices[1] & 2
                and len(run.orders(book, SELL, best)) == 1
                and len(run.orders(mover_book, SELL, mover_price)) == 1
                and leaf.parent.children[1].keys[0] == tree_key(SELL, book, prices[1])):
            found.append((leaf, mover_book, mover_price, book, best, prices[1]))
    return found


def successor_edges(run):
    moved = 0
    for _ in range(32):
        found = edge_leaves(run)
        if not found:
            break
        leaf, mover_book, mover_price, book, best, successor = found[0]
        away = run.best(mover_book, SELL) - 1
        # every other move goes to a price whose bit 1 is clear under the successor's, so that the
        # compare is decided at bit 1 of the successor
        target = successor - 1
        low = (successor & ~3) | 1
        if moved % 2 and best < low < successor and run.open_price(book, SELL, low):
            target = low
        if run.leaf(SELL, mover_book, away) is leaf or not run.open_price(book, SELL, target):
            raise AssertionError("no edge move in book %d" % book)
        run.move(run.orders(mover_book, SELL, mover_price)[0], away)
        run.move(run.orders(book, SELL, best)[0], target)
        moved += 1
    if moved < 4:
        raise AssertionError("only %d edge moves" % moved)
    run.registers()


# 256 bid levels in descending key order, which leave every leaf but the first with two keys
# and need 247 of the 255 node words
def node_supply(run):
    for book in reversed(range(32)):
        for price in range(1000, 1008):
            run.rest(BUY, book, price, 5 + book % 7)
    run.registers()
    for book in range(32):
        run.sweep(book, BUY)
    run.registers()


def move_edges():
    run = TreeRun("move_edges", EDGE_SERIAL)
    run.reset()
    edge_base(run)
    successor_edges(run)
    for book in range(32):
        run.sweep(book, SELL)
    run.registers()
    run.reset()
    node_supply(run)
    run.save()


def main():
    directed()
    random_traffic(1)
    random_traffic(2, 4000)
    random_traffic(3, 3000)
    reset_run()
    full()
    levels()
    hash_run()
    books()
    credits()
    workload()
    modifies()
    modifies_deep()
    modifies_tall("regress_modify_deep7", 192)
    modifies_tall("regress_modify_deep160", 160)
    modifies_tall("regress_modify_deep224", 224)
    modifies_tall("regress_modify_deep248", 248)
    moves()
    moves_full()
    move_edges()


if __name__ == "__main__":
    main()
