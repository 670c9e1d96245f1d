# ===========================================================================
# test_model.py : cache behaviour of the reference model
# ===========================================================================

import random

import pytest

import rpc_model as rm
import secded

BANK = 3
SET = 21


def at(tag, beat=0, bank=BANK, set_number=SET):
    return rm.compose(tag, set_number, bank, beat)


def initial(address):
    return rm.l2_initial_beat(address)


def fill(cache, tags, bank=BANK, set_number=SET):
    for tag in tags:
        cache.request(0, 0, at(tag, 0, bank, set_number))


def resident(cache, tag, bank=BANK, set_number=SET):
    return cache.banks[bank].sets[set_number].find(tag) is not None


def way_of(cache, tag, bank=BANK, set_number=SET):
    return cache.banks[bank].sets[set_number].find(tag)


# Address map and L2 contents

def test_address_fields():
    address = 0xAB_CDEF_1234
    assert rm.beat_index(address) == address >> 4 & 3
    assert rm.bank_index(address) == address >> 6 & 7
    assert rm.set_index(address) == address >> 9 & 63
    assert rm.tag_value(address) == address >> 15
    assert rm.compose(rm.tag_value(address), rm.set_index(address), rm.bank_index(address),
                      rm.beat_index(address)) == address & ~0xF


def test_l2_initial_words():
    assert rm.l2_word(0x10, 0) == 2654435761
    assert rm.l2_word(0x10, 1) == (2654435761 + 2246822519) % 2**32
    assert rm.l2_word(0x20, 3) == (2 * 2654435761 + 3 * 2246822519) % 2**32
    beat = rm.l2_initial_beat(0x12345)
    assert beat & 0xFFFFFFFF == rm.l2_word(0x12340, 0)
    assert beat >> 96 == rm.l2_word(0x12340, 3)


# Hits, misses and write-back

def test_read_miss_then_hit():
    cache = rm.Cache()
    first = cache.request(1, 0, at(5, 2), id=7)
    assert (first.port, first.id, first.err, first.hit) == (1, 7, 0, False)
    assert first.data == initial(at(5, 2))
    second = cache.request(1, 0, at(5, 3))
    assert second.hit and second.data == initial(at(5, 3))
    assert cache.l2.log == [("read", at(5))]


def test_write_hit_marks_dirty_and_returns_no_data():
    cache = rm.Cache()
    fill(cache, [1])
    response = cache.request(2, 1, at(1, 1), 0x1234)
    assert response.hit and response.data == 0 and response.err == 0
    way = cache.banks[BANK].sets[SET].ways[way_of(cache, 1)]
    assert way.dirty and not way.mark
    assert cache.request(2, 0, at(1, 1)).data == 0x1234


def test_dirty_victim_written_back_and_reread():
    cache = rm.Cache()
    fill(cache, [0, 1, 2, 3])
    cache.request(0, 1, at(0, 2), 0xAA55)
    for tag in (1, 2, 3):
        cache.request(0, 0, at(tag))
    cache.request(0, 0, at(4))
    assert not resident(cache, 0)
    writes = cache.l2.writes()
    assert len(writes) == 1 and writes[0][1] == at(0)
    assert writes[0][2][2] == (0xAA55, False)
    assert writes[0][2][1] == (initial(at(0, 1)), False)

    again = cache.request(0, 0, at(0, 2))
    assert not again.hit and again.data == 0xAA55


def test_clean_victim_not_written_back():
    cache = rm.Cache()
    fill(cache, [0, 1, 2, 3, 4])
    assert cache.l2.writes() == []


def test_write_miss_merges_beat():
    cache = rm.Cache()
    response = cache.request(3, 1, at(9, 1), 0xBEEF)
    assert not response.hit and response.err == 0
    assert cache.request(3, 0, at(9, 1)).data == 0xBEEF
    assert cache.request(3, 0, at(9, 0)).data == initial(at(9, 0))
    way = cache.banks[BANK].sets[SET].ways[way_of(cache, 9)]
    assert way.dirty


# Victim order, with and without hints

