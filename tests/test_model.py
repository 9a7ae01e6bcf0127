# Reference model tests

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import tme_model  # noqa: E402
from tme_model import (  # noqa: E402
    ADDRESSES,
    CONTROL_APPLY_SEED,
    CONTROL_CLEAR,
    CONTROL_SELF_TEST,
    ERROR_ADDRESS,
    ERROR_BIN_FULL,
    ERROR_CLEAR,
    ERROR_RELEASE,
    ERROR_SEED,
    ERROR_SELF_TEST,
    ERROR_WILDCARD_FULL,
    ERROR_WINDOW,
    MATCHED,
    OKAY,
    RETURNED,
    SLVERR,
    UNEXPECTED,
    Engine,
    arrival_word,
    bin_of,
    key_of,
    post_word,
)

CASES = pathlib.Path(__file__).resolve().parent / "cases"

# Tags that hash to bin 0 with context 1, source 2 and a zero seed
SAME_BIN_TAGS = [272, 785, 1298, 1811, 2324]


def reference_bin(key, seed):
    # Work the hash bit by bit, apart from the model's word-wide code
    m = [((key ^ seed) >> i) & 1 for i in range(64)]
    n = [m[i] ^ (m[(i - 7) % 64] & m[(i - 19) % 64]) for i in range(64)]
    result = 0
    for j in range(9):
        bit = 0
        for i in range(j, 63, 9):
            bit ^= n[i]
        if j == 0:
            bit ^= n[63]
        else:
            bit ^= (seed >> (64 + j - 1)) & 1
        result |= bit << j
    return result


def read(engine, name):
    data, response = engine.read(ADDRESSES[name])
    assert response == OKAY
    return data


def advance_sequence(engine, count, context=9):
    # Keep and match one post at a time to move the sequence counter on
    for index in range(count):
        assert engine.post(post_word(context, 1, 1, index & 0xFFFF)) is None
        assert engine.arrival(arrival_word(context, 1, 1, 0)).kind == MATCHED


@pytest.mark.parametrize(
    "key, seed",
    [
        (0, 0),
        (0x0123456789ABCDEF, 0),
        (key_of(1, 2, 3), (0xA5 << 64) | 0x1122334455667788),
        ((1 << 64) - 1, (0xFF << 64) | ((1 << 64) - 1)),
    ],
)
def test_hash_against_bitwise_reference(key, seed):
    assert bin_of(key, seed) == reference_bin(key, seed)


def test_same_bin_tags():
    assert {bin_of(key_of(1, 2, tag), 0) for tag in SAME_BIN_TAGS} == {0}
    assert bin_of(key_of(1, 2, 0), 0) == 17


def test_match():
    engine = Engine()
    assert engine.post(post_word(3, 40, 500, 0x0077)) is None
    result = engine.arrival(arrival_word(3, 40, 500, 0xCAFE0001))
    assert result.kind == MATCHED
    assert result.handle == 0x0077
    assert result.header_id == 0xCAFE0001
    assert result.word() == 0x0077 | (0xCAFE0001 << 16)
    assert read(engine, "LIVE_POSTS") == 0
    assert read(engine, "MATCH_COUNT") == 1

    miss = engine.arrival(arrival_word(3, 40, 501, 5))
    assert miss.kind == UNEXPECTED
    assert miss.handle == 0 and not miss.firmware
    assert miss.word() == (5 << 16) | (UNEXPECTED << 48)


def test_oldest_wins():
    engine = Engine()
    engine.post(post_word(1, 2, 3, 0x0010))
    engine.post(post_word(1, 2, 3, 0x0011))
    assert engine.arrival(arrival_word(1, 2, 3, 1)).handle == 0x0010
    assert engine.arrival(arrival_word(1, 2, 3, 2)).handle == 0x0011
    assert engine.arrival(arrival_word(1, 2, 3, 3)).kind == UNEXPECTED


