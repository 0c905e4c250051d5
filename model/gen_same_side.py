#!/usr/bin/env python3
"""Same-side streams for the core testbench: runs same_fill, same_rest and same_better.

same_fill    sells at the best bid of book n mod 32, each filling the one order of
             that level and emptying it (bid levels 100 to 97 in every book)
same_rest    buys resting at the existing second-best bid of their book
same_better  buys improving their book's best bid by one tick (a new level each)

Each run builds 128 bid levels (4 a book) first, then measures the stream in
windows, restoring the book between windows outside the window.  Usage:
gen_same_side.py [CASES_DIR]  (default: tests/cases of the repository)
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import FIGURE_ORDER, WINDOW_END, WINDOW_START, Run, expect
from mce_model import BUY, SELL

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


def window(run, orders, step):
    run.control(WINDOW_START)
    for index in range(orders):
        step(index)
    run.control(WINDOW_END | FIGURE_ORDER)
    run.drain()


def same_fill(windows=28, rounds=2):
    run = Run("same_fill")
    run.reset()
    serial = Serial(0x31000000)
    owned = {}
    build(run, serial, owned)

    def sell(index):
        book = index % BOOKS
        best = run.core.books[book].best(BUY)
        expect(run.new(SELL, book, serial(), best, 10), 1)
        del owned[book][best]

    for _ in range(windows):
        window(run, rounds * BOOKS, sell)
        # refill the emptied levels outside the window
        for book in range(BOOKS):
            for price in PRICES:
                if price not in owned[book]:
                    order_id = serial()
                    expect(run.new(BUY, book, order_id, price, 10), 0)
                    owned[book][price] = order_id
        run.drain()
    run.save()


def same_rest(windows=3, orders=600):
    run = Run("same_rest")
    run.reset()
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
        window(run, orders, buy)
        for book, order_id in added:
            expect(run.cancel(BUY, book, order_id), 2)
        added.clear()
        run.drain()
    run.save()


def same_better(windows=19, rounds=3):
    run = Run("same_better")
    run.reset()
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
        window(run, rounds * BOOKS, buy)
        for book, order_id in reversed(added):
            expect(run.cancel(BUY, book, order_id), 2)
        added.clear()
        run.drain()
    run.save()


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_same_side.py"
    same_fill()
    same_rest()
    same_better()


if __name__ == "__main__":
    main()
