# ===========================================================================
# secded.py : extended Hamming code for one payload word
# ===========================================================================

# Codeword layout
#
# Positions 1 to 38 hold the Hamming code. Check bit c[j] sits at position
# 2**j and is the XOR of the data bits whose position has bit j set. Data
# bits d0 to d31 fill the remaining positions in ascending order. The
# overall parity bit p makes the XOR of all 39 bits zero. The stored field
# is {p, c5, c4, c3, c2, c1, c0}, c0 at bit 0. In a 39-bit codeword vector
# bit k is position k and bit 0 is p.

DATA_BITS = 32
FIELD_BITS = 7
CODE_LENGTH = 38
CODEWORD_BITS = CODE_LENGTH + 1

CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(
    position for position in range(1, CODE_LENGTH + 1)
    if position not in CHECK_POSITIONS
)
DATA_INDEX = {position: bit for bit, position in enumerate(DATA_POSITIONS)}

CHECK_MASKS = tuple(
    sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> j & 1)
    for j in range(len(CHECK_POSITIONS))
)

MASK32 = (1 << DATA_BITS) - 1


def parity(value):
    return bin(value).count("1") & 1


# Encoder

def check_bits(data):
    checks = 0
    for j, mask in enumerate(CHECK_MASKS):
        checks |= parity(data & mask) << j
    return checks


def encode(data):
    data &= MASK32
    checks = check_bits(data)
    overall = parity(data) ^ parity(checks)
    return overall << 6 | checks


# Codeword vectors

def codeword(data, field):
    word = field >> 6 & 1
    for j, position in enumerate(CHECK_POSITIONS):
        word |= (field >> j & 1) << position
    for bit, position in enumerate(DATA_POSITIONS):
        word |= (data >> bit & 1) << position
    return word


def split_codeword(word):
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= (word >> position & 1) << bit
    field = (word & 1) << 6
    for j, position in enumerate(CHECK_POSITIONS):
        field |= (word >> position & 1) << j
    return data, field


# Decoder
#
# Returns (data, corrected, uncorrectable). The syndrome is the position of
# a single error. An overall parity failure with a syndrome that names no
# position (39 to 63) is uncorrectable, and so is a non-zero syndrome with
# good overall parity.

def syndrome(data, field):
    return (check_bits(data & MASK32) ^ field) & 0x3F


def decode(data, field):
    data &= MASK32
    position = syndrome(data, field)
    overall_fails = parity(data) ^ parity(field & 0x7F)

    if not overall_fails:
        return data, False, position != 0

    if position in DATA_INDEX:
        return data ^ (1 << DATA_INDEX[position]), True, False
    if position == 0 or position in CHECK_POSITIONS:
        return data, True, False
    return data, False, True