def test_wildcard_against_bin_order():
    engine = Engine()

    # Post to the bin first
    engine.post(post_word(1, 2, 3, 0x0001))
    engine.post(post_word(1, 0, 3, 0x0002, any_source=True))
    first = engine.arrival(arrival_word(1, 2, 3, 10))
    assert (first.handle, first.wildcard) == (0x0001, False)
    second = engine.arrival(arrival_word(1, 2, 3, 11))
    assert (second.handle, second.wildcard) == (0x0002, True)
    assert second.word() >> 50 & 1 == 1

    # Post the wildcard first
    engine.post(post_word(1, 0, 0, 0x0003, any_source=True, any_tag=True))
    engine.post(post_word(1, 2, 3, 0x0004))
    assert engine.arrival(arrival_word(1, 7, 8, 12)).handle == 0x0003
    assert engine.arrival(arrival_word(1, 2, 3, 13)).handle == 0x0004

    # Check that contexts never mix
    engine.post(post_word(1, 0, 0, 0x0005, any_source=True, any_tag=True))
    assert engine.arrival(arrival_word(2, 2, 3, 14)).kind == UNEXPECTED


def test_full_bin_return_and_hold():
    engine = Engine()
    for way, tag in enumerate(SAME_BIN_TAGS[:4]):
        assert engine.post(post_word(1, 2, tag, 0x0100 + way)) is None

    # Overflow bin 0
    returned = engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104))
    assert (returned.kind, returned.handle, returned.header_id) == (RETURNED, 0x0104, 0)
    assert read(engine, "STATUS") & 1
    assert read(engine, "RETURNED") == 1

    # Post to an empty bin under the hold
    held = engine.post(post_word(1, 2, 0, 0x0200))
    assert held.kind == RETURNED
    assert read(engine, "RETURNED") == 2
    assert read(engine, "RETURN_COUNT") == 2
    assert read(engine, "POST_COUNT") == 6

    # Send its arrival
    miss = engine.arrival(arrival_word(1, 2, 0, 0x33))
    assert miss.kind == UNEXPECTED and miss.firmware
    assert miss.word() >> 51 & 1 == 1

    # Match a post in the engine
    hit = engine.arrival(arrival_word(1, 2, SAME_BIN_TAGS[2], 0x34))
    assert (hit.kind, hit.handle, hit.firmware) == (MATCHED, 0x0102, False)


def test_full_wildcard_list():
    engine = Engine(wildcard_depth=12)
    for index in range(12):
        assert engine.post(post_word(4, 0, index, index, any_source=True)) is None
    result = engine.post(post_word(4, 0, 99, 0x0EEE, any_source=True))
    assert (result.kind, result.wildcard) == (RETURNED, True)
    assert engine.hold
    assert read(engine, "WILDCARD_LIVE") == 12
    assert read(engine, "CONFIG") == 12 | (4 << 8) | (512 << 16)


def fill_bin_and_list(engine, depth):
    # Fill bin 0 and the wildcard list, all kept
    for way, tag in enumerate(SAME_BIN_TAGS[:4]):
        assert engine.post(post_word(1, 2, tag, 0x0100 + way)) is None
    for index in range(depth):
        assert engine.post(post_word(4, 0, index, 0x0200 + index, any_source=True)) is None


def test_full_bin_sets_bin_bit():
    engine = Engine(wildcard_depth=2)
    fill_bin_and_list(engine, 1)
    returned = engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104))
    assert (returned.kind, returned.wildcard) == (RETURNED, False)
    assert read(engine, "ERROR") == ERROR_BIN_FULL


def test_full_list_sets_wildcard_bit():
    engine = Engine(wildcard_depth=2)
    fill_bin_and_list(engine, 2)
    returned = engine.post(post_word(4, 0, 99, 0x02FF, any_source=True))
    assert (returned.kind, returned.wildcard) == (RETURNED, True)
    assert read(engine, "ERROR") == ERROR_WILDCARD_FULL


