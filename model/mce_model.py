from collections import deque

OP_NEW = 1
OP_CANCEL = 2
OP_MODIFY = 3

BUY = 0
SELL = 1

RPT_ACK = 1
RPT_EXEC = 2

ST_RESTING = 0
ST_FILLED = 1
ST_CANCELLED = 2
ST_MODIFIED = 3
ST_REMAINDER_DROPPED = 4
REJ_HALTED = 5
REJ_BOOK_IN_USE = 6
REJ_OPCODE = 8
REJ_INSTRUMENT = 9
REJ_DUPLICATE_ID = 10
REJ_HASH_FULL = 11
REJ_STORE_FULL = 12
REJ_NO_LEVEL = 13
REJ_UNKNOWN_ID = 14
REJ_BAD_FIELD = 15

NUM_BOOKS = 32
ORDER_SLOTS = 1024
LEVELS_PER_SIDE = 256
HASH_BANKS = 4
HASH_BUCKETS = 256
BUCKET_ENTRIES = 2
CMDQ_DEPTH = 8
BOOK_CREDITS = 8

CREG_HALT = 0x00
CREG_STATUS = 0x01
CREG_COMMANDS = 0x02
CREG_FILLS = 0x03
CREG_REJECTS = 0x04
CREG_ERROR = 0x05
CREG_BOOK_SELECT = 0x06
CREG_BOOK_INFO = 0x07

TREG_INFO = 0x100
TREG_SEQUENCE = 0x101
TREG_REJECTS = 0x102
TREG_STATUS = 0x103
TREG_ERROR = 0x104

MASK32 = 0xFFFFFFFF


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# command, report and update words

def encode_command(opcode, side, instrument, order_id, price, quantity, participant):
    word = (opcode & 7) << 125
    word |= (side & 1) << 124
    word |= (instrument & 0xFF) << 116
    word |= (order_id & MASK32) << 84
    word |= (price & 0xFFFF) << 68
    word |= (quantity & 0xFFFF) << 52
    word |= (participant & 0xFFF) << 40
    return word


def decode_command(word):
    return {
        "opcode": field(word, 127, 125),
        "side": field(word, 124, 124),
        "instrument": field(word, 123, 116),
        "order_id": field(word, 115, 84),
        "price": field(word, 83, 68),
        "quantity": field(word, 67, 52),
        "participant": field(word, 51, 40),
    }


def encode_order(command, book, sequence):
    return ((sequence & MASK32) << 133) | ((book & 31) << 128) | (command & ((1 << 128) - 1))


def encode_ack(side, instrument, order_id, status, quantity, filled, sequence, participant, reason=0):
    word = RPT_ACK << 125
    word |= (side & 1) << 124
    word |= (instrument & 0xFF) << 116
    word |= (order_id & MASK32) << 84
    word |= (status & 15) << 80
    word |= (quantity & 0xFFFF) << 64
    word |= (filled & 0xFFFF) << 48
    word |= (sequence & MASK32) << 16
    word |= (participant & 0xFFF) << 4
    word |= reason & 15
    return word


def encode_exec(side, instrument, aggressor_id, resting_id, price, quantity, resting_open):
    word = RPT_EXEC << 125
    word |= (side & 1) << 124
    word |= (instrument & 0xFF) << 116
    word |= (aggressor_id & MASK32) << 84
    word |= (resting_id & MASK32) << 52
    word |= (price & 0xFFFF) << 36
    word |= (quantity & 0xFFFF) << 20
    word |= (resting_open & 0xFFFF) << 4
    return word


def decode_report(word):
    kind = field(word, 127, 125)
    report = {"type": kind, "side": field(word, 124, 124), "instrument": field(word, 123, 116),
              "order_id": field(word, 115, 84)}
    if kind == RPT_ACK:
        report.update(status=field(word, 83, 80), quantity=field(word, 79, 64),
                      filled=field(word, 63, 48), sequence=field(word, 47, 16),
                      participant=field(word, 15, 4), reason=field(word, 3, 0))
    else:
        report.update(resting_id=field(word, 83, 52), price=field(word, 51, 36),
                      quantity=field(word, 35, 20), resting_open=field(word, 19, 4))
    return report


def encode_update(instrument, bid_price, bid_quantity, ask_price, ask_quantity):
    word = (instrument & 0xFF) << 88
    word |= (bid_price & 0xFFFF) << 72
    word |= (bid_quantity & 0x3FFFFFF) << 46
    word |= (ask_price & 0xFFFF) << 30
    word |= (ask_quantity & 0x3FFFFFF) << 4
    return word


