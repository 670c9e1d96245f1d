#!/usr/bin/env python3
# ===========================================================================
# rpc_cases.py : writes the directed cases from the reference model
# ===========================================================================

import argparse
import random
import sys
from collections import deque
from pathlib import Path

import rpc_model as rm
import secded

COMMAND = "make -f mk/cases.mk cases"

# Timing of the request files
#
# A step starts SPACING cycles after the last request of the step before,
# and the model takes every earlier request as answered by then. Within a
# burst, two ports reach one bank in grant order, which may differ from the
# order of their requests by up to GRANT_WINDOW cycles. Requests that meet
# an open miss in its set must come within OVERLAP_LIMIT cycles of it,
# because the model completes misses only after the whole burst.

SPACING = 0x100
GRANT_WINDOW = 3
OVERLAP_LIMIT = 12
MAX_BRANCHES = 20000

PORT_HINT = 4
PORT_RING = 5
PORT_POWER = 6
REQUEST_PORTS = 4

HIT_NO = 0
HIT_YES = 1
HIT_EITHER = 2


class CaseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

def set_signatures(cache):
    signatures = {}
    for bank in cache.banks:
        for number, cache_set in enumerate(bank.sets):
            ways = []
            for way in cache_set.ways:
                if way.valid:
                    ways.append((way.tag, way.is_dirty, way.parity_bad, way.hint,
                                 tuple(map(tuple, way.data)), tuple(map(tuple, way.check)),
                                 tuple(way.poison)))
                else:
                    ways.append(None)
            signatures[(bank.number, number)] = (cache_set.lru, tuple(ways))
    return signatures


def register_signature(cache):
    return (cache.corr_count, cache.err_status, cache.err_address, cache.inject_kind,
            cache.inject_bank, cache.inject_arm, cache.state, tuple(cache.bist_result),
            tuple(bank.tag_err for bank in cache.banks), cache.staging_lines)


def run_burst(cache, items, prefix, pending):
    taken = []

    def choose(kind, count):
        index = len(taken)
        if index < len(prefix):
            pick = prefix[index]
        else:
            pick = 0
            for alternative in range(count - 1, 0, -1):
                pending.append(taken + [alternative])
        taken.append(pick)
        return pick

    cache.choose = choose
    queues = {}
    for item in items:
        queues.setdefault(item["port"], deque()).append(item)

    numbers = {}
    while any(queues.values()):
        heads = [queue[0] for queue in queues.values() if queue]
        earliest = min(head["time"] for head in heads)
        candidates = sorted((head for head in heads if head["time"] <= earliest + GRANT_WINDOW),
                            key=lambda head: (head["time"], head["port"]))
        banks = [rm.bank_index(head["address"]) for head in candidates]
        index = 0
        if len(set(banks)) != len(banks):
            index = choose("order", len(candidates))
        item = candidates[index]
        queues[item["port"]].popleft()
        request = cache.accept(item["port"], item["write"], item["address"], item["wdata"], item["id"])
        numbers[item["index"]] = request.number

    cache.drain()
    cache.choose = rm.first_choice
    return {index: cache.answers[number] for index, number in numbers.items()}


def explore(cache, items):
    touched = {(rm.bank_index(item["address"]), rm.set_index(item["address"])) for item in items}
    results = []
    pending = [[]]
    while pending:
        if len(results) >= MAX_BRANCHES:
            raise CaseError("too many branches")
        prefix = pending.pop()
        trial = cache.clone(touched)
        answers = run_burst(trial, items, prefix, pending)
        results.append((trial, answers))
    return results


