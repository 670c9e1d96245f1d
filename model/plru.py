# ===========================================================================
# plru.py : tree pseudo-LRU and victim choice of one set
# ===========================================================================

# Tree and update
#
#                 bit 0
#             0 /       \ 1
#          bit 1         bit 2
#         0 /  \ 1      0 /  \ 1
#       way 0  way 1  way 2  way 3
#
# Each bit points to the side that holds the next victim, 0 to the lower
# ways and 1 to the upper. The state is reset to 000, so an empty set fills
# in the order 0, 2, 1, 3. A touch of a way points every bit on its path
# away from that way and leaves the third bit alone:
#
#   touched way   bit 0   bit 1   bit 2
#   0             1       1       -
#   1             1       0       -
#   2             0       -       1
#   3             0       -       0
#
# A set is touched by every hit, every replay and every miss allocation
# (with the chosen victim).
#
# Masked choice
#
# Among a subset of eligible ways the walk follows each bit unless the side
# it points to holds no eligible way, and then takes the other side.

WAYS = 4


def touch(state, way):
    if way < 2:
        state |= 0b001
        if way == 0:
            state |= 0b010
        else:
            state &= ~0b010
    else:
        state &= ~0b001
        if way == 2:
            state |= 0b100
        else:
            state &= ~0b100
    return state & 0b111


def pick(state, eligible):
    eligible = set(eligible)
    if not eligible:
        return None

    upper = state & 0b001
    if not eligible & ({2, 3} if upper else {0, 1}):
        upper ^= 1

    if upper:
        way = 3 if state & 0b100 else 2
    else:
        way = 1 if state & 0b010 else 0
    if way not in eligible:
        way ^= 1
    return way


# Victim rule
#
# Reserved ways are never taken. A free way goes before any valid one.
# Among valid ways the hinted ones are passed over, unless every unreserved
# way is hinted.

def victim(state, valid, hinted, reserved):
    candidates = [way for way in range(WAYS) if not reserved[way]]
    if not candidates:
        return None

    free = [way for way in candidates if not valid[way]]
    if free:
        return pick(state, free)

    unhinted = [way for way in candidates if not hinted[way]]
    if unhinted:
        return pick(state, unhinted)
    return pick(state, candidates)