def test_hold_return_sets_no_capacity_bit():
    engine = Engine(wildcard_depth=2)
    fill_bin_and_list(engine, 2)

    # Return by the full bin, then clear its bit
    assert engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104)).kind == RETURNED
    engine.write(ADDRESSES["ERROR"], ERROR_BIN_FULL)
    assert read(engine, "ERROR") == 0

    # Post to the full list and the full bin under the hold
    assert engine.post(post_word(4, 0, 99, 0x02FF, any_source=True)).kind == RETURNED
    assert engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0105)).kind == RETURNED
    assert read(engine, "ERROR") == 0
    assert read(engine, "RETURNED") == 3

    # Release, then let the full list return a post
    engine.write(ADDRESSES["RELEASE"], 3)
    assert not engine.hold
    assert engine.post(post_word(4, 0, 99, 0x02FF, any_source=True)).kind == RETURNED
    assert read(engine, "ERROR") == ERROR_WILDCARD_FULL


def test_window_return_sets_no_capacity_bit():
    engine = Engine(wildcard_depth=1)

    # Keep post L at sequence 0, fill bin 0 and the list up to 0x7fff
    engine.post(post_word(5, 5, 5, 0x0A00))
    advance_sequence(engine, 0x7FFA)
    fill_bin_and_list(engine, 1)
    assert read(engine, "SEQUENCE") == 0x8000

    # Post to the full bin with the window closed, then to the full list
    assert engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104)).kind == RETURNED
    assert read(engine, "ERROR") == ERROR_WINDOW
    assert engine.post(post_word(4, 0, 99, 0x02FF, any_source=True)).kind == RETURNED
    assert read(engine, "ERROR") == ERROR_WINDOW

    # Match L, release, and let the full bin return a post
    assert engine.arrival(arrival_word(5, 5, 5, 1)).handle == 0x0A00
    engine.write(ADDRESSES["ERROR"], ERROR_WINDOW)
    engine.write(ADDRESSES["RELEASE"], 2)
    assert engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104)).kind == RETURNED
    assert read(engine, "ERROR") == ERROR_BIN_FULL


@pytest.mark.parametrize(
    "first, second",
    [(ERROR_BIN_FULL, ERROR_WILDCARD_FULL), (ERROR_WILDCARD_FULL, ERROR_BIN_FULL)],
)
def test_capacity_bits_clear_alone(first, second):
    engine = Engine(wildcard_depth=1)
    fill_bin_and_list(engine, 1)

    # Set both bits, one return each
    engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104))
    engine.write(ADDRESSES["RELEASE"], 1)
    engine.post(post_word(4, 0, 99, 0x02FF, any_source=True))
    assert read(engine, "ERROR") == ERROR_BIN_FULL | ERROR_WILDCARD_FULL

    # Write zeros and the other bits, which clear nothing
    engine.write(ADDRESSES["ERROR"], 0)
    engine.write(ADDRESSES["ERROR"], 0xFFFFFFFF & ~(ERROR_BIN_FULL | ERROR_WILDCARD_FULL))
    assert read(engine, "ERROR") == ERROR_BIN_FULL | ERROR_WILDCARD_FULL

    # Clear one bit, then the other
    engine.write(ADDRESSES["ERROR"], first)
    assert read(engine, "ERROR") == second
    engine.write(ADDRESSES["ERROR"], second)
    assert read(engine, "ERROR") == 0


def test_reset_clears_capacity_bits():
    engine = Engine(wildcard_depth=1)
    fill_bin_and_list(engine, 1)
    engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104))
    engine.write(ADDRESSES["RELEASE"], 1)
    engine.post(post_word(4, 0, 99, 0x02FF, any_source=True))
    assert read(engine, "ERROR") == ERROR_BIN_FULL | ERROR_WILDCARD_FULL
    engine.reset()
    assert read(engine, "ERROR") == 0