def merge(responses):
    first = responses[0]
    for response in responses[1:]:
        if (response.err, response.data) != (first.err, first.data):
            raise CaseError("outcome depends on timing: port %d id %d" % (first.port, first.id))
    hits = {response.hit for response in responses}
    if hits == {True}:
        hit = HIT_YES
    elif hits == {False}:
        hit = HIT_NO
    else:
        hit = HIT_EITHER
    return {"err": first.err, "data": first.data, "hit": hit}


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, title, staging_choices=rm.STAGING_CHOICES):
        self.name = name
        self.title = title
        self.states = [rm.Cache(staging_lines=count) for count in staging_choices]
        self.records = []
        self.time = 0
        self.next_id = [0] * REQUEST_PORTS
        self.uncertain = set()

    # Steps

    def _start(self):
        for cache in self.states:
            cache.answers.clear()
            cache.order.clear()
        return self.time

    # Branches of one staging-line count that differ only in the contents
    # of some sets are folded into one state, and those sets become
    # uncertain: their data stay exact, because the cache is coherent in
    # every branch, but whether a later request hits is left to timing.

    def _end(self, last):
        groups = {}
        for cache in self.states:
            groups.setdefault(cache.staging_lines, []).append(cache)
        self.states = []
        for caches in groups.values():
            first = caches[0]
            registers = register_signature(first)
            sets = set_signatures(first)
            for other in caches[1:]:
                if register_signature(other) != registers:
                    raise CaseError("registers depend on timing")
                for key, value in set_signatures(other).items():
                    if value != sets[key]:
                        self.uncertain.add(key)
            self.states.append(first)
        self.time = last + 1 + SPACING

    def _walked(self):
        self.uncertain.clear()

    def _record(self, time, port, write, address, wdata, id, expected):
        self.records.append({"time": time, "port": port, "write": write, "address": address,
                             "wdata": wdata, "id": id, "expected": expected})

    def _take_id(self, port):
        id = self.next_id[port]
        self.next_id[port] = (id + 1) % 64
        return id

    def _same(self, values):
        if any(value != values[0] for value in values[1:]):
            raise CaseError("register value depends on timing")
        return values[0]

    def read(self, port, address):
        return self.burst([(0, port, 0, address, 0)])[0]

    def write(self, port, address, wdata):
        return self.burst([(0, port, 1, address, wdata)])[0]

    def burst(self, requests):
        start = self._start()
        items = []
        last_offset = {}
        order = sorted(range(len(requests)), key=lambda n: (requests[n][0], requests[n][1]))
        for position in order:
            offset, port, write, address, wdata = requests[position]
            if offset <= last_offset.get(port, -1):
                raise CaseError("two requests of one port in one cycle")
            last_offset[port] = offset
            items.append({"index": position, "time": start + offset, "port": port,
                          "write": write, "address": address & ~0xF,
                          "wdata": wdata if write else 0, "id": self._take_id(port)})

        touched = {self._key(item["address"]) for item in items}
        if touched & self.uncertain:
            banks = [key[0] for key in touched]
            if len(set(banks)) != len(banks):
                raise CaseError("a burst meets an uncertain set and another set of its bank")

        outcomes = []
        states = []
        for cache in self.states:
            if len(items) == 1 and not cache.open_entries():
                item = items[0]
                request = cache.accept(item["port"], item["write"], item["address"],
                                       item["wdata"], item["id"])
                cache.drain()
                outcomes.append({item["index"]: cache.answers[request.number]})
                states.append(cache)
            else:
                for trial, answers in explore(cache, items):
                    outcomes.append(answers)
                    states.append(trial)
        self.states = states

        expected = {}
        for item in items:
            result = merge([outcome[item["index"]] for outcome in outcomes])
            if self._key(item["address"]) in self.uncertain:
                result["hit"] = HIT_EITHER
            expected[item["index"]] = result
        self._check_overlap(items, expected)
        for item in items:
            self._record(item["time"], item["port"], item["write"], item["address"],
                         item["wdata"], item["id"], expected[item["index"]])
        self._end(max(item["time"] for item in items))
        return [expected[position] for position in range(len(requests))]

    def _key(self, address):
        return (rm.bank_index(address), rm.set_index(address))

    def resident(self, address):
        if self._key(address) in self.uncertain:
            raise CaseError("residency in an uncertain set")
        answers = {state.banks[rm.bank_index(address)].sets[rm.set_index(address)]
                   .find(rm.tag_value(address)) is not None for state in self.states}
        if len(answers) != 1:
            raise CaseError("residency depends on the staging-line count")
        return answers.pop()

    def _check_overlap(self, items, expected):
        for first in range(len(items)):
            for second in range(first + 1, len(items)):
                a, b = items[first], items[second]
                same_set = (rm.bank_index(a["address"]) == rm.bank_index(b["address"])
                            and rm.set_index(a["address"]) == rm.set_index(b["address"]))
                far = abs(a["time"] - b["time"]) > OVERLAP_LIMIT
                both_hit = (expected[a["index"]]["hit"] == HIT_YES
                            and expected[b["index"]]["hit"] == HIT_YES)
                if same_set and far and not both_hit:
                    raise CaseError("requests too far apart to meet a miss in one set")

    def hint(self, address):
        start = self._start()
        for cache in self.states:
            cache.hint(rm.line_number(address))
        self._record(start, PORT_HINT, 0, rm.line_base(address), 0, 0, None)
        self._end(start)

    def ring_write(self, register, value):
        start = self._start()
        data = self._same([cache.ring_write(register, value) for cache in self.states])
        self._record(start, PORT_RING, 1, register, value, 0, {"err": 0, "data": data, "hit": HIT_NO})
        self._end(start)

    def ring_read(self, register):
        start = self._start()
        data = self._same([cache.ring_read(register) for cache in self.states])
        self._record(start, PORT_RING, 0, register, 0, 0, {"err": 0, "data": data, "hit": HIT_NO})
        self._end(start)
        return data

    def power_cycle(self):
        start = self._start()
        for cache in self.states:
            cache.power_cycle()
        self._walked()
        self._record(start, PORT_POWER, 1, 0, 0, 0, None)
        self._end(start)

    # Output

    def lines(self):
        records = sorted(self.records, key=lambda record: (record["time"], record["port"]))
        previous = {}
        requests = []
        responses = []
        for record in records:
            port = record["port"]
            gap = record["time"] - previous.get(port, -1) - 1
            previous[port] = record["time"]
            requests.append("%x %x %010x %032x %02x %08x" % (
                port, record["write"], record["address"], record["wdata"], record["id"], gap))
            result = record["expected"] or {"err": 0, "data": 0, "hit": HIT_NO}
            responses.append("%x %02x %x %032x %x" % (
                port, record["id"], result["err"], result["data"], result["hit"]))
        return requests, responses