def decode_update(word):
    return {"instrument": field(word, 95, 88), "bid_price": field(word, 87, 72),
            "bid_quantity": field(word, 71, 46), "ask_price": field(word, 45, 30),
            "ask_quantity": field(word, 29, 4)}


# order-ID hash

def rotl8(value, count):
    count %= 8
    return ((value << count) | (value >> (8 - count))) & 0xFF


def hash_buckets(order_id):
    b0 = order_id & 0xFF
    b1 = (order_id >> 8) & 0xFF
    b2 = (order_id >> 16) & 0xFF
    b3 = (order_id >> 24) & 0xFF
    return [
        b0 ^ b1 ^ b2 ^ b3,
        b0 ^ rotl8(b1, 1) ^ rotl8(b2, 2) ^ rotl8(b3, 3),
        b0 ^ rotl8(b1, 3) ^ rotl8(b2, 6) ^ rotl8(b3, 1),
        b0 ^ rotl8(b1, 5) ^ rotl8(b2, 2) ^ rotl8(b3, 7),
    ]


def _pack_buckets(buckets):
    return buckets[0] | (buckets[1] << 8) | (buckets[2] << 16) | (buckets[3] << 24)


def _build_kernel():
    # the bucket functions are linear over GF(2) with rank 21, so 2,048 IDs share each tuple
    basis = []
    kernel = []
    for bit in range(32):
        vector = _pack_buckets(hash_buckets(1 << bit))
        combination = 1 << bit
        for basis_vector, basis_combination in basis:
            if vector ^ basis_vector < vector:
                vector ^= basis_vector
                combination ^= basis_combination
        if vector:
            basis.append((vector, combination))
            basis.sort(reverse=True)
        else:
            kernel.append(combination)
    return kernel


HASH_KERNEL = _build_kernel()


def same_buckets(order_id, count):
    ids = []
    for index in range(1 << len(HASH_KERNEL)):
        other = order_id
        for bit, vector in enumerate(HASH_KERNEL):
            if (index >> bit) & 1:
                other ^= vector
        ids.append(other)
        if len(ids) == count:
            break
    return ids


# core

class Order:
    __slots__ = ("order_id", "side", "price", "quantity", "participant", "sequence", "book",
                 "instrument", "bank")

    def __init__(self, order_id, side, price, quantity, participant, sequence, book, instrument):
        self.order_id = order_id
        self.side = side
        self.price = price
        self.quantity = quantity
        self.participant = participant
        self.sequence = sequence
        self.book = book
        self.instrument = instrument
        self.bank = None


class Book:
    def __init__(self):
        self.sides = ({}, {})
        self.owner = 0

    def empty(self):
        return not self.sides[BUY] and not self.sides[SELL]

    def best(self, side):
        levels = self.sides[side]
        if not levels:
            return None
        return max(levels) if side == BUY else min(levels)

    def top(self):
        values = []
        for side in (BUY, SELL):
            price = self.best(side)
            if price is None:
                values += [0, 0]
            else:
                values += [price, sum(order.quantity for order in self.sides[side][price])]
        return tuple(values)