def test_release_refused_then_accepted():
    engine = Engine()

    # Release without the hold
    assert engine.write(ADDRESSES["RELEASE"], 5) == OKAY
    assert read(engine, "ERROR") == 0

    for way, tag in enumerate(SAME_BIN_TAGS):
        engine.post(post_word(1, 2, tag, way))
    engine.post(post_word(1, 2, 0, 0x0020))
    assert read(engine, "RETURNED") == 2

    # Release with a wrong count
    assert engine.write(ADDRESSES["RELEASE"], 1) == OKAY
    assert read(engine, "ERROR") == ERROR_BIN_FULL | ERROR_RELEASE
    assert read(engine, "STATUS") & 1
    assert engine.post(post_word(1, 2, 0, 0x0021)).kind == RETURNED

    # Release with the full count
    assert engine.write(ADDRESSES["RELEASE"], 3) == OKAY
    assert read(engine, "STATUS") & 1 == 0
    assert read(engine, "RETURNED") == 0
    assert read(engine, "RETURN_COUNT") == 3
    assert engine.post(post_word(1, 2, 0, 0x0022)) is None
    assert engine.arrival(arrival_word(1, 2, 0, 7)).handle == 0x0022

    # Post the held receives again, oldest first
    assert engine.post(post_word(1, 2, 0, 0x0020)) is None
    assert engine.post(post_word(1, 2, 0, 0x0021)) is None
    assert engine.arrival(arrival_word(1, 2, 0, 8)).handle == 0x0020

    # Clear the release error bit
    engine.write(ADDRESSES["ERROR"], ERROR_RELEASE)
    assert read(engine, "ERROR") == ERROR_BIN_FULL


def test_window_closes_and_reopens():
    engine = Engine()

    # Keep post L at sequence 0
    engine.post(post_word(5, 5, 5, 0x0A00))

    # Move the counter to 0x7fff, still open
    advance_sequence(engine, 0x7FFE)
    assert read(engine, "SEQUENCE") == 0x7FFF
    assert engine.post(post_word(6, 6, 6, 0x0B00)) is None
    assert read(engine, "SEQUENCE") == 0x8000

    # Open eighth 4 while eighth 0 holds L
    closed = engine.post(post_word(6, 6, 7, 0x0B01))
    assert closed.kind == RETURNED
    assert read(engine, "ERROR") == ERROR_WINDOW
    assert read(engine, "SEQUENCE") == 0x8000
    assert engine.hold

    # Match L and release
    assert engine.arrival(arrival_word(5, 5, 5, 1)).handle == 0x0A00
    engine.write(ADDRESSES["RELEASE"], 1)
    assert engine.post(post_word(6, 6, 7, 0x0B02)) is None
    assert read(engine, "SEQUENCE") == 0x8001


def test_modulo_order_across_wrap():
    engine = Engine()
    advance_sequence(engine, 0xFFFF)
    engine.post(post_word(1, 2, 3, 0x0001))
    engine.post(post_word(1, 2, 3, 0x0002))
    assert read(engine, "SEQUENCE") == 0x0001
    assert engine.arrival(arrival_word(1, 2, 3, 1)).handle == 0x0001


def test_seed_rules():
    engine = Engine()
    engine.write(ADDRESSES["SEED0"], 0x11111111)
    engine.write(ADDRESSES["SEED1"], 0x22222222)
    engine.write(ADDRESSES["SEED2"], 0x1FF)
    assert read(engine, "SEED2") == 0xFF

    # Apply with a live post
    engine.post(post_word(1, 2, 3, 0x0040))
    engine.write(ADDRESSES["CONTROL"], 1)
    assert read(engine, "ERROR") == ERROR_SEED
    assert read(engine, "ACTIVE_SEED0") == 0

    # Apply while busy
    engine.arrival(arrival_word(1, 2, 3, 1))
    engine.write(ADDRESSES["ERROR"], ERROR_SEED)
    engine.idle = False
    engine.write(ADDRESSES["CONTROL"], 1)
    assert read(engine, "ERROR") == ERROR_SEED
    assert read(engine, "ACTIVE_SEED1") == 0

    # Apply while idle with no live post
    engine.idle = True
    engine.write(ADDRESSES["CONTROL"], 1)
    assert read(engine, "ACTIVE_SEED0") == 0x11111111
    assert read(engine, "ACTIVE_SEED1") == 0x22222222
    assert read(engine, "ACTIVE_SEED2") == 0xFF
    assert read(engine, "CONTROL") == 0

    # Match under the new seed
    assert bin_of(key_of(1, 2, 3), engine.active_seed) != bin_of(key_of(1, 2, 3), 0)
    engine.post(post_word(1, 2, 3, 0x0041))
    assert engine.arrival(arrival_word(1, 2, 3, 2)).handle == 0x0041