# ---------------------------------------------------------------------------
# File headers
# ---------------------------------------------------------------------------

def banner(name, description):
    rule = "// " + "=" * 75
    return [rule, "// %s : %s" % (name, description), rule]


def generated_line():
    return "// Generated by \"%s\" (python3 model/rpc_cases.py tests/cases), do not edit." % COMMAND


REQUEST_HEADER = """\
// One request per line, hex fields: port write addr wdata id gap.
// Ports 0 to 3 are sh0, sh1, tr0 and tr1. Port 4 is the hint port (hint_line
// is addr bits 39:6), port 5 the register ring (addr is the register, wdata
// the value of a write) and port 6 a power cycle (pwr_off_req raised until
// pwr_off_ack, then lowered until every req_ready is high again).
// gap is the number of idle cycles on that port before the line, so the
// line's time is the time of the port's previous line plus 1 plus gap, and
// a port's first line counts from cycle 0, the first cycle with req_ready
// high. Lines are in time order. A line more than 0x%x cycles after the
// line before it starts a step. The model takes every line of the earlier
// steps as answered by then, and a testbench may hold a step back until
// that is so, moving every later line by the same number of cycles. Only
// requests inside one step overlap, so every outcome in the .rsp file is
// independent of timing. The cache starts powered up and empty, with the
// L2 at its initial contents.""" % SPACING

RESPONSE_HEADER = """\
// One expected response per line of the .req file, in the same order, hex
// fields: port id err data hit. data is zero for a write. For port 5 data is
// the ring's response data. Lines of ports 4 and 6 expect no response.
// hit is 1 where the request must be answered on the hit path (by the
// ninth edge after acceptance), 0 where it must miss or wait for a miss,
// and 2 where timing or the number of staging lines decides. Every value
// holds for one, two and three staging lines per bank."""


def write_scenario(directory, scenario):
    requests, responses = scenario.lines()
    for suffix, header, body in ((".req", REQUEST_HEADER, requests),
                                 (".rsp", RESPONSE_HEADER, responses)):
        name = scenario.name + suffix
        text = [generated_line()] + banner(name, scenario.title) + header.splitlines() + body
        (directory / name).write_text("\n".join(text) + "\n")


# ---------------------------------------------------------------------------
# SEC-DED vectors
# ---------------------------------------------------------------------------

SECDED_HEADER = """\
// One vector per line, one hex number of 120 bits in fields split by '_':
//   [119:116] number of codeword bits inverted (0 to 3)
//   [115:84]  data word
//   [83:76]   7-bit field that the encoder must give for the data word
//   [75:36]   39-bit codeword read back, bit 0 p and bit k position k
//   [35:4]    data that the decoder must return
//   [3:0]     flags, bit 0 corrected and bit 1 uncorrectable
// The decoder's inputs are the data and field split from the codeword."""


def vector_line(flips, data, errors):
    field = secded.encode(data)
    word = secded.codeword(data, field)
    for bit in errors:
        word ^= 1 << bit
    read_data, read_field = secded.split_codeword(word)
    out, corrected, uncorrectable = secded.decode(read_data, read_field)
    flags = int(corrected) | int(uncorrectable) << 1
    return "%x_%08x_%02x_%010x_%08x_%x" % (flips, data, field, word, out, flags)


def secded_vectors():
    rng = random.Random(0x5EC0DED)
    lines = []
    width = secded.CODEWORD_BITS

    exhaustive = [0x00000000, 0xFFFFFFFF, rng.getrandbits(32), rng.getrandbits(32)]
    for data in exhaustive:
        lines.append(vector_line(0, data, ()))
        for bit in range(width):
            lines.append(vector_line(1, data, (bit,)))
        for first in range(width):
            for second in range(first + 1, width):
                lines.append(vector_line(2, data, (first, second)))

    for bit in range(secded.DATA_BITS):
        lines.append(vector_line(0, 1 << bit, ()))

    for _ in range(512):
        data = rng.getrandbits(32)
        lines.append(vector_line(0, data, ()))
        lines.append(vector_line(1, data, (rng.randrange(width),)))
        lines.append(vector_line(2, data, tuple(rng.sample(range(width), 2))))

    # Three inverted bits reach every branch of the decoder, including a
    # syndrome beyond position 38, so the vectors pin the decoding rule.
    for _ in range(256):
        data = rng.getrandbits(32)
        lines.append(vector_line(3, data, tuple(rng.sample(range(width), 3))))
    return lines