def test_victim_order_by_hand():
    cache = rm.Cache()
    fill(cache, [10, 11, 12, 13])
    assert [way_of(cache, tag) for tag in (10, 11, 12, 13)] == [0, 2, 1, 3]
    # state 000 after the fills: way 0 goes
    cache.request(0, 0, at(14))
    assert way_of(cache, 14) == 0 and not resident(cache, 10)
    # touches 3, 1, 0 leave bit 0 high and bit 2 low: way 2 goes
    for tag in (13, 12, 14):
        cache.request(0, 0, at(tag))
    cache.request(0, 0, at(15))
    assert way_of(cache, 15) == 2 and not resident(cache, 11)


def test_hinted_way_passed_over():
    cache = rm.Cache()
    fill(cache, [10, 11, 12, 13])
    cache.hint(rm.line_number(at(10)))
    cache.request(0, 0, at(14))
    assert resident(cache, 10) and not resident(cache, 12)


def test_all_hinted_falls_back_to_tree():
    cache = rm.Cache()
    fill(cache, [10, 11, 12, 13])
    for tag in (10, 11, 12, 13):
        cache.hint(rm.line_number(at(tag)))
    cache.request(0, 0, at(14))
    assert not resident(cache, 10)


def test_hint_cleared_by_hit_and_eviction_and_walk():
    cache = rm.Cache()
    fill(cache, [10, 11])
    ways = cache.banks[BANK].sets[SET].ways
    cache.hint(rm.line_number(at(10)))
    assert ways[way_of(cache, 10)].hint
    cache.request(1, 0, at(10))
    assert not ways[way_of(cache, 10)].hint

    cache.hint(rm.line_number(at(11)))
    cache.power_cycle()
    assert not any(way.hint or way.valid for way in cache.banks[BANK].sets[SET].ways)


def test_hint_for_absent_line_does_nothing():
    cache = rm.Cache()
    cache.hint(rm.line_number(at(20)))
    cache.request(0, 0, at(20))
    assert not cache.banks[BANK].sets[SET].ways[way_of(cache, 20)].hint


def test_hints_discarded_while_off():
    cache = rm.Cache()
    fill(cache, [10])
    cache.power_down()
    cache.hint(rm.line_number(at(10)))
    cache.power_up()
    cache.request(0, 0, at(10))
    assert not cache.banks[BANK].sets[SET].ways[way_of(cache, 10)].hint


# Overlapping misses

def test_write_hit_then_eviction_in_one_burst():
    cache = rm.Cache()
    fill(cache, [0, 1, 2, 3])
    for tag in (1, 2, 3):
        cache.hint(rm.line_number(at(tag)))
    cache.accept(0, 1, at(0, 1), 0x5A5A)
    cache.accept(0, 0, at(4))
    cache.drain()
    assert not resident(cache, 0)
    assert cache.l2.read_beat(at(0, 1)) == (0x5A5A, False)


@pytest.mark.parametrize("race", [rm.RACE_BEFORE, rm.RACE_AFTER])
def test_write_to_reserved_victim(race):
    cache = rm.Cache()
    fill(cache, [0, 1, 2, 3])
    cache.choose = lambda kind, count: race if kind == "race" else 0
    miss = cache.accept(0, 0, at(4))
    write = cache.accept(1, 1, at(0, 3), 0xC0FFEE)
    cache.drain()
    assert cache.answers[write.number].hit == (race == rm.RACE_BEFORE)
    assert cache.answers[miss.number].data == initial(at(4))
    assert cache.l2.read_beat(at(0, 3)) == (0xC0FFEE, False) or resident(cache, 0)
    cache.choose = rm.first_choice
    assert cache.request(2, 0, at(0, 3)).data == 0xC0FFEE


def test_second_miss_passes_over_reserved_way():
    cache = rm.Cache(staging_lines=2)
    fill(cache, [0, 1, 2, 3])
    for tag in (1, 2, 3):
        cache.hint(rm.line_number(at(tag)))
    first = cache.accept(0, 0, at(4))
    second = cache.accept(0, 0, at(5))
    # the first touch of way 0 turns bit 0 to the upper pair
    entries = cache.banks[BANK].entries
    assert [entry.way for entry in entries] == [0, 2]
    cache.drain()
    assert cache.answers[first.number].data == initial(at(4))
    assert cache.answers[second.number].data == initial(at(5))
    assert way_of(cache, 4) == 0 and way_of(cache, 5) == 2
    assert resident(cache, 2) and resident(cache, 3) and not resident(cache, 1)


