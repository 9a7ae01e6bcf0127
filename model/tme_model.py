#!/usr/bin/env python3
# Tag-matching engine reference model

import argparse
import random
import sys
from dataclasses import dataclass

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1

WAYS = 4
BINS = 512
ENGINE_CODE = 0x544D
ENGINE_REVISION = 0x0003
ENGINE_ID = (ENGINE_CODE << 16) | ENGINE_REVISION

MATCHED = 0
UNEXPECTED = 1
RETURNED = 2
KIND_NAMES = {MATCHED: "matched", UNEXPECTED: "unexpected", RETURNED: "returned"}

OKAY = 0
SLVERR = 2

ERROR_ADDRESS = 1 << 0
ERROR_SEED = 1 << 1
ERROR_CLEAR = 1 << 2
ERROR_RELEASE = 1 << 3
ERROR_WINDOW = 1 << 4
ERROR_BIN_FULL = 1 << 5
ERROR_WILDCARD_FULL = 1 << 6
ERROR_SELF_TEST = 1 << 7
ERROR_BITS = 0xFF

CONTROL_APPLY_SEED = 1 << 0
CONTROL_CLEAR = 1 << 1
CONTROL_SELF_TEST = 1 << 2

SELF_TEST_DONE = 1 << 8
SELF_TEST_RECORDED = 1 << 31

# Memories in SELF_TEST bit order: rows, width, meta
MEMORIES = [(256, 128, False), (256, 128, False), (256, 128, False), (128, 64, True)] * 2

FAULT_KINDS = ("data", "address", "mask")

# March C-: ascending, operations on each row
MARCH_C_MINUS = (
    (True, ("w0",)),
    (True, ("r0", "w1")),
    (True, ("r1", "w0")),
    (False, ("r0", "w1")),
    (False, ("r1", "w0")),
    (False, ("r0",)),
)

REGISTERS = {
    0x000: "ID",
    0x004: "CONFIG",
    0x008: "STATUS",
    0x00C: "ERROR",
    0x010: "CONTROL",
    0x014: "RELEASE",
    0x018: "RETURNED",
    0x01C: "SELF_TEST",
    0x020: "SEED0",
    0x024: "SEED1",
    0x028: "SEED2",
    0x02C: "SELF_TEST_FAIL",
    0x030: "ACTIVE_SEED0",
    0x034: "ACTIVE_SEED1",
    0x038: "ACTIVE_SEED2",
    0x040: "ARRIVAL_COUNT",
    0x044: "POST_COUNT",
    0x048: "MATCH_COUNT",
    0x04C: "UNEXPECTED_COUNT",
    0x050: "RETURN_COUNT",
    0x054: "REPLAY_COUNT",
    0x058: "LIVE_POSTS",
    0x05C: "WILDCARD_LIVE",
    0x060: "SEQUENCE",
}
ADDRESSES = {name: address for address, name in REGISTERS.items()}


def rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def bin_of(key, seed):
    m = (key ^ seed) & MASK64
    n = m ^ (rotl(m, 7) & rotl(m, 19))
    folded = 0
    for position in range(0, 63, 9):
        folded ^= (n >> position) & 0x1FF
    folded ^= n >> 63
    return folded ^ (((seed >> 64) & 0xFF) << 1)


def key_of(context, source, tag):
    return (context & 0xFFF) | ((source & 0xFFFFF) << 12) | ((tag & 0xFFFFFFFF) << 32)


def post_word(context, source, tag, handle, any_source=False, any_tag=False):
    word = key_of(context, source, tag) | ((handle & MASK16) << 64)
    return word | (int(bool(any_source)) << 80) | (int(bool(any_tag)) << 81)


def arrival_word(context, source, tag, header_id):
    return key_of(context, source, tag) | ((header_id & 0xFFFFFFFF) << 64)


def is_older(first, second):
    # Compare sequence numbers modulo 2^16, as the hardware does.
    return 0 < ((second - first) & MASK16) < 0x8000


# Operations of one memory in run order: element, row, r or w, word, mask
def march_operations(rows, width, meta):
    ones = (1 << width) - 1
    even = ones // 3
    odd = ones ^ even

    # Solid, then checkerboard
    for background in range(2):
        for step, (upward, operations) in enumerate(MARCH_C_MINUS):
            element = 6 * background + step
            for row in range(rows) if upward else range(rows - 1, -1, -1):
                zero = (odd if row % 2 == 0 else even) if background else 0
                for operation in operations:
                    word = zero if operation[1] == "0" else zero ^ ones
                    yield element, row, operation[0], word, ones

    if not meta:
        return

    # Mask elements on a zero background
    for row in range(rows):
        yield 12, row, "w", 0, ones
    for row in range(rows):
        yield 13, row, "w", ones, even
        yield 13, row, "r", even, ones
    for row in range(rows):
        yield 14, row, "w", odd, odd
        yield 14, row, "r", ones, ones