class Core:
    def __init__(self):
        self.reset()

    def reset(self):
        self.books = [Book() for _ in range(NUM_BOOKS)]
        self.orders = {}
        self.hash = [[[] for _ in range(HASH_BUCKETS)] for _ in range(HASH_BANKS)]
        self.levels = [0, 0]
        self.halt = 0
        self.commands = 0
        self.fills = 0
        self.rejects = 0
        self.errors = 0
        self.book_select = 0

    @property
    def resting(self):
        return len(self.orders)

    # hash

    def hash_counts(self, order_id):
        buckets = hash_buckets(order_id)
        return [len(self.hash[bank][buckets[bank]]) for bank in range(HASH_BANKS)]

    def hash_bank(self, order_id):
        counts = self.hash_counts(order_id)
        fewest = min(counts)
        if fewest >= BUCKET_ENTRIES:
            return None
        return counts.index(fewest)

    def hash_insert(self, order, bank):
        bucket = hash_buckets(order.order_id)[bank]
        self.hash[bank][bucket].append(order.order_id)
        order.bank = bank

    def hash_remove(self, order):
        bucket = hash_buckets(order.order_id)[order.bank]
        self.hash[order.bank][bucket].remove(order.order_id)
        order.bank = None

    # levels

    def level_free(self, book, side, price):
        return price in self.books[book].sides[side] or self.levels[side] < LEVELS_PER_SIDE

    def append(self, order):
        levels = self.books[order.book].sides[order.side]
        if order.price not in levels:
            levels[order.price] = deque()
            self.levels[order.side] += 1
        levels[order.price].append(order)

    def unlink(self, order):
        levels = self.books[order.book].sides[order.side]
        level = levels[order.price]
        level.remove(order)
        if not level:
            del levels[order.price]
            self.levels[order.side] -= 1

    def leave(self, order):
        self.unlink(order)
        self.hash_remove(order)
        del self.orders[order.order_id]

    # matching

    def match(self, book, side, instrument, order_id, price, quantity, reports):
        opposite = self.books[book].sides[1 - side]
        executed = 0
        while quantity and opposite:
            best = min(opposite) if side == BUY else max(opposite)
            if (side == BUY and best > price) or (side == SELL and best < price):
                break
            level = opposite[best]
            head = level[0]
            traded = min(quantity, head.quantity)
            head.quantity -= traded
            quantity -= traded
            executed += traded
            reports.append(encode_exec(side, instrument, order_id, head.order_id, best, traded,
                                       head.quantity))
            self.fills += 1
            if head.quantity == 0:
                self.leave(head)
        return quantity, executed

    # commands

    def command(self, ord_data):
        cmd = decode_command(ord_data)
        book_index = field(ord_data, 132, 128)
        sequence = field(ord_data, 164, 133)
        opcode = cmd["opcode"]
        side = cmd["side"]
        instrument = cmd["instrument"]
        order_id = cmd["order_id"]
        price = cmd["price"]
        quantity = cmd["quantity"]
        participant = cmd["participant"]
        book = self.books[book_index]
        reports = []
        self.commands = (self.commands + 1) & MASK32

        def ack(status, open_quantity=0, filled=0, reason=0):
            reports.append(encode_ack(side, instrument, order_id, status, open_quantity, filled,
                                      sequence, participant, reason))

        def reject(code):
            self.rejects = (self.rejects + 1) & MASK32
            ack(code)
            return reports, []

        # reject order
        if opcode not in (OP_NEW, OP_CANCEL, OP_MODIFY):
            return reject(REJ_OPCODE)
        if opcode != OP_CANCEL and quantity == 0:
            return reject(REJ_BAD_FIELD)
        if opcode != OP_CANCEL and (self.halt >> book_index) & 1:
            return reject(REJ_HALTED)
        if not book.empty() and book.owner != instrument:
            return reject(REJ_BOOK_IN_USE)
        if opcode == OP_NEW and order_id in self.orders:
            return reject(REJ_DUPLICATE_ID)
        order = self.orders.get(order_id)
        if opcode != OP_NEW:
            if order is None or order.book != book_index:
                return reject(REJ_UNKNOWN_ID)
            if opcode == OP_MODIFY and order.side != side:
                return reject(REJ_BAD_FIELD)

        before = book.top()

        if opcode == OP_NEW:
            bank = self.hash_bank(order_id)
            if bank is None:
                missing = REJ_HASH_FULL
            elif self.resting >= ORDER_SLOTS:
                missing = REJ_STORE_FULL
            elif not self.level_free(book_index, side, price):
                missing = REJ_NO_LEVEL
            else:
                missing = None
            remaining, executed = self.match(book_index, side, instrument, order_id, price,
                                             quantity, reports)
            if remaining == 0:
                ack(ST_FILLED, 0, executed)
            elif missing is None:
                order = Order(order_id, side, price, remaining, participant, sequence,
                              book_index, instrument)
                self.orders[order_id] = order
                self.append(order)
                # the bank is chosen at insert time, after this command's own fills
                self.hash_insert(order, self.hash_bank(order_id))
                ack(ST_RESTING, remaining, executed)
            elif executed == 0:
                return reject(missing)
            else:
                ack(ST_REMAINDER_DROPPED, 0, executed, missing)

        elif opcode == OP_CANCEL:
            removed = order.quantity
            self.leave(order)
            ack(ST_CANCELLED, removed)

        else:
            if price == order.price and quantity <= order.quantity:
                order.quantity = quantity
                order.participant = participant
                ack(ST_MODIFIED, quantity)
            else:
                if not self.level_free(book_index, side, price):
                    return reject(REJ_NO_LEVEL)
                self.unlink(order)
                remaining, executed = self.match(book_index, side, instrument, order_id, price,
                                                 quantity, reports)
                if remaining == 0:
                    self.hash_remove(order)
                    del self.orders[order_id]
                    ack(ST_FILLED, 0, executed)
                else:
                    order.price = price
                    order.quantity = remaining
                    order.participant = participant
                    order.sequence = sequence
                    order.instrument = instrument
                    self.append(order)
                    ack(ST_MODIFIED, remaining, executed)

        book.owner = instrument
        after = book.top()
        updates = []
        if after != before:
            updates.append(encode_update(instrument, *after))
        return reports, updates

    # registers

    def cfg_read(self, address):
        address &= 0x3F
        if address == CREG_HALT:
            return self.halt
        if address == CREG_STATUS:
            return self.resting | (self.levels[BUY] << 11) | (self.levels[SELL] << 20) | (1 << 31)
        if address == CREG_COMMANDS:
            return self.commands
        if address == CREG_FILLS:
            return self.fills
        if address == CREG_REJECTS:
            return self.rejects
        if address == CREG_ERROR:
            return self.errors
        if address == CREG_BOOK_SELECT:
            return self.book_select
        if address == CREG_BOOK_INFO:
            book = self.books[self.book_select]
            return book.owner | (bool(book.sides[BUY]) << 8) | (bool(book.sides[SELL]) << 9)
        return 0

    def cfg_write(self, address, data):
        address &= 0x3F
        if address == CREG_HALT:
            self.halt = data & MASK32
        elif address == CREG_ERROR:
            self.errors &= ~data & 7
        elif address == CREG_BOOK_SELECT:
            self.book_select = data & 31
        return 0

    def queue_overflow(self):
        self.errors |= 1

    def report_credit_overflow(self):
        self.errors |= 2

    def update_credit_overflow(self):
        self.errors |= 4


