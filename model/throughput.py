#!/usr/bin/env python3
# Dispatch throughput estimate

# Assumptions:
# Keys hash uniformly, so every bin operation draws its bin at random. Arrivals and
# posts are equally likely and 5% of posts are wildcard posts.
# Every arrival is taken to write its bin's meta row, as a match would. This overstates
# replays, because an unexpected arrival or a wildcard match writes no bin row.
# Bins and the wildcard list never fill, so no post is returned and the hold stays clear.
# res_ready stays high and the ports offer an operation of each kind every cycle.

import argparse
import collections
import random

BANKS = 2
WRITE_BUFFER_DEPTH = 2
QUEUE_DEPTH = 16
RESULT_DEPTH = 16
COMMIT_DELAY = 3

Operation = collections.namedtuple("Operation", "arrival wildcard bank bin")


class Stream:
    def __init__(self, generator, wildcard_share):
        self.generator = generator
        self.wildcard_share = wildcard_share
        self.pending = collections.deque()

    def peek(self, index):
        while len(self.pending) <= index:
            self.pending.append(self._draw())
        return self.pending[index]

    def pop(self):
        self.peek(0)
        return self.pending.popleft()

    def _draw(self):
        arrival = self.generator.random() < 0.5
        wildcard = not arrival and self.generator.random() < self.wildcard_share
        bin_number = self.generator.randrange(512)
        return Operation(arrival, wildcard, bin_number >> 8, bin_number & 0xFF)