# Cycle, element, row and lowest bit of the first failing compare
def first_failure(rows, width, meta, faults):
    contents = [0] * rows
    for cycle, (element, row, operation, word, mask) in enumerate(march_operations(rows, width, meta)):
        address = row
        for kind, bit in faults:
            if kind == "address":
                address &= ~(1 << bit)

        if operation == "w":
            for kind, bit in faults:
                if kind == "mask":
                    mask |= 1 << bit
            contents[address] = (contents[address] & ~mask) | (word & mask)
            continue

        data = contents[address]
        for kind, bit in faults:
            if kind == "data":
                data |= 1 << bit
        difference = data ^ word
        if difference:
            return cycle, element, row, (difference & -difference).bit_length() - 1
    return None


@dataclass
class Post:
    context: int
    source: int
    tag: int
    handle: int
    any_source: bool
    any_tag: bool
    sequence: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            context=word & 0xFFF,
            source=(word >> 12) & 0xFFFFF,
            tag=(word >> 32) & 0xFFFFFFFF,
            handle=(word >> 64) & MASK16,
            any_source=bool((word >> 80) & 1),
            any_tag=bool((word >> 81) & 1),
        )

    @property
    def wildcard(self):
        return self.any_source or self.any_tag

    @property
    def key(self):
        return key_of(self.context, self.source, self.tag)

    def matches(self, context, source, tag):
        if self.context != context:
            return False
        if not self.any_source and self.source != source:
            return False
        return self.any_tag or self.tag == tag


@dataclass(frozen=True)
class Result:
    kind: int
    handle: int = 0
    header_id: int = 0
    wildcard: bool = False
    firmware: bool = False

    def word(self):
        return (
            self.handle
            | (self.header_id << 16)
            | (self.kind << 48)
            | (int(self.wildcard) << 50)
            | (int(self.firmware) << 51)
        )

    def __str__(self):
        text = f"{KIND_NAMES[self.kind]:10s} handle=0x{self.handle:04x} header=0x{self.header_id:08x}"
        if self.wildcard:
            text += " wildcard"
        if self.firmware:
            text += " firmware"
        return text


