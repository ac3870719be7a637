#!/usr/bin/env python3
"""Write staging in 8x2: worst count of staged words by lane order and traffic."""

import argparse
import random
import sys

PORTS = 8
BANKS = 8
HORIZON = 120
ORDERS = ("old", "reversed")


# Bank of a word with two bank groups. The old order maps ports 4 to 7 as
# ports 0 to 3, the reversed order walks their lanes downwards.
def bank_of(word, port, order):
    rotation = port & 3
    lane = word & 3
    if order == "reversed" and port & 4:
        lane = rotation - lane
    else:
        lane = lane + rotation
    return (word & 4) | (lane & 3)


# Every bank writes one word per cycle, a staged word ahead of a new one. A slot
# whose word writes takes a losing word in the same cycle, so the count after
# the writes is the number of slots needed.
def staged_peak(port_writes, order):
    arrivals = [0] * (HORIZON * BANKS)
    for port, (first_word, cycles) in enumerate(port_writes):
        for index, cycle in enumerate(cycles):
            arrivals[cycle * BANKS + bank_of(first_word + index, port, order)] += 1

    staged = [0] * BANKS
    peak = 0
    for base in range(0, HORIZON * BANKS, BANKS):
        for bank in range(BANKS):
            waiting = staged[bank] + arrivals[base + bank]
            staged[bank] = waiting - 1 if waiting else 0
        total = sum(staged)
        if total > peak:
            peak = total
    return peak


# Traffic of one port
class SteadyCadence:
    """Words every second cycle, as with 16 DW TLPs back to back."""

    def random_port(self, rng):
        return (rng.randrange(8), rng.randrange(16))

    def mutate(self, rng, port):
        if rng.random() < 0.5:
            return self.random_port(rng)
        first_word, start = port
        return ((first_word + rng.choice((-1, 1))) % 8, start)

    def writes(self, port):
        first_word, start = port
        return first_word, range(start, HORIZON, 2)


class TlpLengths:
    """TLPs of drawn lengths at line rate, one 2 DW chunk per cycle."""

    def __init__(self, shortest, longest, pauses=False):
        self.shortest = shortest
        self.longest = longest
        self.pauses = pauses

    def random_tlp(self, rng):
        length = rng.randint(self.shortest, self.longest)
        pause = {}
        if self.pauses and rng.random() < 0.3:
            pause[rng.randrange((length + 1) // 2)] = rng.randint(1, 4)
        return length, pause

    def random_port(self, rng):
        tlps = [self.random_tlp(rng) for _ in range(16)]
        return (rng.randrange(8), rng.randrange(16), tlps)

    def mutate(self, rng, port):
        if rng.random() < 0.5:
            return self.random_port(rng)
        first_word, start, tlps = port
        tlps = list(tlps)
        tlps[rng.randrange(len(tlps))] = self.random_tlp(rng)
        return (first_word, start, tlps)

    # A word is written once its second chunk is in, or with the last chunk of
    # an odd TLP, which is padded to a whole word.
    def writes(self, port):
        first_word, start, tlps = port
        cycles = []
        cycle = start - 1
        for length, pause in tlps:
            chunks = (length + 1) // 2
            for chunk in range(chunks):
                cycle += 1 + pause.get(chunk, 0)
                if cycle >= HORIZON:
                    return first_word, cycles
                if chunk % 2 == 1 or chunk == chunks - 1:
                    cycles.append(cycle)
        return first_word, cycles


class AnyGaps:
    """Words one to six cycles apart, a one-cycle gap allowed anywhere."""

    def gap(self, rng):
        draw = rng.random()
        if draw < 0.1:
            return 1
        if draw < 0.75:
            return 2
        return rng.randint(3, 6)

    def random_port(self, rng):
        return (rng.randrange(8), rng.randrange(6), [self.gap(rng) for _ in range(60)])

    def mutate(self, rng, port):
        first_word, start, gaps = port
        draw = rng.random()
        if draw < 0.2:
            first_word = rng.randrange(8)
        elif draw < 0.3:
            start = rng.randrange(6)
        else:
            gaps = list(gaps)
            gaps[rng.randrange(len(gaps))] = self.gap(rng)
        return (first_word, start, gaps)

    def writes(self, port):
        first_word, start, gaps = port
        cycles = []
        cycle = start
        for gap in gaps:
            if cycle >= HORIZON:
                break
            cycles.append(cycle)
            cycle += gap
        return first_word, cycles


# Hill climb on one port at a time, keeping any change that does not lower the
# count, from several random starts.
def search(traffic, order, restarts, steps, rng):
    worst = 0
    for _ in range(restarts):
        ports = [traffic.random_port(rng) for _ in range(PORTS)]
        writes = [traffic.writes(port) for port in ports]
        count = staged_peak(writes, order)
        for _ in range(steps):
            index = rng.randrange(PORTS)
            trial = traffic.mutate(rng, ports[index])
            trial_writes = list(writes)
            trial_writes[index] = traffic.writes(trial)
            trial_count = staged_peak(trial_writes, order)
            if trial_count >= count:
                ports[index] = trial
                writes = trial_writes
                count = trial_count
        worst = max(worst, count)
    return worst


# Title, traffic, lane order, random starts and steps per start. Words that may
# come one cycle apart give a flat landscape, so that case needs a longer
# climb to reach its worst count.
CASES = {
    "steady-old": ("steady cadence, old order", SteadyCadence(), "old", 6, 600),
    "steady-reversed": ("steady cadence, reversed order", SteadyCadence(), "reversed", 6, 600),
    "tlp-16-80-reversed": ("TLPs of 16 to 80 DW, reversed order", TlpLengths(16, 80), "reversed", 6, 600),
    "gaps-reversed": ("one-cycle gaps anywhere, reversed order", AnyGaps(), "reversed", 20, 2500),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to search, repeatable (default: all)")
    parser.add_argument("--restarts", type=int, help="random starts for every case")
    parser.add_argument("--steps", type=int, help="hill-climb steps per start for every case")
    parser.add_argument("--seed", type=int, default=1, help="seed of every case")
    arguments = parser.parse_args()

    for name in arguments.case or list(CASES):
        title, traffic, order, restarts, steps = CASES[name]
        restarts = arguments.restarts or restarts
        steps = arguments.steps or steps
        rng = random.Random(f"{arguments.seed}-{name}")
        worst = search(traffic, order, restarts, steps, rng)
        print(f"{title}: {worst} staged words", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