def test_clear_rules():
    engine = Engine()
    engine.post(post_word(2, 0, 9, 0x0050, any_source=True))
    engine.post(post_word(2, 4, 9, 0x0051))
    engine.post(post_word(2, 4, 0, 0x0052, any_tag=True))

    # Clear while busy
    engine.idle = False
    engine.write(ADDRESSES["CONTROL"], 2)
    assert read(engine, "ERROR") == ERROR_CLEAR
    assert read(engine, "WILDCARD_LIVE") == 2

    # Clear while idle
    engine.idle = True
    engine.write(ADDRESSES["CONTROL"], 2)
    assert read(engine, "WILDCARD_LIVE") == 0
    assert read(engine, "LIVE_POSTS") == 1
    assert engine.arrival(arrival_word(2, 7, 9, 1)).kind == UNEXPECTED
    assert engine.arrival(arrival_word(2, 4, 9, 2)).handle == 0x0051


def test_clear_leaves_window_counts():
    engine = Engine()
    engine.post(post_word(5, 0, 5, 0x0A00, any_source=True))
    advance_sequence(engine, 0x7FFF)
    assert engine.post(post_word(6, 6, 6, 0x0B00)).kind == RETURNED

    # Clear the wildcard post that holds eighth 0
    engine.write(ADDRESSES["CONTROL"], 2)
    engine.write(ADDRESSES["RELEASE"], 1)
    assert engine.post(post_word(6, 6, 6, 0x0B01)) is None


def test_seed_and_clear_in_one_write():
    engine = Engine()
    engine.write(ADDRESSES["SEED0"], 0x5)
    engine.post(post_word(2, 0, 9, 0x0060, any_source=True))

    # Apply and clear in one write
    engine.write(ADDRESSES["CONTROL"], 3)
    assert read(engine, "WILDCARD_LIVE") == 0
    assert read(engine, "ERROR") == ERROR_SEED
    assert read(engine, "ACTIVE_SEED0") == 0


def test_registers_and_address_errors():
    engine = Engine()
    assert read(engine, "ID") == 0x544D0003
    assert read(engine, "CONFIG") == 16 | (4 << 8) | (512 << 16)
    assert read(engine, "STATUS") == 0x2

    # Access unmapped addresses
    assert engine.read(0x064) == (0, SLVERR)
    assert engine.write(0xFFC, 1) == SLVERR
    assert read(engine, "ERROR") == ERROR_ADDRESS

    # Write a read-only register
    assert engine.write(ADDRESSES["ID"], 0) == OKAY
    assert read(engine, "ID") == 0x544D0003

    # Read with low address bits set
    assert engine.read(ADDRESSES["ID"] + 3) == (0x544D0003, OKAY)


def test_id_fields():
    engine = Engine()
    value = read(engine, "ID")
    assert (value >> 16).to_bytes(2, "big") == b"TM"
    assert value & 0xFFFF == 0x0003


def test_reset_clears_state():
    engine = Engine()
    engine.write(ADDRESSES["SEED0"], 7)
    engine.write(ADDRESSES["CONTROL"], 1)
    engine.post(post_word(1, 2, 3, 1))
    engine.reset()
    for name in ("LIVE_POSTS", "SEQUENCE", "POST_COUNT", "SEED0", "ACTIVE_SEED0", "ERROR"):
        assert read(engine, name) == 0
    assert engine.arrival(arrival_word(1, 2, 3, 0)).kind == UNEXPECTED


def test_directed_file(capsys):
    tme_model.main(["directed", str(CASES / "model_directed.txt")])
    output = capsys.readouterr().out
    assert "matched    handle=0x0005" in output
    assert "returned   handle=0x0104" in output
    assert "hold=0" in output.splitlines()[-1]


# Memory self-test