class Engine:
    def __init__(self, wildcard_depth=16):
        self.wildcard_depth = wildcard_depth
        self.idle = True
        self.memory_faults = []
        self.reset()

    def reset(self):
        self.bins = [[] for _ in range(BINS)]
        self.wildcards = []
        self.eighths = [0] * 8
        self.sequence = 0
        self.hold = False
        self.returned = 0
        self.error = 0
        self.shadow_seed = 0
        self.active_seed = 0
        self.arrival_count = 0
        self.post_count = 0
        self.match_count = 0
        self.unexpected_count = 0
        self.return_count = 0
        self.self_test = 0
        self.self_test_fail = 0

    @property
    def live_posts(self):
        return sum(self.eighths)

    def window_closed(self):
        return self.eighths[((self.sequence >> 13) + 4) % 8] > 0

    # Operations

    def post(self, word):
        post = Post.from_word(word)
        self.post_count = (self.post_count + 1) & 0xFFFFFFFF

        if self.hold:
            return self._return(post)

        if self.window_closed():
            self.error |= ERROR_WINDOW
            return self._return(post)

        if post.wildcard:
            if len(self.wildcards) >= self.wildcard_depth:
                self.error |= ERROR_WILDCARD_FULL
                return self._return(post)
            self._keep(post)
            self.wildcards.append(post)
            return None

        bin_posts = self.bins[bin_of(post.key, self.active_seed)]
        if len(bin_posts) >= WAYS:
            self.error |= ERROR_BIN_FULL
            return self._return(post)
        self._keep(post)
        bin_posts.append(post)
        return None

    def arrival(self, word):
        context = word & 0xFFF
        source = (word >> 12) & 0xFFFFF
        tag = (word >> 32) & 0xFFFFFFFF
        header_id = (word >> 64) & 0xFFFFFFFF
        self.arrival_count = (self.arrival_count + 1) & 0xFFFFFFFF

        bin_posts = self.bins[bin_of(key_of(context, source, tag), self.active_seed)]
        winner = None
        winner_list = None
        for candidates in (bin_posts, self.wildcards):
            for post in candidates:
                if not post.matches(context, source, tag):
                    continue
                if winner is None or is_older(post.sequence, winner.sequence):
                    winner = post
                    winner_list = candidates

        if winner is None:
            self.unexpected_count = (self.unexpected_count + 1) & 0xFFFFFFFF
            return Result(UNEXPECTED, header_id=header_id, firmware=self.hold)

        winner_list.remove(winner)
        self.eighths[winner.sequence >> 13] -= 1
        self.match_count = (self.match_count + 1) & 0xFFFFFFFF
        return Result(MATCHED, winner.handle, header_id, winner.wildcard)

    def _keep(self, post):
        post.sequence = self.sequence
        self.eighths[post.sequence >> 13] += 1
        self.sequence = (self.sequence + 1) & MASK16

    def _return(self, post):
        self.hold = True
        self.returned = (self.returned + 1) & 0xFFFFFFFF
        self.return_count = (self.return_count + 1) & 0xFFFFFFFF
        return Result(RETURNED, post.handle, 0, post.wildcard)

    # Control

    def release(self, count):
        if not self.hold:
            return
        if count != self.returned:
            self.error |= ERROR_RELEASE
            return
        self.hold = False
        self.returned = 0

    def control(self, value):
        # Judge every bit against the state before the write, as one register write does.
        apply_seed = bool(value & CONTROL_APPLY_SEED)
        clear = bool(value & CONTROL_CLEAR)
        start = bool(value & CONTROL_SELF_TEST)
        seed_allowed = self.idle and self.live_posts == 0
        clear_allowed = self.idle
        start_allowed = self.idle and self.live_posts == 0

        if apply_seed:
            if seed_allowed:
                self.active_seed = self.shadow_seed
            else:
                self.error |= ERROR_SEED

        if clear:
            if clear_allowed:
                for post in self.wildcards:
                    self.eighths[post.sequence >> 13] -= 1
                self.wildcards = []
            else:
                self.error |= ERROR_CLEAR

        if start:
            if start_allowed:
                self._run_self_test()
            else:
                self.error |= ERROR_SELF_TEST

    def _run_self_test(self):
        self.self_test = 0
        self.self_test_fail = 0

        # Find each failing memory and its first compare
        failures = []
        for macro, (rows, width, meta) in enumerate(MEMORIES):
            faults = [(kind, bit) for number, kind, bit in self.memory_faults if number == macro]
            if not faults:
                continue
            failure = first_failure(rows, width, meta, faults)
            if failure is not None:
                cycle, element, row, bit = failure
                failures.append((cycle, macro, element, row, bit))
                self.self_test |= 1 << macro

        # Record the earliest, the lowest macro on a tie
        if failures:
            _, macro, element, row, bit = min(failures)
            self.self_test_fail = SELF_TEST_RECORDED | (element << 20) | (macro << 16) | (bit << 8) | row

        # Walk the meta rows to zero
        self.bins = [[] for _ in range(BINS)]
        self.self_test |= SELF_TEST_DONE

    def read(self, address):
        name = REGISTERS.get(address & 0xFFC)
        if name is None:
            self.error |= ERROR_ADDRESS
            return 0, SLVERR
        return self._value(name), OKAY

    def _value(self, name):
        values = {
            "ID": ENGINE_ID,
            "CONFIG": (self.wildcard_depth & 0xFF) | (WAYS << 8) | (BINS << 16),
            "STATUS": int(self.hold) | (int(self.idle) << 1),
            "ERROR": self.error,
            "CONTROL": 0,
            "RELEASE": 0,
            "RETURNED": self.returned,
            "SELF_TEST": self.self_test,
            "SELF_TEST_FAIL": self.self_test_fail,
            "SEED0": self.shadow_seed & 0xFFFFFFFF,
            "SEED1": (self.shadow_seed >> 32) & 0xFFFFFFFF,
            "SEED2": (self.shadow_seed >> 64) & 0xFF,
            "ACTIVE_SEED0": self.active_seed & 0xFFFFFFFF,
            "ACTIVE_SEED1": (self.active_seed >> 32) & 0xFFFFFFFF,
            "ACTIVE_SEED2": (self.active_seed >> 64) & 0xFF,
            "ARRIVAL_COUNT": self.arrival_count,
            "POST_COUNT": self.post_count,
            "MATCH_COUNT": self.match_count,
            "UNEXPECTED_COUNT": self.unexpected_count,
            "RETURN_COUNT": self.return_count,
            # Replays are invisible to the operation sequence, so the model keeps none.
            "REPLAY_COUNT": 0,
            "LIVE_POSTS": self.live_posts,
            "WILDCARD_LIVE": len(self.wildcards),
            "SEQUENCE": self.sequence,
        }
        return values[name]

    def write(self, address, data):
        name = REGISTERS.get(address & 0xFFC)
        data &= 0xFFFFFFFF
        if name is None:
            self.error |= ERROR_ADDRESS
            return SLVERR

        if name == "ERROR":
            self.error &= ~(data & ERROR_BITS)
        elif name == "CONTROL":
            self.control(data)
        elif name == "RELEASE":
            self.release(data)
        elif name == "SEED0":
            self.shadow_seed = (self.shadow_seed & ~0xFFFFFFFF) | data
        elif name == "SEED1":
            self.shadow_seed = (self.shadow_seed & ~(0xFFFFFFFF << 32)) | (data << 32)
        elif name == "SEED2":
            self.shadow_seed = (self.shadow_seed & MASK64) | ((data & 0xFF) << 64)
        return OKAY