class Dispatcher:
    def __init__(self, seed, wildcard_share):
        self.stream = Stream(random.Random(seed), wildcard_share)
        self.queue = []
        self.head = 0
        self.in_flight = []
        self.write_buffers = [collections.deque() for _ in range(BANKS)]
        self.meta_writes = []
        self.results = 0
        self.last_wildcard_cycle = -10
        self.committed = 0
        self.replays = 0
        self.stalls = collections.Counter()
        self.second_slot = collections.Counter()

    def step(self, cycle):
        # DS sees the state at the start of the cycle, and a replay at CM flushes what DS issued
        self.accept()
        read_banks = self.dispatch(cycle)
        self.commit(cycle)
        self.drain(read_banks)
        self.results = max(0, self.results - 1)

    def accept(self):
        # Accept one operation per port and edge
        taken = []
        while len(self.queue) < QUEUE_DEPTH and len(taken) < 2:
            operation = self.stream.peek(0)
            if taken and taken[0].arrival == operation.arrival:
                break
            taken.append(self.stream.pop())
        taken.sort(key=lambda operation: operation.arrival)
        self.queue.extend(taken)

    def commit(self, cycle):
        # Commit in queue order, so an older replay flushes the younger lane too
        ready = sorted((entry for entry in self.in_flight if entry[0] + COMMIT_DELAY == cycle), key=lambda entry: entry[1])
        for dispatched, index, operation in ready:
            if not operation.wildcard and self.stale(dispatched, operation):
                self.replays += 1
                self.in_flight = [entry for entry in self.in_flight if entry[1] < index]
                self.head = index
                break
            self.in_flight.remove((dispatched, index, operation))
            self.committed += 1
            if operation.arrival:
                self.results += 1
            if not operation.wildcard:
                self.meta_writes.append((dispatched, operation.bank, operation.bin))
            if not operation.arrival and not operation.wildcard:
                self.write_buffers[operation.bank].append(operation.bin)

        self.meta_writes = [write for write in self.meta_writes if write[0] >= cycle - 2 * COMMIT_DELAY]
        self.trim()

    def trim(self):
        # Drop committed operations
        oldest_live = min((entry[1] for entry in self.in_flight), default=self.head)
        drop = min(oldest_live, self.head)
        if drop:
            del self.queue[:drop]
            self.head -= drop
            self.in_flight = [(dispatched, index - drop, operation) for dispatched, index, operation in self.in_flight]

    def stale(self, dispatched, operation):
        # A meta write after the read edge leaves the bin data stale, and one at the read edge is compared by row.
        for other_dispatch, bank, bin_number in self.meta_writes:
            if bank != operation.bank:
                continue
            if other_dispatch in (dispatched - 1, dispatched - 2) and bin_number == operation.bin:
                return True
            if other_dispatch == dispatched - 3 and bin_number >> 1 == operation.bin >> 1:
                return True
        return False

    def dispatch(self, cycle):
        free_lanes = set(range(BANKS))
        read_banks = set()
        arrivals = 0

        for slot in range(2):
            index = self.head
            if index >= len(self.queue):
                (self.second_slot if slot else self.stalls)["empty"] += 1
                break
            operation = self.queue[index]

            # Pick a lane, leaving the next bank free
            if operation.wildcard:
                following = self.queue[index + 1] if index + 1 < len(self.queue) else None
                preferred = [lane for lane in free_lanes if following is None or following.wildcard or lane != following.bank]
                lane = min(preferred or free_lanes, default=None)
            else:
                lane = operation.bank if operation.bank in free_lanes else None

            reason = None
            if lane is None:
                reason = "lane"
            elif operation.arrival and arrivals:
                reason = "second arrival"
            elif operation.arrival and cycle - self.last_wildcard_cycle <= 1:
                reason = "wildcard interlock"
            elif not operation.wildcard and len(self.write_buffers[lane]) >= WRITE_BUFFER_DEPTH:
                reason = "write buffer"
            elif not operation.wildcard and operation.bin in self.write_buffers[lane]:
                reason = "write pending"
            elif self.results + len(self.in_flight) >= RESULT_DEPTH:
                reason = "result credit"
            if reason:
                (self.second_slot if slot else self.stalls)[reason] += 1
                break

            free_lanes.discard(lane)
            arrivals += operation.arrival
            if operation.wildcard:
                self.last_wildcard_cycle = cycle
            else:
                read_banks.add(lane)
            self.in_flight.append((cycle, index, operation))
            self.head += 1

        return read_banks

    def drain(self, read_banks):
        # Write one buffered row pair where the bank is not read, even if the read was flushed
        for bank in range(BANKS):
            if bank not in read_banks and self.write_buffers[bank]:
                self.write_buffers[bank].popleft()
            assert len(self.write_buffers[bank]) <= WRITE_BUFFER_DEPTH, "write buffer overflow"


def estimate(seed, cycles, wildcard_share):
    dispatcher = Dispatcher(seed, wildcard_share)
    for cycle in range(cycles):
        dispatcher.step(cycle)
    return dispatcher


def main():
    parser = argparse.ArgumentParser(description="Estimate operations per cycle under the dispatch rules.")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--wildcard-percent", type=float, default=5.0, help="share of posts that are wildcard posts")
    arguments = parser.parse_args()

    rates = []
    for seed in arguments.seeds:
        print(f"seed {seed}: running {arguments.cycles} cycles", flush=True)
        dispatcher = estimate(seed, arguments.cycles, arguments.wildcard_percent / 100)
        rate = dispatcher.committed / arguments.cycles
        rates.append(rate)
        replay_share = dispatcher.replays / max(1, dispatcher.committed)
        print(f"seed {seed}: {rate:.3f} operations per cycle, replays {100 * replay_share:.2f}% of operations")
        stalls = ", ".join(f"{reason} {100 * count / arguments.cycles:.1f}%" for reason, count in dispatcher.stalls.most_common())
        print(f"seed {seed}: head stalled by {stalls}")
        single = ", ".join(f"{reason} {100 * count / arguments.cycles:.1f}%" for reason, count in dispatcher.second_slot.most_common())
        print(f"seed {seed}: second slot lost to {single}")

    print(f"ops_per_cycle {sum(rates) / len(rates):.3f}")


if __name__ == "__main__":
    main()
