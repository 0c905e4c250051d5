#!/usr/bin/env python3
"""Timed streams for the core testbench, as runs regress_timed_behind and regress_timed_modify.

Each window sends a stream of one command class as fast as the order credits
allow, waits a fixed number of cycles after the last send and then reads the
commands counter, which must count every command of the window.  A core that
falls behind one command every 8 cycles at the end of the stream fails the
read.  Usage: gen_timed.py [CASES_DIR] (default: tests/cases of the repository)
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import CREG_COMMANDS, Run, expect
from gen_same_side import BOOKS, PRICES, Serial
from mce_model import BUY, SELL

# When the last command is sent, the queue holds at most 8 that are not yet dequeued. At 8 cycles
# each they leave within 64 cycles, and the last takes 15 more from its send to its acknowledge
# (a modify at height 7 on an idle core). The read that follows IDLE_CYCLES samples the counter
# 4 cycles later, so 79 cycles after the last send.
IDLE_CYCLES = 75


def timed_read(run):
    run.idle(IDLE_CYCLES)
    run.read(CREG_COMMANDS)


# buys resting at new levels behind the best bid of 128 levels, the n-th at 90 - n/32

def timed_behind(run, serial, windows=4, orders=96):
    for price in PRICES:
        for book in range(BOOKS):
            expect(run.new(BUY, book, serial(), price, 10), 0)
    run.drain(64)
    for _ in range(windows):
        added = []
        for index in range(orders):
            book = index % BOOKS
            order_id = serial()
            expect(run.new(BUY, book, order_id, 90 - index // BOOKS, 10), 0)
            added.append((book, order_id))
        timed_read(run)
        for book, order_id in added:
            expect(run.cancel(BUY, book, order_id), 2)
        run.drain(16)


# modifies of lone asks on an ask tree seven deep (the levels of regress_modify_deep248), each
# mover to the free odd price above its home and back, in one book and then alternating with a
# second book

def timed_modify(run, windows=4, orders=96):
    deep, second = 5, 6
    for price in range(2254, 1999, -2):
        expect(run.new(SELL, deep, 0x5D000000 + price, price, 5), 0)
    for price in (3006, 3004, 3002, 3000):
        expect(run.new(SELL, second, 0x5E000000 + price, price, 5), 0)
    for price in range(1998, 2254 - 2 * 248, -2):
        expect(run.new(SELL, deep, 0x5D000000 + price, price, 5), 0)
    run.drain(64)
    one_book = [(deep, 0x5D000000 + price, price) for price in range(2016, 2227, 30)]
    second_book = [(second, 0x5E000000 + price, price) for price in (3006, 3004, 3002, 3000)]
    alternating = [order for index in range(4) for order in (one_book[2 * index], second_book[index])]
    for movers in (one_book, alternating):
        step = 0
        for _ in range(windows):
            for _ in range(orders):
                book, order_id, home = movers[step % len(movers)]
                price = home + 1 if run.core.orders[order_id].price == home else home
                expect(run.modify(SELL, book, order_id, price, 5), 3)
                step += 1
            timed_read(run)
            run.drain(16)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    gen_cases.CASES = cases
    gen_cases.COMMAND_LINE = "python3 model/gen_timed.py"
    run = Run("regress_timed_behind")
    run.reset()
    timed_behind(run, Serial(0x3A000000))
    run.save()
    run = Run("regress_timed_modify")
    run.reset()
    timed_modify(run)
    run.save()


if __name__ == "__main__":
    main()
