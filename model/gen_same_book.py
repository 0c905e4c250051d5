#!/usr/bin/env python3
"""Regress run same_book of the core testbench.

Commands of one or two books back to back, so that each one waits for the
posted request of the one before: new best levels followed at once by a fill
of that level, a cancel, a modify, a join or another new level of the book, on
both sides, over trees of every height that filler levels in other books
build, with splits, thin leaves left by fills and idle gaps in which they are
rebalanced.  Usage: gen_same_book.py [CASES_DIR]  (default: tests/cases of the
repository)
"""
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import Run
from mce_model import BUY, LEVELS_PER_SIDE, SELL

FILLER_BOOKS = tuple(range(8, 32))


class Stream:
    def __init__(self, run, rng):
        self.run = run
        self.rng = rng
        self.serial = 0x0E000000

    def fresh(self):
        self.serial += 1
        return self.serial

    def levels(self, book, side):
        return sorted(self.run.core.books[book].sides[side], reverse=side == BUY)

    def best(self, book, side):
        return self.run.core.books[book].best(side)

    def level_count(self, side):
        return sum(len(self.run.core.books[book].sides[side]) for book in range(32))

    # filler levels two ticks apart in other books, so that the side reaches the given count
    def filler(self, side, count):
        index = 0
        while self.level_count(side) < count and index < 400:
            book = FILLER_BOOKS[index % len(FILLER_BOOKS)]
            step = index // len(FILLER_BOOKS)
            price = 500 - 2 * step if side == BUY else 6000 + 2 * step
            if price not in self.run.core.books[book].sides[side]:
                self.run.new(side, book, self.fresh(), price, 5)
            index += 1
        self.run.drain()

    # a price better than the book's best on its side that crosses nothing
    def better(self, book, side):
        best = self.best(book, side)
        opposite = self.best(book, 1 - side)
        if best is None:
            price = 2000 if side == BUY else 2100
        else:
            price = best + 1 if side == BUY else best - 1
        if opposite is not None and (price >= opposite if side == BUY else price <= opposite):
            return None
        return price

    def behind(self, book, side):
        prices = self.levels(book, side)
        if not prices:
            return None
        worst = prices[-1]
        return worst - self.rng.randrange(1, 4) if side == BUY else worst + self.rng.randrange(1, 4)

    def pair(self, book, side):
        rng = self.rng
        run = self.run
        price = self.better(book, side) if rng.random() < 0.7 else self.behind(book, side)
        if price is None or self.level_count(side) >= LEVELS_PER_SIDE:
            return
        quantity = rng.randrange(1, 6)
        order_id = self.fresh()
        run.new(side, book, order_id, price, quantity)
        follow = rng.randrange(6)
        if follow == 0:
            run.new(1 - side, book, self.fresh(), price, rng.choice((quantity, quantity, 1, quantity + 2)))
        elif follow == 1:
            run.cancel(side, book, order_id)
        elif follow == 2:
            move = price + rng.choice((-2, -1, 1, 2))
            opposite = self.best(book, 1 - side)
            if opposite is None or (move < opposite if side == BUY else move > opposite):
                run.modify(side, book, order_id, move, quantity)
        elif follow == 3:
            run.new(side, book, self.fresh(), price, rng.randrange(1, 6))
        elif follow == 4:
            again = self.better(book, side)
            if again is not None:
                run.new(side, book, self.fresh(), again, rng.randrange(1, 6))
        else:
            other = book ^ 1
            again = self.better(other, side)
            if again is not None:
                run.new(side, other, self.fresh(), again, rng.randrange(1, 6))

    def segment(self, side, size, pairs):
        run = self.run
        run.reset()
        self.filler(side, size)
        for _ in range(pairs):
            self.pair(self.rng.randrange(4), side if self.rng.random() < 0.8 else 1 - side)
            if self.rng.random() < 0.05:
                run.drain()
                run.idle(self.rng.choice((5, 20, 40)))
            if run.core.resting > 800:
                run.clear()
                run.drain()
                self.filler(side, size)
        run.drain()
        run.registers()
        run.clear()
        run.drain()


def same_book():
    run = Run("regress_same_book")
    stream = Stream(run, random.Random(57))
    for side in (BUY, SELL):
        for size in (0, 12, 40, 100, 180, 240):
            stream.segment(side, size, 150)
    run.save()
    return run


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_same_book.py"
    same_book()


if __name__ == "__main__":
    main()
