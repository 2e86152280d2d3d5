#!/usr/bin/env python3
"""Dispatcher issue rate with the setup store full"""

import argparse
import itertools
import random
import sys


def shortfall(mix):
    """Largest 2n less the macro-tiles of any n successive primitives of a repeating mix"""
    if sum(mix) < 2 * len(mix):
        return float("inf")
    worst = 0
    extended = list(mix) * 3
    for start in range(len(mix)):
        total = 0
        for count in range(1, 2 * len(mix) + 1):
            total += extended[start + count - 1]
            worst = max(worst, 2 * count - total)
    return worst


def idle_cycles(primitives, queue_depth):
    """Cycles without a job while work remains, for a store that never runs empty

    The front end follows the RTL: a read slot every second cycle, which passes a record on
    when the fetch register is empty or taken; the record reaches the fetch register two
    cycles later; the fetch register is taken when the clamped-primitive register is empty or
    taken, and an empty primitive is dropped as it is taken; the clamped primitive moves into
    the next-primitive queue when the queue has room or the walk loads from it; the walk loads
    the queue head in the cycle after its last macro-tile or when it is empty.
    """
    read_slot = False
    pending = None
    fetch = None
    clamped = None
    queue = []
    walk = 0
    index = 0
    started = False
    idle = 0
    while (index < len(primitives) or pending is not None or fetch is not None or clamped is not None
           or queue or walk):
        walk_load = bool(queue) and walk <= 1
        clamped_taken = clamped is not None and (len(queue) < queue_depth or walk_load)
        fetch_taken = fetch is not None and (clamped is None or clamped_taken)
        store_pop = read_slot and index < len(primitives) and (fetch is None or fetch_taken)
        if walk:
            started = True
        elif started and (any(primitives[index:]) or queue or clamped or fetch or pending):
            idle += 1
        if walk:
            walk -= 1
        if walk_load:
            walk = queue.pop(0)
        if clamped_taken:
            queue.append(clamped)
            clamped = None
        if fetch_taken:
            if fetch > 0:
                clamped = fetch
            fetch = None
        if pending is not None:
            fetch = pending
            pending = None
        if store_pop:
            pending = primitives[index]
            index += 1
        read_slot = not read_slot
    return idle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--queue", type=int, default=3, help="next-primitive queue entries")
    parser.add_argument("--allowance", type=int, default=4, help="macro-tiles below 2n allowed")
    parser.add_argument("--length", type=int, default=6, help="longest repeating mix")
    parser.add_argument("--largest", type=int, default=6, help="most macro-tiles in a mix's primitive")
    parser.add_argument("--sequences", type=int, default=300, help="random sequences with large primitives")
    arguments = parser.parse_args()

    # Lead in with long primitives, so that the store and the queue are full
    lead = [64] * 8
    tail = [64] * 3
    checked = 0
    misses = []

    # Check every repeating mix that meets the condition
    print(f"dispatch_rate: queue of {arguments.queue}, every n successive primitives cover at least "
          f"2n - {arguments.allowance} macro-tiles")
    for length in range(1, arguments.length + 1):
        for mix in itertools.product(range(arguments.largest + 1), repeat=length):
            if mix[0] != min(mix) or shortfall(mix) > arguments.allowance:
                continue
            body = list(mix) * (240 // length + 1)
            idle = idle_cycles(lead + body + tail, arguments.queue)
            checked += 1
            if idle:
                misses.append((mix, idle))
        print(f"dispatch_rate: repeating mixes of {length}: {checked} checked, {len(misses)} missed")

    # Check random sequences that mix in large primitives
    generator = random.Random(1)
    for sequence in range(arguments.sequences):
        body = []
        while len(body) < 300:
            if generator.random() < 0.05:
                body.append(generator.randint(7, 64))
            else:
                body.append(generator.choice([0, 0, 1, 1, 2, 3, 4, 5, 6]))
            total = 0
            for count, value in enumerate(reversed(body), start=1):
                total += value
                if total < 2 * count - arguments.allowance:
                    body.pop()
                    break
        idle = idle_cycles(lead + body + tail, arguments.queue)
        checked += 1
        if idle:
            misses.append((tuple(body[:24]), idle))
    print(f"dispatch_rate: {arguments.sequences} random sequences checked, {checked} runs in all")

    for mix, idle in misses[:10]:
        print(f"dispatch_rate: MISS {idle} idle cycles with {' '.join(map(str, mix))}")
    if misses:
        print(f"dispatch_rate: FAIL, {len(misses)} of {checked} runs lost a cycle")
        return 1
    print(f"dispatch_rate: PASS, {checked} runs at one job per cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