def test_miss_without_staging_line_waits_and_chooses_later():
    cache = rm.Cache(staging_lines=1)
    fill(cache, [0, 1, 2, 3])
    for tag in (1, 2, 3):
        cache.hint(rm.line_number(at(tag)))
    cache.accept(0, 0, at(4))
    cache.accept(0, 0, at(5))
    assert len(cache.banks[BANK].entries) == 1
    cache.drain()
    # the first fill is the only unhinted line when the second miss retries
    assert not resident(cache, 4) and way_of(cache, 5) == 0


def test_held_read_keeps_order_before_later_write():
    cache = rm.Cache(staging_lines=2)
    for n in range(2):
        cache.accept(2, 0, at(0x40 + n, 0, BANK, n))
    target = at(0x50, 2, BANK, 9)
    read = cache.accept(2, 0, target)
    write = cache.accept(2, 1, target, 0x77)
    after = cache.accept(2, 0, target)
    cache.drain()
    assert cache.answers[read.number].data == initial(target)
    assert cache.answers[write.number].err == 0
    assert cache.answers[after.number].data == 0x77
    order = cache.order
    assert order.index(read.number) < order.index(write.number) < order.index(after.number)


def test_requests_to_pending_line_are_held_and_replayed_in_order():
    cache = rm.Cache()
    first = cache.accept(0, 0, at(7, 0))
    others = [cache.accept(port, 0, at(7, port)) for port in (1, 2, 3)]
    assert len(cache.banks[BANK].held[rm.line_number(at(7))]) == 3
    cache.drain()
    assert cache.order == [first.number] + [request.number for request in others]
    assert not cache.banks[BANK].held
    assert all(cache.request(port, 0, at(7, port)).hit for port in range(4))


# Dirty marks

def test_marks_of_many_lines_all_kept():
    cache = rm.Cache()
    for set_number in range(32):
        cache.request(0, 0, at(1, 0, BANK, set_number))
    for set_number in range(32):
        cache.accept(0, 1, at(1, 1, BANK, set_number), set_number)
    marks = [way for cache_set in cache.banks[BANK].sets for way in cache_set.ways if way.mark]
    assert len(marks) == 32
    cache.drain()
    assert not any(way.mark for cache_set in cache.banks[BANK].sets for way in cache_set.ways)
    cache.power_cycle()
    for set_number in range(32):
        assert cache.l2.read_beat(at(1, 1, BANK, set_number)) == (set_number, False)


# Errors

def arm(cache, kind, bank=BANK):
    cache.ring_write(rm.REG_INJECT, kind | bank << 4 | 1 << 8)


def test_single_injected_error_is_corrected_and_counted():
    cache = rm.Cache()
    fill(cache, [1])
    arm(cache, rm.INJECT_ONE_BIT)
    cache.request(0, 1, at(1, 0), 0x0F)
    assert cache.ring_read(rm.REG_INJECT) >> 8 & 1 == 0
    way = cache.banks[BANK].sets[SET].ways[way_of(cache, 1)]
    assert way.data[0][0] == 0x0E
    for count in (1, 2):
        response = cache.request(0, 0, at(1, 0))
        assert (response.data, response.err) == (0x0F, 0)
        assert cache.ring_read(rm.REG_CORR_COUNT) == count
    cache.ring_write(rm.REG_CORR_COUNT, 0x1234)
    assert cache.ring_read(rm.REG_CORR_COUNT) == 0


def test_inject_waits_for_its_bank():
    cache = rm.Cache()
    arm(cache, rm.INJECT_ONE_BIT, bank=BANK + 1)
    cache.request(0, 1, at(1, 0), 0x0F)
    assert cache.inject_arm
    cache.request(0, 0, at(1, 0))
    assert cache.corr_count == 0


def test_corr_count_saturates():
    cache = rm.Cache()
    fill(cache, [1])
    for word in range(4):
        cache.upset_codeword(at(1, 0), word, 5)
    cache.corr_count = 0xFFFD
    cache.request(0, 0, at(1, 0))
    assert cache.ring_read(rm.REG_CORR_COUNT) == 0xFFFF


