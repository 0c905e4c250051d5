#!/usr/bin/env python3
"""Regress runs rev_insert_answer, rev_drain and rev_split_record of the core testbench.

Each aims at one failing case of the design review (R52, R53 and R54), first
with the books, prices and order of commands given there, then with the same
sequence over other tree heights and on the ask side, then with random traffic
biased to the hazard.  Usage:
gen_review_cases.py [CASES_DIR]  (default: tests/cases of the repository)
"""
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import TreeRun, behind, expect, tree_leaves
from mce_model import BUY, LEVELS_PER_SIDE, SELL
from modify_budget import tree_key

MIRROR = 65535
FILLER_BOOKS = (0, 1, 2, 6, 7, 10, 11, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23, 24, 25, 26, 27, 28,
                29, 30, 31)


# a sequence written for the bid side, played on either side
class View:
    def __init__(self, flip):
        self.flip = flip

    def side(self, side=BUY):
        return side ^ self.flip

    def price(self, price):
        return MIRROR - price if self.flip else price


# the tree model of the base run, with the level index of every key: the mark counts up to
# 256, then freed indices are taken last in, first out
class LevelRun(TreeRun):
    def reset(self, cycles=8):
        super().reset(cycles)
        self.mark = [0, 0]
        self.free = [[], []]
        self.index = [{}, {}]

    def command(self, opcode, side, instrument, order_id, price, quantity, **options):
        book = options.get("book")
        if book is None:
            book = instrument % 32
        sides = self.core.books[book].sides
        before = (set(sides[BUY]), set(sides[SELL]))
        report = super().command(opcode, side, instrument, order_id, price, quantity, **options)
        for level_side in (BUY, SELL):
            after = set(sides[level_side])
            for key in sorted(tree_key(level_side, book, level) for level in before[level_side] - after):
                self.free[level_side].append(self.index[level_side].pop(key))
            for key in sorted(tree_key(level_side, book, level) for level in after - before[level_side]):
                self.index[level_side][key] = self.allocate(level_side)
        return report

    def allocate(self, side):
        if self.mark[side] < LEVELS_PER_SIDE:
            self.mark[side] += 1
            return self.mark[side] - 1
        return self.free[side].pop()

    def level_count(self, side):
        return len(self.index[side])

    def height(self, side):
        return self.trees[side].height()

    def leaf_keys(self, side, book, price):
        return list(self.leaf(side, book, price).keys)

    # a free price behind the best whose key lands in a full leaf, last in the leaf when asked
    def split_price(self, side, book, last=True, start=None, limit=400):
        best = self.best(book, side)
        step = -1 if side == BUY else 1
        price = best + step if start is None else start
        for _ in range(limit):
            if self.open_price(book, side, price):
                keys = self.leaf_keys(side, book, price)
                key = tree_key(side, book, price)
                if len(keys) == 4 and (not last or key > max(keys)):
                    return price
            price += step
        return None

    # levels behind the book's last, two ticks apart, until the leaf of the next price is full
    def grow(self, side, book, quantity=5):
        step = -2 if side == BUY else 2
        while True:
            price = self.prices(book, side)[-1] + step
            if len(self.leaf_keys(side, book, price)) == 4:
                return price
            self.rest(side, book, price, quantity)

    def key_price(self, side, key):
        return key & 0xFFFF if side == SELL else ~key & 0xFFFF

    # levels added inside the book's leaves until one is full with a free price behind its last
    # key that still belongs to it
    def prepare_last(self, side, book):
        for _ in range(32):
            price = self.split_price(side, book, True)
            if price is not None:
                return price
            for leaf in sorted(tree_leaves(self.trees[side]), key=lambda leaf: -len(leaf.keys)):
                own = [key for key in leaf.keys if key >> 16 == book]
                if len(leaf.keys) == 4 or len(own) < 2 or leaf.keys[-1] >> 16 != book:
                    continue
                after = self.key_price(side, leaf.keys[-1] + 1)
                if not self.open_price(book, side, after) or self.leaf(side, book, after) is not leaf:
                    continue
                inside = [self.key_price(side, key) for key in range(own[0] + 1, own[-1])
                          if self.open_price(book, side, self.key_price(side, key))
                          and behind(side, self.key_price(side, key), self.best(book, side))]
                if inside:
                    self.rest(side, book, inside[len(inside) // 2], 5)
                    break
            else:
                return None
        return None

    # a free price behind the best whose leaf has room
    def room_price(self, side, book, limit=400):
        price = self.best(book, side)
        step = -1 if side == BUY else 1
        for _ in range(limit):
            price += step
            if self.open_price(book, side, price) and len(self.leaf_keys(side, book, price)) < 4:
                return price
        return None


# lone bid levels in the filler books, two ticks apart from 200 down, until the side has count levels
def filler(run, view, count, base=200):
    index = 0
    while run.level_count(view.side()) < count:
        book = FILLER_BOOKS[index % len(FILLER_BOOKS)]
        run.rest(view.side(), book, view.price(base - 2 * (index // len(FILLER_BOOKS))), 5)
        index += 1


def sweep_all(run):
    for book in range(32):
        for side in (BUY, SELL):
            run.sweep(book, side)


def posted_inserts(run, view, books, side=BUY, base=300):
    for book in books:
        target = view.side(side)
        price = view.price(base) if side == BUY else MIRROR - view.price(base)
        while not run.open_price(book, target, price):
            price += 1 if target == BUY else -1
        run.rest(target, book, price, 3)


# R52: book 5 joins level 96 behind its best of 98 while its FIND is in the bid tree, and the head,
# a buy of book 8 behind its best, places its search as the tree takes the INSERT

def insert_answer_setup(run, view, size):
    filler(run, view, size)
    bid = view.side()
    run.build(5, bid, [(view.price(98), (20,)), (view.price(96), (10, 20))])
    run.build(8, bid, [(view.price(101), (15,)), (view.price(99), (6, 9)), (view.price(97), (11,))])
    run.drain()


def insert_answer_reveal(run, view):
    bid = view.side()
    run.rest(bid, 5, view.price(96), 4)
    run.rest(bid, 8, view.price(99), 2)
    tail = run.orders(5, bid, view.price(96))[1]
    expect(run.cancel(bid, 5, tail.order_id), 2)
    run.drain()
    for book in (5, 8):
        run.sweep(book, bid)
    run.drain()


def insert_answer_directed(run, view, size, ahead, head_price):
    run.reset()
    insert_answer_setup(run, view, size)
    bid = view.side()
    if ahead == "posted_bid":
        posted_inserts(run, view, (20, 21))
    elif ahead == "ask":
        posted_inserts(run, view, (22,), side=SELL)
    elif ahead == "three_posted":
        posted_inserts(run, view, (22, 23), side=SELL)
        posted_inserts(run, view, (20,))
    run.rest(bid, 5, view.price(96), 7)
    run.rest(bid, 8, view.price(head_price), 5)
    insert_answer_reveal(run, view)


# the second form: the INSERT misses in a leaf with room and answers a cycle after it is taken,
# while completions of posted requests of both sides hold the match unit
def insert_answer_miss(run, view, size, ahead):
    run.reset()
    insert_answer_setup(run, view, size)
    bid = view.side()
    price = run.room_price(bid, 5)
    if ahead:
        posted_inserts(run, view, (22, 23), side=SELL)
        posted_inserts(run, view, (20,))
    run.rest(bid, 5, price, 7)
    run.rest(bid, 8, view.price(99), 5)
    run.rest(bid, 5, price, 1)
    insert_answer_reveal(run, view)


def insert_answer_random(run, rng, commands):
    run.reset()
    for side in (BUY, SELL):
        view = View(side)
        filler(run, view, rng.choice((12, 40, 90)))
        for book in (3, 4, 5, 8, 9, 12):
            run.build(book, side, [(view.price(120 - 2 * index), (rng.randrange(1, 30),))
                                   for index in range(4)])
    run.drain()
    books = (3, 4, 5, 8, 9, 12)
    sent = 0
    while sent < commands:
        side = rng.randrange(2)
        first, head = rng.sample(books, 2)
        for _ in range(rng.choice((0, 0, 1, 2, 3))):
            other = rng.choice((20, 21, 22, 23))
            other_side = rng.randrange(2)
            price = rng.randrange(150, 250) if other_side == BUY else MIRROR - rng.randrange(150, 250)
            if run.open_price(other, other_side, price):
                run.rest(other_side, other, price, 2)
                sent += 1
        prices = run.prices(first, side)
        if len(prices) > 1 and rng.random() < 0.6:
            price = rng.choice(prices[1:])
        else:
            price = run.room_price(side, first) if rng.random() < 0.5 else run.split_price(side, first, False)
        if price is not None:
            run.rest(side, first, price, rng.randrange(1, 20))
            sent += 1
        prices = run.prices(head, side)
        if len(prices) > 1:
            price = rng.choice(prices[1:]) if rng.random() < 0.6 else run.room_price(side, head)
            if price is not None:
                run.rest(side, head, price, rng.randrange(1, 20))
                sent += 1
        if rng.random() < 0.3:
            book = rng.choice(books)
            if run.prices(book, side):
                run.rest(side, book, run.prices(book, side)[0], rng.randrange(1, 20))
                sent += 1
        # levels kept in range by cancels of whole books now and then
        if run.level_count(side) > 200 or run.core.resting > 700 or rng.random() < 0.05:
            book = rng.choice(books + (20, 21, 22, 23))
            run.sweep(book, side)
            if len(run.prices(book, side)) == 0 and book in books:
                view = View(side)
                run.build(book, side, [(view.price(120 - 2 * index), (rng.randrange(1, 30),))
                                       for index in range(3)])
            sent += 1
    run.drain()
    sweep_all(run)


def insert_answer():
    run = LevelRun("regress_rev_insert_answer", 0x52000000)
    for flip in (0, 1):
        view = View(flip)
        for size in (0, 8, 40, 120, 240):
            for ahead in (None, "posted_bid", "ask", "three_posted"):
                for head_price in (99, 93):
                    insert_answer_directed(run, view, size, ahead, head_price)
            for ahead in (False, True):
                insert_answer_miss(run, view, size, ahead)
    rng = random.Random(52)
    for _ in range(3):
        insert_answer_random(run, rng, 300)
    run.save()
    return run


# R53: a posted INSERT of book 4 splits its leaf, books 9 and 12 join their best bids behind it,
# and a buy of book 20 behind its best searches ahead as the first level write drains

def drain_setup(run, view, size):
    bid = view.side()
    filler(run, view, size)
    run.build(9, bid, [(view.price(150), (12,)), (view.price(148), (5,))])
    run.build(12, bid, [(view.price(160), (8, 4)), (view.price(157), (6,))])
    run.build(20, bid, [(view.price(170), (9,)), (view.price(166), (3,)), (view.price(163), (7,))])
    run.build(4, bid, [(view.price(140), (5,))])
    run.grow(bid, 4)
    run.drain()


def drain_reveal(run, view):
    bid = view.side()
    run.rest(bid, 9, run.best(9, bid), 3)
    run.rest(bid, 12, run.best(12, bid), 2)
    run.drain()
    for book in (9, 12, 20, 4):
        run.sweep(book, bid)
    run.drain()


def drain_directed(run, view, size, split_last, head, joins):
    run.reset()
    drain_setup(run, view, size)
    bid = view.side()
    if split_last is None:
        price = run.best(4, bid)
        while len(run.leaf_keys(bid, 4, price)) < 4 or not run.open_price(4, bid, price):
            price += view.price(1) - view.price(0)
    else:
        price = run.split_price(bid, 4, split_last)
        if price is None:
            price = run.split_price(bid, 4, not split_last)
    run.rest(bid, 4, price, 6)
    for book in joins:
        run.rest(bid, book, run.best(book, bid), 5)
    if head == "hit":
        run.rest(bid, 20, view.price(166), 4)
    else:
        run.rest(bid, 20, view.price(165), 4)
    drain_reveal(run, view)


def drain_random(run, rng, commands):
    run.reset()
    joiners = (9, 12, 13, 14)
    searchers = (20, 21)
    for side in (BUY, SELL):
        view = View(side)
        filler(run, view, rng.choice((16, 60, 150)))
        for book in joiners + searchers + (4,):
            run.build(book, side, [(view.price(140 - 2 * index), (rng.randrange(1, 30),))
                                   for index in range(4)])
    run.drain()
    sent = 0
    while sent < commands:
        side = rng.randrange(2)
        price = run.split_price(side, 4, rng.random() < 0.5)
        if price is None or run.level_count(side) > 230:
            run.sweep(4, side)
            view = View(side)
            run.build(4, side, [(view.price(140 - index), (5,)) for index in range(4)])
            sent += 2
            continue
        run.rest(side, 4, price, rng.randrange(1, 9))
        for book in rng.sample(joiners, rng.choice((1, 2, 2, 3))):
            run.rest(side, book, run.best(book, side), rng.randrange(1, 9))
        book = rng.choice(searchers)
        prices = run.prices(book, side)
        price = None if rng.random() < 0.6 else run.room_price(side, book)
        run.rest(side, book, price or rng.choice(prices[1:]), rng.randrange(1, 9))
        sent += 4
        if rng.random() < 0.2:
            book = rng.choice(joiners)
            run.sweep(book, side, run.best(book, side))
            sent += 1
        if run.core.resting > 700:
            for book in joiners + searchers:
                run.sweep(book, side)
                view = View(side)
                run.build(book, side, [(view.price(140 - 2 * index), (rng.randrange(1, 30),))
                                       for index in range(4)])
    run.drain()
    sweep_all(run)


def drain():
    run = LevelRun("regress_rev_drain", 0x53000000)
    for flip in (0, 1):
        view = View(flip)
        for size in (4, 30, 100, 230):
            for split_last in (True, False, None):
                for head in ("hit", "miss"):
                    for joins in ((9, 12), (9, 12, 9)):
                        drain_directed(run, view, size, split_last, head, joins)
    rng = random.Random(53)
    for _ in range(3):
        drain_random(run, rng, 300)
    run.save()
    return run


# R54: with the level free list in use (head 17, next 203), book 3 rests a buy behind its best
# whose FIND misses in a full leaf, and the INSERT behind it splits the leaf with the new key last

def full_side(run, view):
    # 256 bid levels, about eight a book; book 3 is prepared for a split with its new key last
    # before the last levels go to books that share no leaf with it
    bid = view.side()
    rounds = [0] * 32

    def round_robin(count, books):
        index = 0
        while run.level_count(bid) < count:
            book = books[index % len(books)]
            run.rest(bid, book, view.price(1000 - 3 * rounds[book]), 5 + rounds[book] % 7)
            rounds[book] += 1
            index += 1

    round_robin(240, range(32))
    run.prepare_last(bid, 3)
    round_robin(LEVELS_PER_SIDE, [book for book in range(32) if book not in (2, 3, 4)])
    run.drain()


def level_order(run, side, level):
    key = next(key for key, index in run.index[side].items() if index == level)
    book = key >> 16
    price = key & 0xFFFF
    if side == BUY:
        price = ~price & 0xFFFF
    return run.orders(book, side, price)[0]


def free_levels(run, side, levels):
    for level in levels:
        order = level_order(run, side, level)
        expect(run.cancel(side, order.book, order.order_id), 2)


def split_record_reveal(run, view, price):
    bid = view.side()
    run.rest(bid, 3, price, 2)
    price = run.room_price(bid, 2) if run.level_count(bid) < LEVELS_PER_SIDE else None
    run.rest(bid, 2, price or run.best(2, bid), 4)
    run.drain()
    run.registers()
    sweep_all(run)


def split_record_directed(run, view, last, ahead, freed=(203, 17)):
    run.reset()
    full_side(run, view)
    bid = view.side()
    free_levels(run, bid, freed)
    run.drain()
    price = run.split_price(bid, 3, last)
    if price is None:
        price = run.split_price(bid, 3, not last)
    if ahead:
        posted_inserts(run, view, (20,), base=400)
    run.rest(bid, 3, price, 9)
    split_record_reveal(run, view, price)


# the same split with the level taken at the mark, as a reference
def split_record_mark(run, view, size):
    run.reset()
    bid = view.side()
    filler(run, view, size)
    run.build(3, bid, [(view.price(500), (5,))])
    price = run.grow(bid, 3)
    run.drain()
    run.rest(bid, 3, price, 9)
    split_record_reveal(run, view, price)


def split_record_random(run, rng, commands):
    run.reset()
    side = rng.randrange(2)
    view = View(side)
    full_side(run, view)
    levels = list(range(LEVELS_PER_SIDE))
    free_levels(run, side, rng.sample(levels, 24))
    run.drain()
    sent = 0
    while sent < commands:
        book = rng.randrange(32)
        if run.level_count(side) < LEVELS_PER_SIDE - 2 and rng.random() < 0.7 and run.prices(book, side):
            price = run.split_price(side, book, rng.random() < 0.6)
            if price is not None:
                run.rest(side, book, price, rng.randrange(1, 9))
                sent += 1
        if rng.random() < 0.4 or run.level_count(side) >= LEVELS_PER_SIDE - 2:
            book = rng.randrange(32)
            prices = run.prices(book, side)
            if len(prices) > 1:
                order = run.orders(book, side, rng.choice(prices[1:]))[0]
                expect(run.cancel(side, book, order.order_id), 2)
                sent += 1
        if rng.random() < 0.3:
            book = rng.randrange(32)
            prices = run.prices(book, side)
            if prices:
                run.rest(side, book, rng.choice(prices), rng.randrange(1, 9))
                sent += 1
    run.drain()
    run.registers()
    sweep_all(run)


def split_record():
    run = LevelRun("regress_rev_split_record", 0x54000000)
    for flip in (0, 1):
        view = View(flip)
        for last in (True, False):
            for ahead in (False, True):
                split_record_directed(run, view, last, ahead)
        split_record_directed(run, view, True, False, freed=(17, 203, 90, 140))
        for size in (8, 60, 200):
            split_record_mark(run, view, size)
    rng = random.Random(54)
    for _ in range(2):
        split_record_random(run, rng, 300)
    run.save()
    return run


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_review_cases.py"
    insert_answer()
    drain()
    split_record()


if __name__ == "__main__":
    main()
