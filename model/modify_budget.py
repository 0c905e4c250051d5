"""Cycle budget of the price modify streams for the planned modify path.

Replays the modify run of the core testbench (tests/cases/core_modify.stim)
through a model of one side's price-level tree with the unit's split, borrow
and merge rules, classifies every modify of the two measured windows, and
schedules the commands under each step of the plan. The schedule is a budget
on paper: it counts the tree of each side and the match unit's steps, and
leaves out credits, hash collisions and the update queue.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mce_model import OP_MODIFY, OP_NEW, SELL, decode_command, field  # noqa: E402

FAN_OUT = 4
LEAF_KEEP = 3

# measured windows of the modify run, as counted from its first modify
WINDOWS = {"mixed": (300, 1800), "one book": (2100, 2500)}


class Node:
    def __init__(self, leaf):
        self.leaf = leaf
        self.keys = []
        self.children = []
        self.parent = None

    def entries(self):
        return len(self.keys) if self.leaf else len(self.children)


class Tree:
    def __init__(self):
        self.root = None

    def height(self):
        count = 0
        node = self.root
        while node is not None:
            count += 1
            node = None if node.leaf else node.children[0]
        return count

    def leaf_of(self, key):
        node = self.root
        while not node.leaf:
            index = 0
            for slot in range(1, len(node.children)):
                if key >= node.keys[slot]:
                    index = slot
            node = node.children[index]
        return node

    # returns the number of nodes split
    def insert(self, key):
        if self.root is None:
            self.root = Node(True)
            self.root.keys = [key]
            return 0
        node = self.leaf_of(key)
        node.keys = sorted(node.keys + [key])
        splits = 0
        while node.entries() > FAN_OUT:
            splits += 1
            right = Node(node.leaf)
            right.keys = node.keys[LEAF_KEEP:]
            node.keys = node.keys[:LEAF_KEEP]
            if not node.leaf:
                right.children = node.children[LEAF_KEEP:]
                node.children = node.children[:LEAF_KEEP]
                for child in right.children:
                    child.parent = right
            separator = right.keys[0]
            parent = node.parent
            if parent is None:
                parent = Node(False)
                parent.keys = [None, separator]
                parent.children = [node, right]
                node.parent = parent
                right.parent = parent
                self.root = parent
                break
            slot = parent.children.index(node)
            parent.children.insert(slot + 1, right)
            parent.keys.insert(slot + 1, separator)
            right.parent = parent
            node = parent
        return splits

    # returns the rebalance steps, each 'borrow' or 'merge'
    def delete(self, key):
        node = self.leaf_of(key)
        node.keys.remove(key)
        steps = []
        if node is self.root:
            if not node.keys:
                self.root = None
            return steps
        while node.entries() < 2:
            parent = node.parent
            slot = parent.children.index(node)
            sibling = parent.children[slot - 1] if slot > 0 else parent.children[slot + 1]
            if sibling.entries() >= 3:
                steps.append("borrow")
                self.borrow(node, sibling, parent, slot)
                return steps
            steps.append("merge")
            if slot > 0:
                left, right, right_slot = sibling, node, slot
            else:
                left, right, right_slot = node, sibling, slot + 1
            if left.leaf:
                left.keys += right.keys
            else:
                left.keys += [parent.keys[right_slot]] + right.keys[1:]
                left.children += right.children
                for child in right.children:
                    child.parent = left
            del parent.children[right_slot]
            del parent.keys[right_slot]
            if parent is self.root:
                if len(parent.children) == 1:
                    self.root = left
                    left.parent = None
                return steps
            node = parent
        return steps

    @staticmethod
    def borrow(node, sibling, parent, slot):
        if node.leaf:
            if slot > 0:
                node.keys.insert(0, sibling.keys.pop())
                parent.keys[slot] = node.keys[0]
            else:
                node.keys.append(sibling.keys.pop(0))
                parent.keys[slot + 1] = sibling.keys[0]
            return
        if slot > 0:
            child = sibling.children.pop()
            moved_key = sibling.keys.pop()
            node.children.insert(0, child)
            node.keys.insert(1, parent.keys[slot])
            parent.keys[slot] = moved_key
        else:
            child = sibling.children.pop(0)
            sibling.keys.pop(0)
            node.children.append(child)
            node.keys.append(parent.keys[slot + 1])
            parent.keys[slot + 1] = sibling.keys[0]
        child.parent = node


def tree_key(side, book, price):
    return (book << 16) | (price if side == SELL else (~price & 0xFFFF))


def read_commands(path):
    commands = []
    with open(path) as stimulus:
        for line in stimulus:
            if line.startswith("//") or not line.strip():
                continue
            word = int(line, 16)
            if word >> 165 != 1:
                continue
            command = decode_command(word & ((1 << 128) - 1))
            command["book"] = field(word, 132, 128)
            commands.append(command)
    return commands


# every modify of the run, with what its tree work would be under the plan
def classify(commands):
    trees = {0: Tree(), 1: Tree()}
    levels = collections.Counter()
    orders = {}
    modifies = []
    for command in commands:
        side = command["side"]
        book = command["book"]
        tree = trees[side]
        if command["opcode"] == OP_NEW:
            key = tree_key(side, book, command["price"])
            if levels[(side, key)] == 0:
                tree.insert(key)
            levels[(side, key)] += 1
            orders[command["order_id"]] = command["price"]
            continue
        if command["opcode"] != OP_MODIFY:
            continue
        old_key = tree_key(side, book, orders[command["order_id"]])
        new_key = tree_key(side, book, command["price"])
        book_keys = sorted(key for (key_side, key), count in levels.items()
                           if key_side == side and count and key >> 16 == book)
        if levels[(side, old_key)] != 1 or levels[(side, new_key)]:
            raise ValueError("the modify run moves lone orders to free prices")
        later = [key for key in book_keys if key > old_key]
        entry = {
            "side": side,
            "book": book,
            "height": tree.height(),
            "best": book_keys[0] == old_key,
            "successor": book_keys[0] == old_key and bool(later) and later[0] < new_key,
        }
        old_leaf = tree.leaf_of(old_key)
        new_leaf = tree.leaf_of(new_key)
        if old_leaf is new_leaf:
            entry["leaf"] = "same"
            entry["rebalance"] = []
            entry["splits"] = 0
            old_leaf.keys = sorted([key for key in old_leaf.keys if key != old_key] + [new_key])
        else:
            entry["leaf"] = "other"
            entry["rebalance"] = tree.delete(old_key)
            entry["splits"] = tree.insert(new_key)
        levels[(side, old_key)] -= 1
        levels[(side, new_key)] += 1
        orders[command["order_id"]] = command["price"]
        modifies.append(entry)
    return modifies


# cycles that a DELETE spends on rebalancing, from the release 1.0 counts
def rebalance_cycles(entry):
    steps = entry["rebalance"]
    if not steps:
        return 0
    merges = steps.count("merge")
    if merges == 0:
        return entry["height"] + 4
    cycles = entry["height"] + 5 + 7 * (merges - 1)
    if steps[-1] == "borrow":
        cycles += 6
    return cycles


def schedule(modifies, plan):
    """Issue interval of each modify, from its dequeue to the next dequeue.

    Cycle 0 is the dequeue. The order word arrives in cycle 3 with its ID
    compare, so a tree request that needs the old level is taken in cycle 4
    at the earliest, and the acknowledge follows the cycle of its answer.
    """
    find_cycles = lambda entry: entry["height"]  # noqa: E731
    tree_free = {0: 0, 1: 0}
    rebalance_due = {0: 0, 1: 0}
    held_book = None
    held_until = 0
    dequeue = 0
    previous_dequeue = None
    dequeues = []

    def take(side, arrival, structural):
        # a deferred rebalance runs in the first idle cycle and is not
        # interrupted, and it runs first for a request that changes nodes
        if rebalance_due[side]:
            if tree_free[side] < arrival:
                tree_free[side] += rebalance_due[side]
                rebalance_due[side] = 0
            elif structural:
                tree_free[side] += rebalance_due[side]
                rebalance_due[side] = 0
        return max(arrival, tree_free[side])

    for entry in modifies:
        side = entry["side"]
        if entry["book"] == held_book and held_until > dequeue:
            dequeue = held_until
        dequeues.append(dequeue)

        # search of the new price, ahead while the command before executes
        search_ready = previous_dequeue + 3 if previous_dequeue is not None else dequeue
        if not plan["search_ahead"]:
            search_ready = dequeue + 1
        search_start = take(side, search_ready, False)
        search_answer = search_start + find_cycles(entry)
        tree_free[side] = search_answer

        move_ready = max(dequeue + 4, search_answer)
        other_leaf = entry["leaf"] == "other"
        fallback = other_leaf and not plan["other_leaf"]
        move_start = take(side, move_ready, other_leaf)
        answer = move_start + 2
        busy = plan["move_busy"]
        if fallback:
            # the release 1.0 path from the old level's record on: DELETE
            # posted, INSERT queued, acknowledge four cycles later
            answer += 4
            busy = 2 + 4 + rebalance_cycles(entry) + (entry["height"] + 1) + 4 * entry["splits"]
            held_book = entry["book"]
            held_until = move_start + busy
        elif other_leaf:
            busy = 5 + 4 * entry["splits"]
            if plan["defer_rebalance"]:
                rebalance_due[side] += rebalance_cycles(entry)
            else:
                busy += rebalance_cycles(entry)
        if entry["successor"]:
            busy += 2
            if plan["post_best"]:
                held_book = entry["book"]
                held_until = max(held_until, move_start + busy)
            else:
                answer += 2
        tree_free[side] = move_start + busy
        previous_dequeue = dequeue
        dequeue = answer + 1
    dequeues.append(dequeue)
    return (dequeues[-1] - dequeues[0]) / (len(dequeues) - 1)


def release_schedule(modifies):
    """The release 1.0 path in the same terms, to compare with the bench.

    The search starts in the lookup cycle, the decision follows its answer,
    the old level's record is read (or taken from the best entry), the DELETE
    is posted (or waited for at a best level) with the INSERT queued behind
    it, and the next command of the book waits for both.
    """
    tree_free = {0: 0, 1: 0}
    held_book = None
    held_until = 0
    dequeue = 0
    dequeues = []
    for entry in modifies:
        side = entry["side"]
        height = entry["height"]
        if entry["book"] == held_book and held_until > dequeue:
            dequeue = held_until
        dequeues.append(dequeue)
        search_start = max(dequeue + 1, tree_free[side])
        decision = max(dequeue + 3, search_start + height) + 1
        insert = height + 1 + 4 * entry["splits"]
        if entry["best"]:
            start = max(decision + 2, tree_free[side])
            answer = start + 5 + rebalance_cycles(entry)
            acknowledge = answer + 3
            tree_free[side] = answer + 2 + insert
        else:
            start = max(decision + 1, tree_free[side])
            answer = start + 2
            acknowledge = answer + 4
            tree_free[side] = max(answer + 1, start + 2) + 4 + rebalance_cycles(entry) + insert
        held_book = entry["book"]
        held_until = tree_free[side]
        dequeue = acknowledge
    dequeues.append(dequeue)
    return (dequeues[-1] - dequeues[0]) / (len(dequeues) - 1)


STEPS = [
    ("MOVE after the search, same leaf only, others as in release 1.0",
     {"search_ahead": True, "move_busy": 3, "other_leaf": False, "defer_rebalance": False, "post_best": False}),
    ("leaf words kept from the search, MOVE writes in its second cycle",
     {"search_ahead": True, "move_busy": 2, "other_leaf": False, "defer_rebalance": False, "post_best": False}),
    ("MOVE to another leaf finished by the tree after its answer",
     {"search_ahead": True, "move_busy": 2, "other_leaf": True, "defer_rebalance": False, "post_best": False}),
    ("rebalance of the old leaf deferred to an idle cycle",
     {"search_ahead": True, "move_busy": 2, "other_leaf": True, "defer_rebalance": True, "post_best": False}),
]


def main():
    parser = argparse.ArgumentParser(description="cycle budget of the modify streams on paper")
    parser.add_argument("--stim", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                       "tests", "cases", "core_modify.stim"))
    arguments = parser.parse_args()
    modifies = classify(read_commands(arguments.stim))
    if len(modifies) < WINDOWS["one book"][1]:
        sys.exit("modify_budget: the run holds %d modifies, fewer than its windows" % len(modifies))
    for name, (first, last) in WINDOWS.items():
        window = modifies[first:last]
        count = len(window)
        leaves = collections.Counter(entry["leaf"] for entry in window)
        rebalanced = sum(1 for entry in window if entry["rebalance"])
        split = sum(1 for entry in window if entry["splits"])
        sides = [entry["side"] for entry in window]
        books = [entry["book"] for entry in window]
        same_side = sum(sides[index] == sides[index - 1] for index in range(1, count))
        same_book = sum(books[index] == books[index - 1] for index in range(1, count))
        print("%s window: %d modifies, height %s" % (name, count, sorted(set(e["height"] for e in window))))
        print("  same leaf %.1f%%, another leaf %.1f%% (rebalance %.1f%%, split %.1f%%)" % (
            100.0 * leaves["same"] / count, 100.0 * leaves["other"] / count, 100.0 * rebalanced / count,
            100.0 * split / count))
        print("  best level moved %.1f%%, successor becomes best %.1f%%" % (
            100.0 * sum(e["best"] for e in window) / count, 100.0 * sum(e["successor"] for e in window) / count))
        print("  next command on the same side %.1f%%, of the same book %.1f%%" % (
            100.0 * same_side / (count - 1), 100.0 * same_book / (count - 1)))
    print("cycles a command")
    figures = [release_schedule(modifies[first:last]) for first, last in WINDOWS.values()]
    print("  %-70s %5.2f %5.2f" % ("release 1.0 path (bench: 20.2 and 24.0)", figures[0], figures[1]))
    for label, plan in STEPS:
        figures = [schedule(modifies[first:last], plan) for first, last in WINDOWS.values()]
        print("  %-70s %5.2f %5.2f" % (label, figures[0], figures[1]))


if __name__ == "__main__":
    main()