SELF_TEST_KEPT = (
    "STATUS",
    "ERROR",
    "RETURNED",
    "SEQUENCE",
    "POST_COUNT",
    "ARRIVAL_COUNT",
    "MATCH_COUNT",
    "RETURN_COUNT",
    "SEED0",
    "ACTIVE_SEED0",
    "WILDCARD_LIVE",
)


def start_self_test(engine, value=CONTROL_SELF_TEST):
    assert engine.write(ADDRESSES["CONTROL"], value) == OKAY


def failure_word(macro, element, row, bit):
    return (1 << 31) | (element << 20) | (macro << 16) | (bit << 8) | row


def test_self_test_registers():
    engine = Engine()
    assert engine.read(0x01C) == (0, OKAY)
    assert engine.read(0x02C) == (0, OKAY)

    # Write both, which are read-only
    assert engine.write(0x01C, 0xFFFFFFFF) == OKAY
    assert engine.write(0x02C, 0xFFFFFFFF) == OKAY
    assert read(engine, "SELF_TEST") == 0
    assert read(engine, "SELF_TEST_FAIL") == 0
    assert read(engine, "ERROR") == 0


def test_self_test_taken_keeps_state():
    engine = Engine()

    # Set the hold with a full bin, then match every live post
    for way, tag in enumerate(SAME_BIN_TAGS[:4]):
        engine.post(post_word(1, 2, tag, 0x0100 + way))
    assert engine.post(post_word(1, 2, SAME_BIN_TAGS[4], 0x0104)).kind == RETURNED
    for tag in SAME_BIN_TAGS[:4]:
        assert engine.arrival(arrival_word(1, 2, tag, tag)).kind == MATCHED

    # Apply a seed with no post live
    engine.write(ADDRESSES["SEED0"], 0x1234)
    start_self_test(engine, CONTROL_APPLY_SEED)
    kept = {name: read(engine, name) for name in SELF_TEST_KEPT}
    assert kept["STATUS"] == 0x3 and kept["ACTIVE_SEED0"] == 0x1234

    # Start and check the result
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == 0x100
    assert read(engine, "SELF_TEST_FAIL") == 0
    assert all(not posts for posts in engine.bins)
    assert {name: read(engine, name) for name in SELF_TEST_KEPT} == kept

    # Release and match as after a reset
    engine.write(ADDRESSES["RELEASE"], 1)
    assert engine.post(post_word(1, 2, 3, 0x0044)) is None
    assert engine.arrival(arrival_word(1, 2, 3, 9)).handle == 0x0044


def test_self_test_refused_with_live_post():
    engine = Engine()
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == 0x100

    # Start with a post live
    engine.post(post_word(1, 2, 3, 0x0070))
    start_self_test(engine)
    assert read(engine, "ERROR") == ERROR_SELF_TEST
    assert read(engine, "SELF_TEST") == 0x100
    assert read(engine, "LIVE_POSTS") == 1
    assert engine.arrival(arrival_word(1, 2, 3, 1)).handle == 0x0070

    # Clear the refused bit alone
    engine.write(ADDRESSES["ERROR"], 0x7F)
    assert read(engine, "ERROR") == ERROR_SELF_TEST
    engine.write(ADDRESSES["ERROR"], ERROR_SELF_TEST)
    assert read(engine, "ERROR") == 0


def test_self_test_refused_while_busy():
    engine = Engine()
    engine.idle = False
    start_self_test(engine)
    assert read(engine, "ERROR") == ERROR_SELF_TEST
    assert read(engine, "SELF_TEST") == 0

    engine.idle = True
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == 0x100


def test_self_test_judged_before_the_write():
    engine = Engine()

    # Clear a live wildcard post and start in one write
    engine.post(post_word(2, 0, 9, 0x0060, any_source=True))
    start_self_test(engine, CONTROL_CLEAR | CONTROL_SELF_TEST)
    assert read(engine, "WILDCARD_LIVE") == 0
    assert read(engine, "ERROR") == ERROR_SELF_TEST
    assert read(engine, "SELF_TEST") == 0

    # Apply a seed and start in one write
    engine.write(ADDRESSES["SEED0"], 0x5)
    start_self_test(engine, CONTROL_APPLY_SEED | CONTROL_SELF_TEST)
    assert read(engine, "ACTIVE_SEED0") == 0x5
    assert read(engine, "SELF_TEST") == 0x100
    assert read(engine, "CONTROL") == 0