# cluster

class Dispatch:
    def __init__(self, sequence, core, book, reports, updates):
        self.sequence = sequence
        self.core = core
        self.book = book
        self.reports = reports
        self.updates = updates


class Cluster:
    def __init__(self, num_cores=8):
        assert num_cores in (4, 6, 8)
        self.num_cores = num_cores
        self.cores = [Core() for _ in range(num_cores)]
        self.reset()

    def reset(self):
        for core in self.cores:
            core.reset()
        # disabled entries keep the natural map so that a cancel reaches no wrong book
        self.table = []
        for instrument in range(256):
            entry = (instrument // 32) | ((instrument % 32) << 3)
            if instrument // 32 < self.num_cores:
                entry |= 1 << 8
            self.table.append(entry)
        self.sequence = 0
        self.rejects = 0
        self.errors = 0
        self.book_credits = BOOK_CREDITS
        self.core_reports = [[] for _ in range(self.num_cores)]
        self.core_updates = [[] for _ in range(self.num_cores)]
        self.reject_reports = []

    def order(self, command):
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & MASK32
        cmd = decode_command(command)
        entry = self.table[cmd["instrument"]]
        core = entry & 7
        book = (entry >> 3) & 31
        enabled = (entry >> 8) & 1
        if core >= self.num_cores or (not enabled and cmd["opcode"] != OP_CANCEL):
            self.rejects = (self.rejects + 1) & MASK32
            report = encode_ack(cmd["side"], cmd["instrument"], cmd["order_id"], REJ_INSTRUMENT,
                                0, 0, sequence, cmd["participant"])
            self.reject_reports.append(report)
            return Dispatch(sequence, None, None, [report], [])
        reports, updates = self.cores[core].command(encode_order(command, book, sequence))
        self.core_reports[core] += reports
        self.core_updates[core] += updates
        return Dispatch(sequence, core, book, reports, updates)

    def ctl_read(self, address):
        address &= 0xFFF
        if address < 0x100:
            return self.table[address]
        if address == TREG_INFO:
            return self.num_cores
        if address == TREG_SEQUENCE:
            return self.sequence
        if address == TREG_REJECTS:
            return self.rejects
        if address == TREG_STATUS:
            return (1 << self.num_cores) - 1
        if address == TREG_ERROR:
            return self.errors
        if 0x800 <= address <= 0x9FF:
            core = (address >> 6) & 7
            if core < self.num_cores:
                return self.cores[core].cfg_read(address & 0x3F)
        return 0

    def ctl_write(self, address, data):
        address &= 0xFFF
        if address < 0x100:
            self.table[address] = data & 0x1FF
        elif address == TREG_ERROR:
            self.errors &= ~data & 1
        elif 0x800 <= address <= 0x9FF:
            core = (address >> 6) & 7
            if core < self.num_cores:
                self.cores[core].cfg_write(address & 0x3F, data)
        return 0

    def book_sent(self):
        assert self.book_credits > 0
        self.book_credits -= 1

    def book_credit(self):
        if self.book_credits >= BOOK_CREDITS:
            self.errors |= 1
        else:
            self.book_credits += 1
