#!/usr/bin/env python3
"""Regress run split_find of the core testbench.

A new level that splits a full leaf of a tree of height 2, right after the
tree has shrunk to that height, followed in the next cycle by a join behind
another book's best, whose level is searched with a FIND.  The directed
segments play the sequence on the ask side and mirrored on the bid side,
with the new level as a new best (an INSERT alone) and behind the best (a
FIND and then an INSERT of the same key), over several tree sizes; a random
segment mixes such pairs with cancels and idle gaps on small trees.
Usage: gen_split_find.py [CASES_DIR]  (default: tests/cases of the repository)
"""
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import Run, expect
from mce_model import BUY, SELL

MIRROR = 65535
BOOK_B = 112
BOOK_A = 120


def price_of(flip, price):
    return MIRROR - price if flip else price


def drained(run, report, status=0):
    expect(report, status)
    run.drain()


# book B keeps two orders at the level behind its best, book A a run of levels thinned by cancels
def directed(run, flip, count, kept, idle, new_price, join_price=2782):
    run.reset()
    side = SELL ^ flip
    other = 1 - side
    for order_id, price, quantity in ((0x0B000001, 2782, 3), (0x0B000002, 2777, 2), (0x0B000003, 2782, 1)):
        drained(run, run.new(side, BOOK_B, order_id, price_of(flip, price), quantity))
    prices = [3017 + 10 * index for index in range(count)]
    for price in reversed(prices):
        drained(run, run.new(side, BOOK_A, 0x0A000000 + price, price_of(flip, price), 1))
    for price in reversed(prices[kept:]):
        drained(run, run.cancel(side, BOOK_A, 0x0A000000 + price), 2)
    run.idle(idle)
    expect(run.new(side, BOOK_A, 0x0A000BBC, price_of(flip, new_price), 3), 0)
    expect(run.new(side, BOOK_B, 0x0B000004, price_of(flip, join_price), 1), 0)
    run.drain()
    run.new(other, BOOK_B, 0x0C000001, price_of(flip, 2782), 10)
    run.drain()
    run.new(other, BOOK_B, 0x0C000002, price_of(flip, 2790), 20)
    run.drain()
    run.new(other, BOOK_A, 0x0C000003, price_of(flip, 3100 + 10 * count), 20)
    run.drain()
    run.registers()
    run.clear()
    run.drain()


# small trees on both sides of a few books, shrunk by cancels and idle gaps, with a new level and
# a join behind another book's best sent back to back
def random_segment(run, rng, pairs):
    run.reset()
    books = (3, 11, 16, 24, 29)
    next_id = [0x0D000000]

    def fresh():
        next_id[0] += 1
        return next_id[0]

    def levels(book, side):
        return sorted(run.core.books[book].sides[side], reverse=side == BUY)

    def free_price(book, side, low, high):
        for _ in range(40):
            price = rng.randrange(low, high)
            if price in run.core.books[book].sides[side]:
                continue
            opposite = run.core.books[book].best(1 - side)
            if opposite is None or (price < opposite if side == BUY else price > opposite):
                return price
        return None

    def base(side):
        return (1000, 1400) if side == BUY else (2000, 2400)

    for _ in range(pairs):
        side = rng.randrange(2)
        low, high = base(side)
        # grow, then thin out
        for _ in range(rng.randrange(0, 14)):
            book = rng.choice(books)
            price = free_price(book, side, low, high)
            if price is not None:
                run.new(side, book + 32 * rng.randrange(2), fresh(), price, rng.randrange(1, 6))
        run.drain()
        for _ in range(rng.randrange(0, 12)):
            resting = [order for order in run.core.orders.values() if order.side == side]
            if not resting:
                break
            order = rng.choice(resting)
            run.cancel(side, order.instrument, order.order_id, book=order.book)
        run.drain()
        run.idle(rng.choice((0, 20, 40, 100)))
        first, second = rng.sample(books, 2)
        price = free_price(first, side, low, high)
        joins = levels(second, side)[1:]
        if price is None or not joins:
            continue
        run.new(side, first, fresh(), price, rng.randrange(1, 6))
        run.new(side, second, fresh(), rng.choice(joins), rng.randrange(1, 6))
        run.drain()
        if run.core.resting > 400:
            run.clear()
            run.drain()
    run.registers()
    for book in books:
        for side in (BUY, SELL):
            prices = levels(book, side)
            if prices:
                total = sum(order.quantity for price in prices for order in run.core.books[book].sides[side][price])
                run.new(1 - side, book, fresh(), prices[-1], total)
    run.drain()


def split_find():
    run = Run("regress_split_find")
    for flip in (0, 1):
        for count, kept in ((22, 6), (26, 6), (30, 8), (22, 4)):
            for idle in (100, 30):
                for new_price in (3012, 3022, 3032, 3042, 3052, 3062):
                    directed(run, flip, count, kept, idle, new_price)
    rng = random.Random(46)
    for _ in range(4):
        random_segment(run, rng, 150)
    run.save()
    return run


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_split_find.py"
    split_find()


if __name__ == "__main__":
    main()
