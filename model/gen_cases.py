import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mce_model import (BUY, CREG_BOOK_INFO, CREG_BOOK_SELECT, CREG_COMMANDS, CREG_ERROR,
                       CREG_FILLS, CREG_HALT, CREG_REJECTS, CREG_STATUS, LEVELS_PER_SIDE, MASK32,
                       OP_CANCEL, OP_MODIFY, OP_NEW, ORDER_SLOTS, SELL, Core, decode_report,
                       encode_command, encode_order, hash_buckets, same_buckets)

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


if __name__ == "__main__":
    main()