# Command line

def parse_field(text):
    return None if text == "*" else int(text, 0)


def run_command(engine, words):
    command = words[0]
    if command == "post":
        context, source, tag, handle = (parse_field(word) for word in words[1:5])
        word = post_word(context, source or 0, tag or 0, handle, source is None, tag is None)
        return engine.post(word)
    if command == "arrival":
        context, source, tag, header_id = (int(word, 0) for word in words[1:5])
        return engine.arrival(arrival_word(context, source, tag, header_id))
    if command == "write":
        return f"response {engine.write(int(words[1], 0), int(words[2], 0))}"
    if command == "read":
        data, response = engine.read(int(words[1], 0))
        return f"data 0x{data:08x} response {response}"
    if command in ("idle", "busy"):
        engine.idle = command == "idle"
        return None
    if command == "reset":
        engine.reset()
        return None
    if command == "fault":
        macro, bit = int(words[1], 0), int(words[3], 0)
        if words[2] not in FAULT_KINDS or not 0 <= macro < len(MEMORIES) or not 0 <= bit < MEMORIES[macro][1]:
            raise ValueError(f"unknown fault '{' '.join(words[1:4])}'")
        engine.memory_faults.append((macro, words[2], bit))
        return None
    raise ValueError(f"unknown command '{command}'")


def run_directed(engine, lines):
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            outcome = run_command(engine, words)
        except (ValueError, IndexError) as error:
            raise SystemExit(f"line {number}: {error}: {line.strip()}")
        text = " ".join(words)
        print(f"{number:4d} {text:40s} {outcome if outcome is not None else '-'}")


def run_random(engine, operations, seed, keys, wildcard_percent):
    generator = random.Random(seed)
    handle = 0
    header_id = 0
    kinds = {MATCHED: 0, UNEXPECTED: 0, RETURNED: 0}

    # Draw keys from a small pool so that matches and full bins are common.
    pool = [(generator.randrange(4), generator.randrange(1 << 20), generator.randrange(1 << 32)) for _ in range(keys)]

    for index in range(operations):
        context, source, tag = generator.choice(pool)
        if generator.random() < 0.5:
            any_source = generator.random() * 100 < wildcard_percent
            any_tag = any_source and generator.random() < 0.5
            word = post_word(context, source, tag, handle, any_source, any_tag)
            label = f"post    h=0x{handle:04x}" + (" wildcard" if any_source else "")
            handle = (handle + 1) & MASK16
            outcome = engine.post(word)
        else:
            label = f"arrival id=0x{header_id:08x}"
            outcome = engine.arrival(arrival_word(context, source, tag, header_id))
            header_id = (header_id + 1) & 0xFFFFFFFF
        if outcome is not None:
            kinds[outcome.kind] += 1
        print(f"{index:6d} {label:30s} {outcome if outcome is not None else 'kept'}")

        # Release now and then with every returned post taken.
        if engine.hold and generator.random() < 0.05:
            taken = engine.returned
            engine.release(taken)
            print(f"{index:6d} release {taken}")

    print("summary " + " ".join(f"{KIND_NAMES[kind]}={count}" for kind, count in kinds.items()))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run operations through the engine model.")
    parser.add_argument("--depth", type=int, default=16, help="WILDCARD_DEPTH")
    commands = parser.add_subparsers(dest="mode", required=True)

    directed = commands.add_parser("directed", help="run commands from a file, or - for standard input")
    directed.add_argument("file")

    randomized = commands.add_parser("random", help="run a random sequence")
    randomized.add_argument("--operations", type=int, default=40)
    randomized.add_argument("--seed", type=int, default=1)
    randomized.add_argument("--keys", type=int, default=8, help="distinct keys in the pool")
    randomized.add_argument("--wildcard-percent", type=float, default=5.0)

    arguments = parser.parse_args(argv)
    engine = Engine(arguments.depth)

    if arguments.mode == "directed":
        if arguments.file == "-":
            run_directed(engine, sys.stdin.readlines())
        else:
            with open(arguments.file) as stream:
                run_directed(engine, stream.readlines())
    else:
        run_random(engine, arguments.operations, arguments.seed, arguments.keys, arguments.wildcard_percent)

    print(
        f"counters arrivals={engine.arrival_count} posts={engine.post_count} matched={engine.match_count} "
        f"unexpected={engine.unexpected_count} returned={engine.return_count} live={engine.live_posts} "
        f"wildcard_live={len(engine.wildcards)} sequence=0x{engine.sequence:04x} hold={int(engine.hold)} "
        f"error=0x{engine.error:02x}"
    )


if __name__ == "__main__":
    main()