def write_secded(directory):
    text = ([generated_line()] + banner("secded.hex", "SEC-DED encoder and decoder vectors")
            + SECDED_HEADER.splitlines() + secded_vectors())
    (directory / "secded.hex").write_text("\n".join(text) + "\n")


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

def address(bank, set_number, tag, beat=0):
    return rm.compose(tag, set_number, bank, beat)


def expect(result, hit=None, err=None):
    if hit is not None and result["hit"] != hit:
        raise CaseError("expected hit %d, model gives %d" % (hit, result["hit"]))
    if err is not None and result["err"] != err:
        raise CaseError("expected err %d, model gives %d" % (err, result["err"]))
    return result


def fill_set(scenario, port, bank, set_number, tags):
    for tag in tags:
        expect(scenario.read(port, address(bank, set_number, tag)), hit=HIT_NO)


def workload_hits():
    scenario = Scenario("workload_hits", "four-port hit and fill workload")
    rng = random.Random(1)
    banks = [0, 2, 4, 6]
    hot_tags = [0x0A0000 + 0x100 * port for port in range(REQUEST_PORTS)]
    cold_tags = [0x0C0000 + 0x100 * port for port in range(REQUEST_PORTS)]

    requests = []
    for port, bank in enumerate(banks):
        for line in range(8):
            requests.append((line, port, 0, address(bank, line, hot_tags[port] + line), 0))
    for result in scenario.burst(requests):
        expect(result, hit=HIT_NO)

    # Each burst gives every port 28 hits on its eight hot lines and four
    # cold misses, one per cold set. A cold set sees a new line every fourth
    # burst, so its fifth line evicts and the sixth visit reads back the
    # first line after its write-back.
    visits = [0, 1, 2, 3, 4, 0]
    for burst in range(24):
        requests = []
        cold = []
        for port, bank in enumerate(banks):
            for position in range(32):
                if position % 8 == 4:
                    slot = position // 8
                    set_number = 8 + (4 * burst + slot) % 16
                    visit = burst // 4
                    tag = cold_tags[port] + 0x10 * visits[visit] + set_number
                    write = int(slot % 2 == 1 and visit < 5)
                    where = address(bank, set_number, tag, slot)
                    cold.append(len(requests))
                else:
                    line = (burst * 7 + position * 3) % 8
                    write = int(position % 4 == 1)
                    where = address(bank, line, hot_tags[port] + line, position % 4)
                requests.append((position, port, write, where, rng.getrandbits(128)))
        results = scenario.burst(requests)
        for index, result in enumerate(results):
            expect(result, hit=HIT_NO if index in cold else HIT_YES)
    return scenario


def plru_order():
    scenario = Scenario("plru_order", "pseudo-LRU victim order without hints")
    bank, set_number = 3, 5
    tags = [0x1A000 + n for n in range(16)]

    # Empty set fills in way order 0, 2, 1, 3
    fill_set(scenario, 0, bank, set_number, tags[0:4])

    # Touch orders, each followed by a miss and reads of the survivors
    resident = list(tags[0:4])
    fresh = iter(tags[4:])
    for order in ((0, 1, 2, 3), (3, 2, 1, 0), (1, 3, 0, 2), (2, 0, 3, 1), (0, 0, 3, 3)):
        for index in order:
            expect(scenario.read(1, address(bank, set_number, resident[index], index % 4)), hit=HIT_YES)
        tag = next(fresh)
        expect(scenario.read(2, address(bank, set_number, tag)), hit=HIT_NO)
        survivors = [t for t in resident if scenario_resident(scenario, bank, set_number, t)]
        if len(survivors) != 3:
            raise CaseError("a miss must evict exactly one line")
        for t in survivors:
            expect(scenario.read(3, address(bank, set_number, t, 1)), hit=HIT_YES)
        resident = survivors + [tag]

    # A free way goes first even where the tree points at a valid one
    other = 6
    fill_set(scenario, 0, bank, other, tags[8:10])
    expect(scenario.read(1, address(bank, other, tags[8])), hit=HIT_YES)
    expect(scenario.read(1, address(bank, other, tags[9])), hit=HIT_YES)
    expect(scenario.read(1, address(bank, other, tags[10])), hit=HIT_NO)
    for tag in tags[8:11]:
        expect(scenario.read(2, address(bank, other, tag, 3)), hit=HIT_YES)
    return scenario


def scenario_resident(scenario, bank, set_number, tag):
    return scenario.resident(address(bank, set_number, tag))