@pytest.mark.parametrize("bit", [0, 1, 2, 3, 16, 32, 38])
def test_upset_of_any_codeword_bit_is_corrected(bit):
    cache = rm.Cache()
    fill(cache, [1])
    cache.upset_codeword(at(1, 2), 1, bit)
    response = cache.request(0, 0, at(1, 2))
    assert response.data == initial(at(1, 2)) and response.err == 0
    assert cache.corr_count == 1


def test_double_error_returns_raw_data_and_records_address():
    cache = rm.Cache()
    fill(cache, [1])
    arm(cache, rm.INJECT_TWO_BITS)
    cache.request(0, 1, at(1, 3), 0xF0)
    response = cache.request(0, 0, at(1, 3))
    assert (response.data, response.err) == (0xF3, 1)
    assert cache.ring_read(rm.REG_ERR_STATUS) == rm.ERR_UNCORRECTABLE
    address = at(1, 3)
    assert cache.ring_read(rm.REG_ERR_ADDR_LO) == address & 0xFFFFFFFF
    assert cache.ring_read(rm.REG_ERR_ADDR_HI) == address >> 32
    cache.ring_write(rm.REG_ERR_STATUS, rm.ERR_UNCORRECTABLE)
    assert cache.ring_read(rm.REG_ERR_STATUS) == 0


def test_double_error_poisoned_on_write_back_and_refill():
    cache = rm.Cache()
    fill(cache, [1, 2, 3, 4])
    arm(cache, rm.INJECT_TWO_BITS)
    cache.request(0, 1, at(1, 3), 0xF0)
    for tag in (2, 3, 4):
        cache.request(0, 0, at(tag))
    cache.request(0, 0, at(5))
    assert not resident(cache, 1)
    assert cache.l2.read_beat(at(1, 3)) == (0xF3, True)
    assert cache.l2.read_beat(at(1, 2))[1] is False

    response = cache.request(1, 0, at(1, 3))
    assert (response.data, response.err) == (0xF3, 1)
    assert cache.err_status & rm.ERR_POISONED
    assert cache.request(1, 0, at(1, 2)).err == 0

    assert cache.request(1, 1, at(1, 3), 0x99).err == 0
    assert cache.request(1, 0, at(1, 3)).err == 0


def test_write_back_corrects_single_errors_without_counting():
    cache = rm.Cache()
    fill(cache, [1, 2, 3, 4])
    cache.request(0, 1, at(1, 0), 0x1111)
    cache.upset_codeword(at(1, 0), 0, 3)
    for tag in (2, 3, 4, 5):
        cache.request(0, 0, at(tag))
    assert not resident(cache, 1)
    assert cache.l2.read_beat(at(1, 0)) == (0x1111, False)
    assert cache.corr_count == 0


def test_poison_vote_two_of_four():
    cache = rm.Cache()
    fill(cache, [1])
    cache.upset_poison(at(1, 1), 2)
    assert cache.request(0, 0, at(1, 1)).err == 0
    cache.upset_poison(at(1, 1), 0)
    assert cache.request(0, 0, at(1, 1)).err == 1

    cache.l2.beats[at(6, 0)] = (0x42, True)
    assert cache.request(0, 0, at(6, 0)).err == 1
    cache.upset_poison(at(6, 0), 3)
    response = cache.request(0, 0, at(6, 0))
    assert (response.data, response.err) == (0x42, 1)


def test_axi_errors():
    cache = rm.Cache()
    cache.l2.read_errors.add(at(1))
    response = cache.request(0, 0, at(1, 2))
    assert response.err == 1
    assert cache.err_status & rm.ERR_AXI_READ and cache.err_status & rm.ERR_POISONED

    cache.l2.write_errors.add(at(2))
    cache.request(0, 1, at(2, 0), 5)
    cache.power_cycle()
    assert cache.err_status & rm.ERR_AXI_WRITE