@pytest.mark.parametrize(
    "faults, self_test, self_test_fail",
    [
        ([(0, "data", 37)], 0x101, failure_word(0, 1, 0, 37)),
        ([(6, "address", 3)], 0x140, failure_word(6, 1, 8, 0)),
        ([(2, "address", 7)], 0x104, failure_word(2, 1, 128, 0)),
        ([(3, "mask", 0)], 0x108, failure_word(3, 14, 0, 0)),
        ([(7, "mask", 1)], 0x180, failure_word(7, 13, 0, 1)),
        ([(2, "data", 9), (1, "data", 5)], 0x106, failure_word(1, 1, 0, 5)),
        ([(0, "data", 0), (3, "data", 2)], 0x109, failure_word(3, 1, 0, 2)),
    ],
)
def test_self_test_faults(faults, self_test, self_test_fail):
    engine = Engine()
    engine.memory_faults = faults
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == self_test
    assert read(engine, "SELF_TEST_FAIL") == self_test_fail


def test_march_words():
    key = list(tme_model.march_operations(256, 128, False))
    meta = list(tme_model.march_operations(128, 64, True))
    alternating = int("5" * 32, 16)

    # Solid, then checkerboard from element 6
    assert key[0] == (0, 0, "w", 0, (1 << 128) - 1)
    assert key[256:258] == [(1, 0, "r", 0, (1 << 128) - 1), (1, 0, "w", (1 << 128) - 1, (1 << 128) - 1)]
    assert key[1280][:2] == (3, 255)
    assert key[2560][:4] == (6, 0, "w", alternating << 1)
    assert key[2561][:4] == (6, 1, "w", alternating)

    # Mask elements on the meta memories
    assert meta[2560] == (12, 0, "w", 0, (1 << 64) - 1)
    assert meta[2688] == (13, 0, "w", (1 << 64) - 1, int("5" * 16, 16))
    assert meta[2689][:4] == (13, 0, "r", int("5" * 16, 16))
    assert meta[2944] == (14, 0, "w", int("A" * 16, 16), int("A" * 16, 16))
    assert meta[2945][:4] == (14, 0, "r", (1 << 64) - 1)


def test_fault_free_run_reads_every_word_back():
    for rows, width, meta in {(256, 128, False), (128, 64, True)}:
        operations = list(tme_model.march_operations(rows, width, meta))
        assert len(operations) == (3200 if meta else 5120)
        assert tme_model.first_failure(rows, width, meta, []) is None


def test_reset_clears_self_test():
    engine = Engine()
    engine.memory_faults = [(4, "data", 100)]
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == 0x110
    assert read(engine, "SELF_TEST_FAIL") == failure_word(4, 1, 0, 100)

    engine.reset()
    assert read(engine, "SELF_TEST") == 0
    assert read(engine, "SELF_TEST_FAIL") == 0

    # Start again on the same faulty part
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == 0x110


def test_start_clears_the_last_run():
    engine = Engine()
    engine.memory_faults = [(4, "data", 100)]
    start_self_test(engine)

    # Start on another part
    engine.memory_faults = [(1, "address", 0)]
    start_self_test(engine)
    assert read(engine, "SELF_TEST") == 0x102
    assert read(engine, "SELF_TEST_FAIL") == failure_word(1, 1, 1, 0)


def test_directed_self_test(capsys):
    tme_model.main(["directed", str(CASES / "model_selftest.txt")])
    output = [line.split() for line in capsys.readouterr().out.splitlines()]
    reads = [line[-3] for line in output if "read" in line]
    assert reads == ["0x00000100", "0x00000000", "0x00000080", "0x00000100", "0x00000109", "0x80100004"]