def plru_hints():
    scenario = Scenario("plru_hints", "pseudo-LRU victim order with resume hints")
    bank, set_number = 5, 17
    t = [0x15000 + n for n in range(12)]

    def at(tag, beat=0):
        return address(bank, set_number, tag, beat)

    def survivors(tags, gone, port=2):
        if scenario_resident(scenario, bank, set_number, gone):
            raise CaseError("wrong victim")
        for tag in tags:
            expect(scenario.read(port, at(tag, 2)), hit=HIT_YES)

    # Ways 0 to 3 hold t0, t2, t1, t3 and the tree points at way 0
    fill_set(scenario, 1, bank, set_number, t[0:4])

    # Way 0 hinted: the walk stays in the lower pair and takes way 1
    scenario.hint(at(t[0]))
    expect(scenario.read(1, at(t[4])), hit=HIT_NO)
    survivors((t[0], t[1], t[3]), t[2])

    # Three ways hinted: the fourth goes, although the tree points at way 1
    for tag in (t[0], t[3], t[4]):
        scenario.hint(at(tag))
    expect(scenario.read(1, at(t[5])), hit=HIT_NO)
    survivors((t[0], t[3], t[4]), t[1])

    # Every way hinted: the tree alone decides
    for tag in (t[0], t[3], t[4], t[5]):
        scenario.hint(at(tag))
    expect(scenario.read(1, at(t[6])), hit=HIT_NO)
    if scenario_resident(scenario, bank, set_number, t[5]):
        raise CaseError("wrong victim")

    # A hint for a line that is not resident leaves it unhinted after its
    # fill, so the next miss takes it rather than the tree's way 0
    scenario.hint(at(t[7]))
    expect(scenario.read(1, at(t[7])), hit=HIT_NO)
    expect(scenario.read(1, at(t[8])), hit=HIT_NO)
    survivors((t[0], t[3], t[4]), t[7])

    # A hit clears the hint, so the line can go once the tree reaches it
    scenario.hint(at(t[0]))
    expect(scenario.read(3, at(t[0])), hit=HIT_YES)
    for tag in (t[4], t[8], t[3]):
        expect(scenario.read(3, at(tag)), hit=HIT_YES)
    expect(scenario.read(1, at(t[9])), hit=HIT_NO)
    survivors((t[4], t[8], t[3]), t[0])

    for tag in t[0:10]:
        scenario.read(0, at(tag, 3))
    return scenario


def dirty_writeback():
    scenario = Scenario("dirty_writeback", "dirty victim write-back and re-read")
    rng = random.Random(4)
    bank, set_number = 6, 40
    tags = [0x06400 + n for n in range(10)]
    fill_set(scenario, 2, bank, set_number, tags[0:4])

    written = {}
    for tag in tags[0:2]:
        for beat in range(4):
            data = rng.getrandbits(128)
            written[(tag, beat)] = data
            expect(scenario.write(2, address(bank, set_number, tag, beat), data), hit=HIT_YES)

    data = rng.getrandbits(128)
    written[(tags[4], 2)] = data
    expect(scenario.write(3, address(bank, set_number, tags[4], 2), data), hit=HIT_NO)

    for tag in tags[5:9]:
        expect(scenario.read(0, address(bank, set_number, tag)), hit=HIT_NO)

    for (tag, beat), data in sorted(written.items()):
        result = scenario.read(1, address(bank, set_number, tag, beat))
        if result["data"] != data:
            raise CaseError("written data lost")
    for tag in tags[0:2]:
        scenario.read(1, address(bank, set_number, tag, 0))
    return scenario


def write_hit_evict():
    scenario = Scenario("write_hit_evict", "write hit to a clean line, then its eviction")
    rng = random.Random(5)
    bank = 2

    # One port: the write hit comes first, the miss sees the line dirty
    set_number = 9
    tags = [0x02900 + n for n in range(6)]
    fill_set(scenario, 0, bank, set_number, tags[0:4])
    for tag in tags[1:4]:
        scenario.hint(address(bank, set_number, tag))
    data = rng.getrandbits(128)
    results = scenario.burst([
        (0, 0, 1, address(bank, set_number, tags[0], 1), data),
        (1, 0, 0, address(bank, set_number, tags[4], 0), 0),
    ])
    expect(results[0], hit=HIT_YES)
    expect(results[1], hit=HIT_NO)
    if scenario_resident(scenario, bank, set_number, tags[0]):
        raise CaseError("the written line must be the victim")
    result = expect(scenario.read(1, address(bank, set_number, tags[0], 1)), hit=HIT_NO)
    if result["data"] != data:
        raise CaseError("write hit lost in eviction")

    # Two ports in one cycle: grant order is free, the outcome is not
    set_number = 10
    tags = [0x02A00 + n for n in range(6)]
    fill_set(scenario, 2, bank, set_number, tags[0:4])
    for tag in tags[1:4]:
        scenario.hint(address(bank, set_number, tag))
    data = rng.getrandbits(128)
    scenario.burst([
        (0, 2, 1, address(bank, set_number, tags[0], 3), data),
        (0, 3, 0, address(bank, set_number, tags[4], 3), 0),
    ])
    result = scenario.read(1, address(bank, set_number, tags[0], 3))
    if result["data"] != data:
        raise CaseError("write lost")
    scenario.read(1, address(bank, set_number, tags[4], 3))
    return scenario