def test_tag_parity_error_blocks_set_until_walk():
    cache = rm.Cache()
    fill(cache, [1])
    cache.request(0, 1, at(1, 0), 0xABCD)
    arm(cache, rm.INJECT_TAG_PARITY)
    response = cache.request(1, 0, at(2))
    assert (response.err, response.data, response.hit) == (1, 0, False)
    assert cache.ring_read(rm.REG_TAG_ERR) == 1 << BANK
    assert cache.err_status & rm.ERR_TAG_PARITY

    reads = len(cache.l2.log)
    for request in ((0, at(1, 0)), (0, at(3)), (1, at(1, 0))):
        write, address = request
        response = cache.request(2, write, address, 0x1)
        assert (response.err, response.data, response.hit) == (1, 0, True)
    assert len(cache.l2.log) == reads

    other = cache.request(2, 0, at(1, 0, BANK, SET + 1))
    assert other.err == 0

    cache.power_cycle()
    assert cache.ring_read(rm.REG_TAG_ERR) == 0
    assert cache.request(0, 0, at(1, 0)).data == 0xABCD


def test_way_in_error_never_written_back():
    cache = rm.Cache()
    arm(cache, rm.INJECT_TAG_PARITY)
    assert cache.request(0, 1, at(8, 1), 0x1357).err == 1
    cache.power_cycle()
    assert cache.l2.writes() == []
    assert cache.request(0, 0, at(8, 1)).data == initial(at(8, 1))


def test_mark_copy_can_take_the_tag_error():
    cache = rm.Cache()
    fill(cache, [1])
    arm(cache, rm.INJECT_TAG_PARITY)
    assert cache.request(0, 1, at(1, 0), 0x2).err == 0
    assert cache.banks[BANK].sets[SET].bad_parity()


def test_inject_kind_zero_clears_arm():
    cache = rm.Cache()
    cache.ring_write(rm.REG_INJECT, 0 | 5 << 4 | 1 << 8)
    assert cache.ring_read(rm.REG_INJECT) == 5 << 4


# Power, reset and ring

def test_power_cycle_keeps_dirty_data():
    cache = rm.Cache()
    rng = random.Random(1)
    written = {}
    for n in range(20):
        address = rm.compose(n, n % 64, n % 8, n % 4)
        written[address] = rng.getrandbits(128)
        cache.request(n % 4, 1, address, written[address])
    cache.power_cycle()
    for address, data in written.items():
        response = cache.request(0, 0, address)
        assert not response.hit and response.data == data


def test_core_reset_loses_dirty_lines():
    cache = rm.Cache()
    cache.request(0, 1, at(1, 0), 0x1)
    cache.core_reset()
    with pytest.raises(rm.ModelError):
        cache.request(0, 0, at(1, 0))
    assert cache.ring_read(rm.REG_STATUS) == 0 | 1 << 9
    cache.power_up()
    assert cache.request(0, 0, at(1, 0)).data == initial(at(1, 0))


def test_ring_registers():
    cache = rm.Cache()
    assert cache.ring_read(rm.REG_ID) == 0x52504301
    assert cache.ring_read(rm.REG_STATUS) == 3 | 1 << 8
    assert cache.ring_read(0x40) == 0
    assert cache.ring_write(0x40, 7) == 7
    assert cache.ring_read(0x40) == 0


def test_bist_flushes_and_walks_its_bank():
    cache = rm.Cache()
    cache.request(0, 1, at(1, 0), 0x77)
    cache.request(0, 0, at(1, 0, BANK + 1))
    cache.ring_write(rm.REG_BIST_CTRL, BANK | 1 << 8)
    assert cache.ring_read(rm.REG_BIST_CTRL) == BANK
    assert cache.ring_read(rm.REG_BIST_RESULT + BANK) == rm.BIST_DONE
    assert cache.l2.read_beat(at(1, 0)) == (0x77, False)
    assert not resident(cache, 1)
    assert resident(cache, 1, BANK + 1)


def test_replay_answers_every_request_once():
    cache = rm.Cache(staging_lines=1)
    requests = [cache.accept(port, port % 2, at(0x30 + n, port, BANK, n % 3), n)
                for n, port in enumerate([0, 1, 2, 3, 0, 1, 2, 3])]
    cache.drain()
    assert sorted(cache.order) == sorted(request.number for request in requests)
