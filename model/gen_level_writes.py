#!/usr/bin/env python3
"""Level write runs of the core testbench, regress_level_write and regress_level_random.

Usage: gen_level_writes.py [CASES_DIR]  (default: tests/cases of the repository)
"""
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import Run, expect
from mce_model import BUY, SELL, ST_FILLED, ST_RESTING

BOOKS = 32
FIRST_INSTRUMENT = 32
MIRROR = 65535


# a sequence written for the ask side, played on either side
class View:
    def __init__(self, flip):
        self.flip = flip

    def side(self, side):
        return side ^ self.flip

    def price(self, price):
        return MIRROR - price if self.flip else price


def opening(run, view):
    sell = view.side(SELL)
    expect(run.new(sell, 32, 0xCD9EE0BE, view.price(26364), 40), ST_RESTING)
    expect(run.new(sell, 61, 0xCD9EE0BF, view.price(57334), 57), ST_RESTING)
    expect(run.new(sell, 35, 0x4E523AC4, view.price(58735), 42), ST_RESTING)
    expect(run.new(sell, 61, 0xCD9EE0E0, view.price(57336), 40), ST_RESTING)
    expect(run.new(sell, 35, 0xAA64D8D5, view.price(58739), 31), ST_RESTING)
    expect(run.new(sell, 58, 0xCD9EE0F0, view.price(32206), 1), ST_RESTING)
    expect(run.new(sell, 35, 0x2AC6E64C, view.price(58737), 20), ST_RESTING)


# a better level of book 29 in and out, so that the best entry is read back from the tree
def better_in_and_out(run, view):
    sell = view.side(SELL)
    expect(run.new(sell, 61, 0xCD9EE135, view.price(57331), 17244), ST_RESTING)
    expect(run.cancel(sell, 61, 0xCD9EE135), 2)


# a trade that leaves the best level of book 29 with orders, between two cancels that empty lone levels
def fill_between_cancels(run, view):
    sell = view.side(SELL)
    opening(run, view)
    expect(run.cancel(sell, 35, 0xAA64D8D5), 2)
    expect(run.new(1 - sell, 61, 0x6D954D4F, view.price(57334), 35), ST_FILLED)
    expect(run.cancel(sell, 58, 0xCD9EE0F0), 2)
    better_in_and_out(run, view)
    run.drain()
    expect(run.new(1 - sell, 61, 0x6D954D50, view.price(57334), 22), ST_FILLED)
    expect(run.new(1 - sell, 61, 0x6D954D51, view.price(57336), 41), ST_RESTING)