def two_misses_one_set():
    scenario = Scenario("two_misses_one_set", "two misses in one set with three ways hinted")
    rng = random.Random(6)
    bank = 4

    # Same port, back to back: the second miss passes over the reserved way
    set_number = 33
    tags = [0x04210 + n for n in range(8)]
    fill_set(scenario, 3, bank, set_number, tags[0:4])
    for tag in tags[1:4]:
        scenario.hint(address(bank, set_number, tag))
    scenario.burst([
        (0, 3, 0, address(bank, set_number, tags[4], 0), 0),
        (1, 3, 0, address(bank, set_number, tags[5], 1), 0),
    ])
    for tag in tags[0:6]:
        scenario.read(0, address(bank, set_number, tag, 2))

    # Write misses from two ports in one cycle
    set_number = 34
    tags = [0x04220 + n for n in range(8)]
    fill_set(scenario, 3, bank, set_number, tags[0:4])
    for tag in tags[1:4]:
        scenario.hint(address(bank, set_number, tag))
    first, second = rng.getrandbits(128), rng.getrandbits(128)
    scenario.burst([
        (0, 1, 1, address(bank, set_number, tags[4], 0), first),
        (0, 2, 1, address(bank, set_number, tags[5], 0), second),
    ])
    if scenario.read(0, address(bank, set_number, tags[4], 0))["data"] != first:
        raise CaseError("first write miss lost")
    if scenario.read(0, address(bank, set_number, tags[5], 0))["data"] != second:
        raise CaseError("second write miss lost")
    for tag in tags[0:4]:
        scenario.read(0, address(bank, set_number, tag, 0))

    # Five misses in one set: a miss with no unreserved way is held
    set_number = 35
    tags = [0x04230 + n for n in range(10)]
    scenario.burst([(n, 1, 0, address(bank, set_number, tags[n], n % 4), 0) for n in range(5)])
    for tag in tags[0:5]:
        scenario.read(2, address(bank, set_number, tag, 0))
    return scenario


def same_port_order():
    scenario = Scenario("same_port_order", "one port, one line: acceptance order")
    rng = random.Random(7)
    bank = 1

    # Four misses fill every staging line, so the read of X waits for one.
    # The write of X behind it must not pass it.
    target = address(bank, 5, 0x01500, 2)
    data = rng.getrandbits(128)
    requests = [(n, 2, 0, address(bank, n + 1, 0x01100 + n, 0), 0) for n in range(4)]
    requests += [(4, 2, 0, target, 0), (5, 2, 1, target, data), (6, 2, 0, target, 0)]
    results = scenario.burst(requests)
    if results[4]["data"] != rm.l2_initial_beat(target):
        raise CaseError("held read passed by a later write")
    if results[6]["data"] != data:
        raise CaseError("read after write on one port")
    expect(scenario.read(2, target), hit=HIT_YES)

    # Write, read, write of one missing line from one port
    target = address(bank, 9, 0x01900, 1)
    first, second = rng.getrandbits(128), rng.getrandbits(128)
    results = scenario.burst([(0, 3, 1, target, first), (1, 3, 0, target, 0), (2, 3, 1, target, second),
                              (3, 3, 0, target, 0)])
    if results[1]["data"] != first or results[3]["data"] != second:
        raise CaseError("one-port order broken")

    # Read, write, read of one resident line, back to back
    target = address(bank, 9, 0x01900, 3)
    third = rng.getrandbits(128)
    results = scenario.burst([(0, 0, 0, target, 0), (1, 0, 1, target, third), (2, 0, 0, target, 0)])
    for result in results:
        expect(result, hit=HIT_YES)
    if results[2]["data"] != third:
        raise CaseError("one-port order broken on a hit")
    return scenario


def mark_per_line():
    scenario = Scenario("mark_per_line", "dirty marks of many lines, then evictions")
    rng = random.Random(8)
    bank = 7
    sets = range(16)
    tag_of = {(set_number, n): 0x07000 + 0x10 * n + set_number for set_number in sets for n in range(5)}

    for n in range(4):
        scenario.burst([(index, n, 0, address(bank, set_number, tag_of[(set_number, n)]), 0)
                        for index, set_number in enumerate(sets)])

    # 64 write hits to clean lines back to back: every one needs a mark
    written = {}
    requests = []
    for n in range(4):
        for set_number in sets:
            data = rng.getrandbits(128)
            where = address(bank, set_number, tag_of[(set_number, n)], n)
            written[where] = data
            requests.append((len(requests), 0, 1, where, data))
    for result in scenario.burst(requests):
        expect(result, hit=HIT_YES)

    results = scenario.burst([(index, 1, 0, address(bank, set_number, tag_of[(set_number, 4)]), 0)
                              for index, set_number in enumerate(sets)])
    for result in results:
        expect(result, hit=HIT_NO)

    for where, data in written.items():
        if scenario.read(2, where)["data"] != data:
            raise CaseError("dirty mark lost")
    return scenario


