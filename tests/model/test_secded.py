# ===========================================================================
# test_secded.py : SEC-DED code of the reference model
# ===========================================================================

import itertools
import random

import numpy as np
import pytest

import secded

WIDTH = secded.CODEWORD_BITS


def encode_from_definition(data):
    bits = {}
    for bit, position in enumerate(secded.DATA_POSITIONS):
        bits[position] = data >> bit & 1
    checks = 0
    for j, position in enumerate(secded.CHECK_POSITIONS):
        value = 0
        for other, bit in bits.items():
            if other & position:
                value ^= bit
        checks |= value << j
    overall = (sum(bits.values()) + bin(checks).count("1")) & 1
    return overall << 6 | checks


def random_words(seed, count):
    rng = random.Random(seed)
    return [0, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(count)]


# Layout

def test_positions():
    assert secded.CHECK_POSITIONS == (1, 2, 4, 8, 16, 32)
    assert len(secded.DATA_POSITIONS) == 32
    assert secded.DATA_POSITIONS[:5] == (3, 5, 6, 7, 9)
    assert secded.DATA_POSITIONS[-1] == 38
    assert 32 not in secded.DATA_POSITIONS


def test_encoder_matches_definition():
    for data in random_words(1, 2000) + [1 << bit for bit in range(32)]:
        assert secded.encode(data) == encode_from_definition(data)


def test_codeword_has_even_weight():
    for data in random_words(2, 500):
        word = secded.codeword(data, secded.encode(data))
        assert bin(word).count("1") % 2 == 0


def test_codeword_round_trip():
    rng = random.Random(3)
    for _ in range(500):
        data, field = rng.getrandbits(32), rng.getrandbits(7)
        assert secded.split_codeword(secded.codeword(data, field)) == (data, field)


# Single errors: every one of the 39 bits, corrected and counted

def test_every_single_error_corrects():
    checked = 0
    for data in random_words(4, 254):
        word = secded.codeword(data, secded.encode(data))
        for bit in range(WIDTH):
            out, corrected, uncorrectable = secded.decode(*secded.split_codeword(word ^ 1 << bit))
            assert (out, corrected, uncorrectable) == (data, True, False)
            checked += 1
    assert checked == 256 * WIDTH


# Double errors: every pair of the 39 bits, detected and not changed

def test_every_double_error_is_detected():
    checked = 0
    for data in random_words(5, 62):
        word = secded.codeword(data, secded.encode(data))
        for first, second in itertools.combinations(range(WIDTH), 2):
            read = word ^ 1 << first ^ 1 << second
            read_data, read_field = secded.split_codeword(read)
            out, corrected, uncorrectable = secded.decode(read_data, read_field)
            assert uncorrectable and not corrected
            assert out == read_data
            checked += 1
    assert checked == 64 * WIDTH * (WIDTH - 1) // 2


def test_clean_words_pass():
    for data in random_words(6, 1000):
        assert secded.decode(data, secded.encode(data)) == (data, False, False)


# Decoding rule beyond two errors

def test_syndrome_beyond_38_is_uncorrectable():
    data = 0x12345678
    word = secded.codeword(data, secded.encode(data))
    # positions 33 ^ 6 ^ 0 (p) give syndrome 39 with the parity failing
    read = word ^ 1 << 33 ^ 1 << 6 ^ 1
    read_data, read_field = secded.split_codeword(read)
    assert secded.syndrome(read_data, read_field) == 39
    assert secded.decode(read_data, read_field) == (read_data, False, True)


def test_parity_only_failure_is_corrected_without_change():
    data = 0x0BADF00D
    word = secded.codeword(data, secded.encode(data))
    # positions 1, 2 and 3 cancel in the syndrome, so only p fails
    read = word ^ 1 << 1 ^ 1 << 2 ^ 1 << 3
    read_data, read_field = secded.split_codeword(read)
    assert secded.syndrome(read_data, read_field) == 0
    assert secded.decode(read_data, read_field) == (read_data, True, False)


# Minimum distance
#
# The code is linear, so its minimum distance is the least weight of a
# non-zero codeword. A codeword is u followed by the XOR of the generator's
# parity rows chosen by u. Data of weight 4 or more already gives weight 4;
# enumerating every u of weight 1, 2 and 3 shows the rest reach 4 too, and
# one of them reaches exactly 4.

def generator_rows():
    rows = np.zeros((32, secded.FIELD_BITS), dtype=np.uint8)
    for bit in range(32):
        field = secded.encode(1 << bit)
        rows[bit] = [field >> k & 1 for k in range(secded.FIELD_BITS)]
    return rows


def test_encoder_is_linear():
    rng = random.Random(7)
    for _ in range(2000):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        assert secded.encode(a ^ b) == secded.encode(a) ^ secded.encode(b)


@pytest.mark.parametrize("weight", [1, 2, 3])
def test_low_weight_codewords(weight):
    rows = generator_rows()
    least = None
    count = 0
    for columns in itertools.combinations(range(32), weight):
        parity = np.bitwise_xor.reduce(rows[list(columns)], axis=0)
        total = weight + int(parity.sum())
        least = total if least is None else min(least, total)
        count += 1
    assert count == {1: 32, 2: 496, 3: 4960}[weight]
    assert least >= 4
    if weight == 3:
        assert least == 4


def test_minimum_distance_is_four():
    rows = generator_rows()
    assert all(int(row.sum()) >= 3 for row in rows)
    witness = None
    for columns in itertools.combinations(range(32), 3):
        parity = np.bitwise_xor.reduce(rows[list(columns)], axis=0)
        if int(parity.sum()) == 1:
            witness = columns
            break
    assert witness is not None
    data = sum(1 << bit for bit in witness)
    assert bin(secded.codeword(data, secded.encode(data))).count("1") == 4
