#!/usr/bin/env python3
"""Same-side streams for the core testbench, three played one after the other as run same_side,
the buys behind the best as runs regress_same_behind, regress_behind_books,
regress_behind_full, regress_behind_deep and regress_behind_reject, and the other three streams
on the tall bid tree as runs regress_tall_fill, regress_tall_rest and regress_tall_better.

Each stream starts from a reset, builds bid levels in each of the 32 books and
is then measured in windows of equal length, with the book restored outside
the window where the window changed it.  Usage: gen_same_side.py [CASES_DIR]
(default: tests/cases of the repository)
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import (FIGURE_SAME_BETTER, FIGURE_SAME_FILL, FIGURE_SAME_REST, WINDOW_END,
                       WINDOW_START, Run, expect)
from mce_model import BUY, REJ_NO_LEVEL, SELL

BOOKS = 32
PRICES = (100, 99, 98, 97)


class Serial:
    def __init__(self, start):
        self.value = start

    def __call__(self):
        self.value += 1
        return self.value


def build(run, serial, owned):
    # 4 bid levels of one order of 10 in every book
    for price in PRICES:
        for book in range(BOOKS):
            order_id = serial()
            expect(run.new(BUY, book, order_id, price, 10), 0)
            owned.setdefault(book, {})[price] = order_id
    run.drain()


def window(run, orders, step, figure, closed=False):
    run.control(WINDOW_START)
    for index in range(orders):
        step(index)
    # a closed window ends at the last acknowledge, because one that ends at the last send leaves
    # out the 8 orders still in the core
    if closed:
        run.drain(0)
    run.control(WINDOW_END | figure)
    run.drain()


# sells at the best bid of book n mod 32, each filling and emptying its level

def same_fill(run, windows=28, rounds=2):
    serial = Serial(0x31000000)
    owned = {}
    build(run, serial, owned)

    def sell(index):
        book = index % BOOKS
        best = run.core.books[book].best(BUY)
        expect(run.new(SELL, book, serial(), best, 10), 1)
        del owned[book][best]

    for _ in range(windows):
        window(run, rounds * BOOKS, sell, FIGURE_SAME_FILL)
        # refill the emptied levels outside the window
        for book in range(BOOKS):
            for price in PRICES:
                if price not in owned[book]:
                    order_id = serial()
                    expect(run.new(BUY, book, order_id, price, 10), 0)
                    owned[book][price] = order_id
        run.drain()


# buys resting at the second-best bid of their book

def same_rest(run, windows=3, orders=600):
    serial = Serial(0x32000000)
    owned = {}
    build(run, serial, owned)
    added = []

    def buy(index):
        book = index % BOOKS
        prices = sorted(run.core.books[book].sides[BUY], reverse=True)
        order_id = serial()
        expect(run.new(BUY, book, order_id, prices[1], 10), 0)
        added.append((book, order_id))

    for _ in range(windows):
        window(run, orders, buy, FIGURE_SAME_REST)
        for book, order_id in added:
            expect(run.cancel(BUY, book, order_id), 2)
        added.clear()
        run.drain()


# buys improving their book's best bid by one tick, a new level each

def same_better(run, windows=19, rounds=3):
    serial = Serial(0x33000000)
    owned = {}
    build(run, serial, owned)
    added = []

    def buy(index):
        book = index % BOOKS
        best = run.core.books[book].best(BUY)
        order_id = serial()
        expect(run.new(BUY, book, order_id, best + 1, 10), 0)
        added.append((book, order_id))

    for _ in range(windows):
        window(run, rounds * BOOKS, buy, FIGURE_SAME_BETTER)
        for book, order_id in reversed(added):
            expect(run.cancel(BUY, book, order_id), 2)
        added.clear()
        run.drain()


# buys resting at new levels behind the best bid, three in each book a window

def same_behind(run, windows=4, rounds=3):
    serial = Serial(0x34000000)
    owned = {}
    build(run, serial, owned)
    behind_windows(run, serial, windows, rounds, False)


# the same buys from bid levels entered book by book, each book from its lowest price up

def behind_books(run, serial, prices=PRICES, windows=8, rounds=3):
    for book in range(BOOKS):
        for price in sorted(prices):
            expect(run.new(BUY, book, serial(), price, 10), 0)
    run.drain()
    behind_windows(run, serial, windows, rounds, True)


# 256 bid levels entered in falling key order, which leave about two keys a node and a bid tree
# seven deep
def tall_bids(run, serial):
    owned = {}
    for book in reversed(range(BOOKS)):
        for price in range(93, 101):
            order_id = serial()
            expect(run.new(BUY, book, order_id, price, 10), 0)
            owned[(book, price)] = order_id
    run.drain()
    return owned


# the same buys on the tall tree, where cancelling the three lowest bids of every book keeps the
# height with 160 levels
def behind_tall(run, serial, windows=8, rounds=3):
    owned = tall_bids(run, serial)
    for book in range(BOOKS):
        for price in (93, 94, 95):
            expect(run.cancel(BUY, book, owned[(book, price)]), 2)
    run.drain()
    behind_windows(run, serial, windows, rounds, True)


# the same buys on the tall tree with all 256 levels of the side in use, so each is rejected and
# the book needs no restoring between windows
def behind_reject(run, serial, windows=8, rounds=3):
    tall_bids(run, serial)

    def buy(index):
        expect(run.new(BUY, index % BOOKS, serial(), 90 - index // BOOKS, 10), REJ_NO_LEVEL)

    for _ in range(windows):
        window(run, rounds * BOOKS, buy, FIGURE_SAME_REST, True)


# the three other same-side streams from the start state of behind_tall: 160 bid levels, best bid
# 100 in every book and a bid tree seven deep
def tall_start(run, serial):
    owned = tall_bids(run, serial)
    for book in range(BOOKS):
        for price in (93, 94, 95):
            expect(run.cancel(BUY, book, owned.pop((book, price))), 2)
    run.drain()
    return owned


# sells that empty the best bid, 100 of every book and then 99; between windows every bid is
# cancelled and the start state built again
def tall_fill(run, serial, windows=4, rounds=2):
    owned = tall_start(run, serial)

    def sell(index):
        book = index % BOOKS
        best = run.core.books[book].best(BUY)
        expect(run.new(SELL, book, serial(), best, 10), 1)
        del owned[(book, best)]

    for number in range(windows):
        window(run, rounds * BOOKS, sell, FIGURE_SAME_FILL, True)
        if number + 1 < windows:
            for key in sorted(owned):
                expect(run.cancel(BUY, key[0], owned[key]), 2)
            run.drain()
            owned = tall_start(run, serial)


# buys joining the level at 99 of their book, behind the best bid; the first 20 fill the core's
# queue ahead of the window
def tall_rest(run, serial, orders=500, ahead=20):
    tall_start(run, serial)

    def buy(index):
        expect(run.new(BUY, index % BOOKS, serial(), 99, 10), 0)

    for index in range(ahead):
        buy(index)
    window(run, orders - ahead, lambda index: buy(index + ahead), FIGURE_SAME_REST, True)


# buys improving the best bid of their book by one tick, each a new level, cancelled between windows
def tall_better(run, serial, windows=8, rounds=3):
    tall_start(run, serial)
    added = []

    def buy(index):
        book = index % BOOKS
        order_id = serial()
        expect(run.new(BUY, book, order_id, 101 + index // BOOKS, 10), 0)
        added.append((book, order_id))

    for _ in range(windows):
        window(run, rounds * BOOKS, buy, FIGURE_SAME_BETTER, True)
        for book, order_id in reversed(added):
            expect(run.cancel(BUY, book, order_id), 2)
        added.clear()
        run.drain()


# sells that empty 40 bid levels of one book in a row, which leaves a run of empty leaves after
# the best bid, then buys of 1 at 100 and sells of 1 at 100 in turn, each pair a new level and its fill
def empty_run(run, serial, pairs=200):
    for price in range(41, 101):
        expect(run.new(BUY, 0, serial(), price, 10), 0)
    for book in range(1, BOOKS):
        expect(run.new(BUY, book, serial(), 100, 10), 0)
    run.drain()
    for price in range(100, 60, -1):
        expect(run.new(SELL, 0, serial(), price, 10), 1)
    run.drain(0)

    def pair(index):
        if index % 2 == 0:
            expect(run.new(BUY, 0, serial(), 100, 1), 0)
        else:
            expect(run.new(SELL, 0, serial(), 100, 1), 1)

    window(run, 2 * pairs, pair, FIGURE_SAME_FILL, True)


# 240 bid levels on a tree of height 7 (books 16 to 31 at 88 to 100, books 0 to 15 at 99 and 100,
# entered in falling key order), then buys improving a book of 0 to 15 by one tick in turn with
# sells filling and emptying the best bid of a book of 16 to 31: new levels and emptied ones in turn
def tall_mixed(run, serial, orders=416):
    for book in reversed(range(BOOKS)):
        prices = range(88, 101) if book >= 16 else (99, 100)
        for price in prices:
            expect(run.new(BUY, book, serial(), price, 10), 0)
    run.drain()

    def order(index):
        book = (index // 2) % 16
        if index % 2 == 0:
            best = run.core.books[book].best(BUY)
            expect(run.new(BUY, book, serial(), best + 1, 10), 0)
        else:
            best = run.core.books[16 + book].best(BUY)
            expect(run.new(SELL, 16 + book, serial(), best, 10), 1)

    window(run, orders, order, FIGURE_SAME_FILL, True)


def behind_windows(run, serial, windows, rounds, closed):
    added = []

    def buy(index):
        book = index % BOOKS
        order_id = serial()
        expect(run.new(BUY, book, order_id, 90 - index // BOOKS, 10), 0)
        added.append((book, order_id))

    for _ in range(windows):
        window(run, rounds * BOOKS, buy, FIGURE_SAME_REST, closed)
        for book, order_id in added:
            expect(run.cancel(BUY, book, order_id), 2)
        added.clear()
        run.drain()


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_same_side.py"
    run = Run("same_side")
    for stream in (same_fill, same_rest, same_better):
        run.reset()
        stream(run)
        run.registers()
    run.save()
    run = Run("regress_same_behind")
    run.reset()
    same_behind(run)
    run.save()
    run = Run("regress_behind_books")
    run.reset()
    behind_books(run, Serial(0x35000000))
    run.save()

    # 160 levels, so that every window ends with all 256 of the side in use
    run = Run("regress_behind_full")
    run.reset()
    behind_books(run, Serial(0x36000000), prices=(100, 99, 98, 97, 96))
    run.save()
    run = Run("regress_behind_deep")
    run.reset()
    behind_tall(run, Serial(0x37000000))
    run.save()
    run = Run("regress_behind_reject")
    run.reset()
    behind_reject(run, Serial(0x38000000))
    run.save()

    # the other three streams on the tall tree
    for name, stream, start in (("tall_fill", tall_fill, 0x39000000),
                                ("tall_rest", tall_rest, 0x3A000000),
                                ("tall_better", tall_better, 0x3B000000),
                                ("empty_run", empty_run, 0x3C000000),
                                ("tall_mixed", tall_mixed, 0x3D000000)):
        run = Run("regress_" + name)
        run.reset()
        stream(run, Serial(start))
        run.save()


if __name__ == "__main__":
    main()