def victim_write_race():
    scenario = Scenario("victim_write_race", "write to a chosen victim before its invalidation")
    rng = random.Random(9)
    bank = 0

    # The miss on port 0 picks the line at way 0; port 1 writes that line
    # from 0 to 7 cycles later. A write granted before the invalidating tag
    # write hits and goes into the write-back; a later one misses.
    for delay in range(8):
        for dirty in (False, True):
            set_number = 20 + 2 * delay + int(dirty)
            tags = [0x00800 + 0x10 * set_number + n for n in range(5)]
            fill_set(scenario, 2, bank, set_number, tags[0:4])
            if dirty:
                expect(scenario.write(2, address(bank, set_number, tags[0], 0), rng.getrandbits(128)),
                       hit=HIT_YES)
                for tag in tags[1:4]:
                    expect(scenario.read(3, address(bank, set_number, tag, 0)), hit=HIT_YES)
            data = rng.getrandbits(128)
            scenario.burst([
                (0, 0, 0, address(bank, set_number, tags[4], 0), 0),
                (delay, 1, 1, address(bank, set_number, tags[0], 1), data),
            ])
            if scenario.read(2, address(bank, set_number, tags[0], 1))["data"] != data:
                raise CaseError("write to the victim lost")
            for tag in tags:
                scenario.read(3, address(bank, set_number, tag, 0))
    return scenario


def pending_after_fill():
    scenario = Scenario("pending_after_fill", "held requests of a filled line, then new hits")
    rng = random.Random(10)
    bank, set_number = 2, 50
    tag = 0x03200
    data = rng.getrandbits(128)
    line = [address(bank, set_number, tag, beat) for beat in range(4)]

    results = scenario.burst([
        (0, 0, 0, line[0], 0),
        (1, 0, 1, line[0], data),
        (2, 0, 0, line[0], 0),
        (1, 1, 0, line[1], 0),
        (2, 2, 0, line[2], 0),
        (3, 3, 0, line[3], 0),
        (5, 1, 0, line[1], 0),
        (6, 3, 0, line[3], 0),
    ])
    if results[2]["data"] != data:
        raise CaseError("held read before the held write")

    results = scenario.burst([(0, port, 0, line[port], 0) for port in range(REQUEST_PORTS)])
    for result in results:
        expect(result, hit=HIT_YES)
    results = scenario.burst([(0, port, 0, line[0], 0) for port in range(REQUEST_PORTS)])
    for result in results:
        expect(result, hit=HIT_YES)
    return scenario


def tag_parity():
    scenario = Scenario("tag_parity", "tag parity error in a set until the next walk")
    rng = random.Random(11)
    bank = 6
    inject = rm.INJECT_TAG_PARITY | bank << 4 | 1 << 8

    # The fill of B writes its tag with bad parity
    set_number = 12
    a = address(bank, set_number, 0x06C00, 1)
    b = address(bank, set_number, 0x06C01, 0)
    c = address(bank, set_number, 0x06C02, 2)
    first = rng.getrandbits(128)
    expect(scenario.read(0, a), hit=HIT_NO)
    expect(scenario.write(0, a, first), hit=HIT_YES)
    scenario.ring_write(rm.REG_INJECT, inject)
    expect(scenario.read(1, b), hit=HIT_NO, err=1)
    scenario.ring_read(rm.REG_INJECT)
    scenario.ring_read(rm.REG_TAG_ERR)
    scenario.ring_read(rm.REG_ERR_STATUS)

    # Every request to the set is answered with an error
    expect(scenario.read(2, a), hit=HIT_YES, err=1)
    expect(scenario.write(2, a, rng.getrandbits(128)), hit=HIT_YES, err=1)
    expect(scenario.read(3, c), hit=HIT_YES, err=1)
    expect(scenario.read(3, b), hit=HIT_YES, err=1)
    scenario.hint(a)
    expect(scenario.read(2, a), hit=HIT_YES, err=1)

    # Other sets of the bank work
    d = address(bank, set_number + 1, 0x06C00, 0)
    expect(scenario.read(1, d), hit=HIT_NO, err=0)
    expect(scenario.read(1, d), hit=HIT_YES, err=0)

    # A write miss whose tag takes the error: never written back
    e = address(bank, 20, 0x06D00, 3)
    scenario.ring_write(rm.REG_INJECT, inject)
    expect(scenario.write(0, e, rng.getrandbits(128)), hit=HIT_NO, err=1)
    scenario.ring_read(rm.REG_TAG_ERR)

    # The walk of a power cycle clears the error; A went back with its
    # first write, E's line kept its L2 data
    scenario.power_cycle()
    scenario.ring_read(rm.REG_TAG_ERR)
    if expect(scenario.read(0, a), hit=HIT_NO, err=0)["data"] != first:
        raise CaseError("dirty line of a good way not written back")
    expect(scenario.read(0, b), hit=HIT_NO, err=0)
    expect(scenario.read(0, c), hit=HIT_NO, err=0)
    if expect(scenario.read(0, e), hit=HIT_NO, err=0)["data"] != rm.l2_initial_beat(e):
        raise CaseError("way in error written back")
    return scenario