# 40 lone asks in books 8 to 23 make the tree deep enough for a posted INSERT to be still running
# when the join's level write is buffered
def deepen(run, view):
    for index in range(40):
        book = 8 + index % 16
        expect(run.new(view.side(SELL), FIRST_INSTRUMENT + book, 0x70000000 + index,
                       view.price(40000 + 3 * (index // 16)), 5), ST_RESTING)
    run.drain()


# a sell that joins the best level of book 29, behind a posted DELETE or a posted INSERT of another book
def join(run, view, ahead):
    sell = view.side(SELL)
    if ahead != "delete":
        deepen(run, view)
    opening(run, view)
    if ahead == "delete":
        expect(run.cancel(sell, 35, 0xAA64D8D5), 2)
    elif ahead == "insert_better":
        expect(run.new(sell, 35, 0x4E523AC5, view.price(58733), 12), ST_RESTING)
    elif ahead == "insert_behind":
        expect(run.new(sell, 35, 0x4E523AC5, view.price(58736), 12), ST_RESTING)
    expect(run.new(sell, 61, 0x6D954D4F, view.price(57334), 35), ST_RESTING)
    expect(run.cancel(sell, 58, 0xCD9EE0F0), 2)
    better_in_and_out(run, view)


# what the joined order meets later: a newcomer, a buy for the whole level, a cancel of the first order
def join_newcomer(run, view, ahead):
    sell = view.side(SELL)
    join(run, view, ahead)
    expect(run.new(sell, 61, 0xCD9EE136, view.price(57334), 5), ST_RESTING)
    expect(run.new(1 - sell, 61, 0x6D954D52, view.price(57334), 97), ST_FILLED)
    expect(run.new(1 - sell, 61, 0x6D954D53, view.price(57336), 1), ST_FILLED)


def join_cancel_first(run, view, ahead):
    sell = view.side(SELL)
    join(run, view, ahead)
    expect(run.cancel(sell, 61, 0xCD9EE0BF), 2)
    expect(run.new(1 - sell, 61, 0x6D954D54, view.price(57336), 10), ST_FILLED)
    expect(run.new(1 - sell, 61, 0x6D954D55, view.price(57336), 30), ST_FILLED)


def directed():
    run = Run("regress_level_write")
    for flip in (0, 1):
        view = View(flip)
        segments = [fill_between_cancels]
        for ahead in ("delete", "insert_better", "insert_behind"):
            segments += [lambda run, view, ahead=ahead: join_newcomer(run, view, ahead),
                         lambda run, view, ahead=ahead: join_cancel_first(run, view, ahead)]
        for segment in segments:
            run.reset()
            segment(run, view)
            run.drain()
    run.save()
    return run


# random traffic around the same hazard, in the 32 books of core 1 and on both sides

class Mix:
    def __init__(self, run, rng):
        self.run = run
        self.rng = rng
        self.serial = 0x5A000000

    def next_id(self):
        self.serial += 1
        return self.serial

    def levels(self, book, side):
        return self.run.core.books[book].sides[side]

    def prices(self, book, side):
        return sorted(self.levels(book, side), reverse=side == BUY)

    def instrument(self, book):
        return FIRST_INSTRUMENT + book

    def rest(self, side, book, price, quantity=None):
        if quantity is None:
            quantity = self.rng.randrange(1, 60)
        return self.run.new(side, self.instrument(book), self.next_id(), price, quantity)

    # a free price behind the side's last level, or between two levels
    def free_behind(self, book, side):
        prices = self.prices(book, side)
        step = -1 if side == BUY else 1
        if not prices:
            return 1000 if side == BUY else 1100
        if self.rng.random() < 0.5 and len(prices) > 1:
            for first, second in zip(prices, prices[1:]):
                if abs(second - first) > 1:
                    return first + step
        return prices[-1] + step * self.rng.randrange(1, 4)

    def free_better(self, book, side):
        prices = self.prices(book, side)
        opposite = self.prices(book, 1 - side)
        step = 1 if side == BUY else -1
        price = (prices[0] if prices else (1000 if side == BUY else 1100)) + step
        if opposite and (price >= opposite[0] if side == BUY else price <= opposite[0]):
            return None
        return price

    def fill(self, book, count=6):
        for side in (BUY, SELL):
            while len(self.levels(book, side)) < count:
                self.rest(side, book, self.free_behind(book, side))
            if self.rng.random() < 0.5:
                price = self.rng.choice(self.prices(book, side))
                self.rest(side, book, price)

    # a cancel that empties a lone level, the best or one behind it
    def empty_lone(self, book, side, best):
        prices = self.prices(book, side)
        lone = [price for price in prices[1:] if len(self.levels(book, side)[price]) == 1]
        if best or not lone:
            if len(self.levels(book, side)[prices[0]]) != 1:
                return
            lone = prices[:1]
        order = self.levels(book, side)[self.rng.choice(lone)][0]
        expect(self.run.cancel(side, self.instrument(book), order.order_id), 2)

    # a trade that empties a lone best level
    def take_lone_best(self, book, side):
        prices = self.prices(book, side)
        level = self.levels(book, side)[prices[0]]
        if len(level) == 1 and len(prices) > 3:
            expect(self.run.new(1 - side, self.instrument(book), self.next_id(), prices[0], level[0].quantity),
                   ST_FILLED)

    # a cancel from a level that keeps other orders
    def cancel_crowded(self, book, side):
        crowded = [level for level in self.levels(book, side).values() if len(level) > 1]
        if crowded:
            order = self.rng.choice(list(self.rng.choice(crowded)))
            expect(self.run.cancel(side, self.instrument(book), order.order_id), 2)

    # a lone order moved to a free price behind the best
    def move_lone(self, book, side):
        prices = self.prices(book, side)
        lone = [price for price in prices[1:] if len(self.levels(book, side)[price]) == 1]
        if lone:
            order = self.levels(book, side)[self.rng.choice(lone)][0]
            price = self.free_behind(book, side)
            expect(self.run.modify(side, self.instrument(book), order.order_id, price, order.quantity), 3)

    # a trade against the side's best level that leaves orders in it
    def trade_keep(self, book, side):
        level = self.levels(book, side)[self.prices(book, side)[0]]
        head = level[0]
        if head.quantity > 1 and self.rng.random() < 0.6:
            quantity = self.rng.randrange(1, head.quantity)
        elif len(level) > 1:
            quantity = head.quantity
        else:
            return
        expect(self.run.new(1 - side, self.instrument(book), self.next_id(), head.price, quantity), ST_FILLED)

    def join_best(self, book, side):
        expect(self.rest(side, book, self.prices(book, side)[0]), ST_RESTING)

    def join_behind(self, book, side):
        expect(self.rest(side, book, self.rng.choice(self.prices(book, side)[1:])), ST_RESTING)

    def new_level(self, book, side):
        price = self.free_better(book, side) if self.rng.random() < 0.5 else None
        if price is None:
            price = self.free_behind(book, side)
        self.rest(side, book, price)

    def better_in_and_out(self, book, side):
        price = self.free_better(book, side)
        if price is None:
            return
        order_id = self.next_id()
        expect(self.run.new(side, self.instrument(book), order_id, price, self.rng.randrange(1, 60)),
               ST_RESTING)
        expect(self.run.cancel(side, self.instrument(book), order_id), 2)

    # the whole best level traded away, to keep the store from filling
    def take_best(self, book, side):
        prices = self.prices(book, side)
        if len(prices) > 4:
            total = sum(order.quantity for order in self.levels(book, side)[prices[0]])
            expect(self.run.new(1 - side, self.instrument(book), self.next_id(), prices[0], total), ST_FILLED)

    def sweep(self, book, side):
        prices = self.prices(book, side)
        if not prices:
            return
        total = sum(order.quantity for price in prices for order in self.levels(book, side)[price])
        expect(self.run.new(1 - side, self.instrument(book), self.next_id(), prices[-1], total), ST_FILLED)


def random_mix(seed=1, groups=900):
    rng = random.Random(seed)
    run = Run("regress_level_random")
    run.sequence = 0x80000000
    run.reset()
    mix = Mix(run, rng)
    for book in range(BOOKS):
        mix.fill(book)
    run.drain()
    middles = (mix.trade_keep, mix.trade_keep, mix.join_best, mix.join_behind)
    unlinks = (mix.take_lone_best, mix.cancel_crowded, mix.move_lone)

    # a level write of book b on side s between cancels that empty lone levels of books a and c,
    # or other unlinks, then a better level of b in and out, which reads b's level back from the tree
    def unlink(book, side, best):
        if rng.random() < 0.7:
            mix.empty_lone(book, side, best)
        else:
            rng.choice(unlinks)(book, side)

    for group in range(groups):
        a, b, c = rng.sample(range(BOOKS), 3)
        side = rng.randrange(2)
        unlink(a, side, rng.random() < 0.3)
        if rng.random() < 0.3:
            mix.new_level(rng.choice((a, c)), rng.randrange(2))
        rng.choice(middles)(b, side)
        unlink(c, side, rng.random() < 0.5)
        if rng.random() < 0.7:
            mix.better_in_and_out(b, side)
        if group % 150 == 149:
            run.registers()
        while run.core.resting > 640:
            mix.take_best(rng.randrange(BOOKS), rng.randrange(2))
        for book in (a, b, c):
            if min(len(mix.levels(book, BUY)), len(mix.levels(book, SELL))) < 4 or rng.random() < 0.1:
                mix.fill(book)

    # every FIFO read out in order
    for book in range(BOOKS):
        for side in (BUY, SELL):
            mix.sweep(book, side)
    run.save()
    return run


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_level_writes.py"
    directed()
    random_mix()


if __name__ == "__main__":
    main()
