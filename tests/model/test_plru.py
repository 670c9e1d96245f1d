# ===========================================================================
# test_plru.py : tree pseudo-LRU and victim rule
# ===========================================================================

import itertools

import plru

# Bits on the path of each way after a touch: (bit, value)
TOUCH_TABLE = {
    0: ((0, 1), (1, 1)),
    1: ((0, 1), (1, 0)),
    2: ((0, 0), (2, 1)),
    3: ((0, 0), (2, 0)),
}
UNTOUCHED = {0: 2, 1: 2, 2: 1, 3: 1}


def test_touch_follows_table():
    for state in range(8):
        for way, path in TOUCH_TABLE.items():
            after = plru.touch(state, way)
            for bit, value in path:
                assert after >> bit & 1 == value
            other = UNTOUCHED[way]
            assert after >> other & 1 == state >> other & 1


def test_empty_set_fills_in_order_0_2_1_3():
    state = 0
    valid = [False] * 4
    order = []
    for _ in range(4):
        way = plru.victim(state, valid, [False] * 4, [False] * 4)
        order.append(way)
        valid[way] = True
        state = plru.touch(state, way)
    assert order == [0, 2, 1, 3]


def test_touched_way_is_never_next():
    for state in range(8):
        for way in range(4):
            assert plru.pick(plru.touch(state, way), range(4)) != way


def test_pick_is_unmasked_choice_when_eligible():
    for state in range(8):
        natural = plru.pick(state, range(4))
        for size in range(1, 5):
            for subset in itertools.combinations(range(4), size):
                way = plru.pick(state, subset)
                assert way in subset
                if natural in subset:
                    assert way == natural


def test_pick_walk_is_masked_per_node():
    # 000 points at way 0; way 0 out leaves way 1 in the same pair
    assert plru.pick(0b000, {1, 2, 3}) == 1
    # lower pair out: bit 2 at 0 gives way 2
    assert plru.pick(0b000, {2, 3}) == 2
    assert plru.pick(0b100, {2, 3}) == 3
    assert plru.pick(0b101, {0, 1}) == 0
    assert plru.pick(0b111, {0, 1}) == 1


def test_all_touched_in_order_leaves_first_as_victim():
    for order in itertools.permutations(range(4)):
        state = 0b101
        for way in order:
            state = plru.touch(state, way)
        victim = plru.pick(state, range(4))
        last_in_pair = {}
        for way in order:
            last_in_pair[way // 2] = way
        assert victim // 2 != order[-1] // 2
        assert victim != last_in_pair[victim // 2]


def test_victim_rule():
    valid = [True] * 4
    no = [False] * 4

    assert plru.victim(0b000, valid, no, no) == 0
    assert plru.victim(0b000, valid, no, [True, False, False, False]) == 1
    assert plru.victim(0b000, [True, True, True, False], no, no) == 3
    assert plru.victim(0b000, valid, [True, False, False, False], no) == 1
    assert plru.victim(0b000, valid, [True, True, False, True], no) == 2
    assert plru.victim(0b000, valid, [True] * 4, no) == 0
    assert plru.victim(0b000, valid, [False, True, True, True], [True, False, False, False]) == 1
    assert plru.victim(0b000, valid, no, [True] * 4) is None


def test_free_way_beats_unhinted_valid_way():
    valid = [True, True, False, True]
    hinted = [False, False, False, False]
    assert plru.victim(0b000, valid, hinted, [False] * 4) == 2