def ecc_errors():
    scenario = Scenario("ecc_errors", "injected data errors, poison and error records")
    rng = random.Random(12)
    bank, set_number = 3, 3
    a0 = address(bank, set_number, 0x13000, 0)
    a1 = address(bank, set_number, 0x13000, 1)
    single = rm.INJECT_ONE_BIT | bank << 4 | 1 << 8
    double = rm.INJECT_TWO_BITS | bank << 4 | 1 << 8

    # One bit: corrected on every read and counted each time
    expect(scenario.read(0, a0), hit=HIT_NO)
    scenario.ring_write(rm.REG_INJECT, single)
    first = rng.getrandbits(128)
    expect(scenario.write(0, a0, first), hit=HIT_YES, err=0)
    scenario.ring_read(rm.REG_INJECT)
    if expect(scenario.read(1, a0), hit=HIT_YES, err=0)["data"] != first:
        raise CaseError("single error not corrected")
    scenario.ring_read(rm.REG_CORR_COUNT)
    expect(scenario.read(1, a0), hit=HIT_YES, err=0)
    scenario.ring_read(rm.REG_CORR_COUNT)
    scenario.ring_write(rm.REG_CORR_COUNT, 0)
    scenario.ring_read(rm.REG_CORR_COUNT)

    # Two bits: returned as read with an error, address recorded
    scenario.ring_write(rm.REG_INJECT, double)
    second = rng.getrandbits(128)
    expect(scenario.write(2, a1, second), hit=HIT_YES, err=0)
    expect(scenario.read(2, a1), hit=HIT_YES, err=1)
    scenario.ring_read(rm.REG_ERR_STATUS)
    scenario.ring_read(rm.REG_ERR_ADDR_LO)
    scenario.ring_read(rm.REG_ERR_ADDR_HI)
    scenario.ring_write(rm.REG_ERR_STATUS, 0x1F)

    # Eviction poisons the bad beat in the L2; the refill returns it
    # poisoned, and the corrected beat comes back clean
    for n in range(4):
        expect(scenario.read(3, address(bank, set_number, 0x13100 + n, 2)), hit=HIT_NO)
    expect(scenario.read(1, a1), hit=HIT_NO, err=1)
    scenario.ring_read(rm.REG_ERR_STATUS)
    if expect(scenario.read(1, a0), hit=HIT_YES, err=0)["data"] != first:
        raise CaseError("corrected beat not written back")

    # A write replaces the poisoned beat
    third = rng.getrandbits(128)
    expect(scenario.write(1, a1, third), hit=HIT_YES, err=0)
    if expect(scenario.read(1, a1), hit=HIT_YES, err=0)["data"] != third:
        raise CaseError("write over a poisoned beat")

    # Kind 0 clears arm at once
    scenario.ring_write(rm.REG_INJECT, bank << 4 | 1 << 8)
    scenario.ring_read(rm.REG_INJECT)
    scenario.ring_read(rm.REG_ID)
    return scenario


def power_cycle():
    scenario = Scenario("power_cycle", "dirty lines survive a power cycle through the L2")
    rng = random.Random(13)
    written = {}
    for port in range(REQUEST_PORTS):
        requests = []
        for index in range(8):
            bank = (port + index) % rm.BANKS
            where = address(bank, 8 * port + index, 0x1F000 + index, index % 4)
            data = rng.getrandbits(128)
            written[where] = data
            requests.append((index, port, 1, where, data))
        scenario.burst(requests)
    for where in list(written)[:8]:
        scenario.hint(where)
    scenario.ring_read(rm.REG_STATUS)
    scenario.power_cycle()
    scenario.ring_read(rm.REG_STATUS)
    for where, data in written.items():
        if expect(scenario.read(0, where), hit=HIT_NO)["data"] != data:
            raise CaseError("dirty data lost in a power cycle")
    return scenario


SCENARIOS = (
    workload_hits,
    plru_order,
    plru_hints,
    dirty_writeback,
    write_hit_evict,
    two_misses_one_set,
    same_port_order,
    mark_per_line,
    victim_write_race,
    pending_after_fill,
    tag_parity,
    ecc_errors,
    power_cycle,
)


def main(argv):
    parser = argparse.ArgumentParser(description="write the directed cases")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--only", action="append", default=[])
    arguments = parser.parse_args(argv)

    arguments.directory.mkdir(parents=True, exist_ok=True)
    if not arguments.only or "secded" in arguments.only:
        write_secded(arguments.directory)
    for build in SCENARIOS:
        if arguments.only and build.__name__ not in arguments.only:
            continue
        write_scenario(arguments.directory, build())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
