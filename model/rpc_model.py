# ===========================================================================
# rpc_model.py : transaction-level reference model of the cache
# ===========================================================================

import copy
from collections import deque
from dataclasses import dataclass, field

import plru
import secded

BANKS = 8
SETS = 64
WAYS = 4
BEATS = 4
WORDS = 4
MISS_ENTRIES = 4
STAGING_LINES = 1
STAGING_CHOICES = (1, 2, 3)

ADDRESS_BITS = 40
TAG_BITS = 25
LINE_BITS = 34
MASK32 = (1 << 32) - 1
BEAT_MASK = (1 << 128) - 1

POISON_COPIES = 4
POISON_VOTE = 2

# Register map
REG_ID = 0x00
REG_STATUS = 0x01
REG_BIST_CTRL = 0x02
REG_ERR_STATUS = 0x03
REG_ERR_ADDR_LO = 0x04
REG_ERR_ADDR_HI = 0x05
REG_CORR_COUNT = 0x06
REG_INJECT = 0x07
REG_TAG_ERR = 0x08
REG_BIST_RESULT = 0x10

ID_VALUE = 0x52504301

ERR_UNCORRECTABLE = 1 << 0
ERR_POISONED = 1 << 1
ERR_TAG_PARITY = 1 << 2
ERR_AXI_READ = 1 << 3
ERR_AXI_WRITE = 1 << 4

STATE_OFF = 0
STATE_READY = 3

INJECT_NONE = 0
INJECT_ONE_BIT = 1
INJECT_TWO_BITS = 2
INJECT_TAG_PARITY = 3

# Injected data errors invert these bits of payload word 0.
INJECT_FLIPS = {INJECT_ONE_BIT: 0x1, INJECT_TWO_BITS: 0x3}

BIST_DONE = 1 << 16


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Address map
# ---------------------------------------------------------------------------

def beat_index(address):
    return address >> 4 & 0x3


def bank_index(address):
    return address >> 6 & 0x7


def set_index(address):
    return address >> 9 & 0x3F


def tag_value(address):
    return address >> 15 & ((1 << TAG_BITS) - 1)


def line_number(address):
    return address >> 6 & ((1 << LINE_BITS) - 1)


def line_base(address):
    return address & ((1 << ADDRESS_BITS) - 1) & ~0x3F


def compose(tag, set_number, bank, beat=0):
    return tag << 15 | set_number << 9 | bank << 6 | beat << 4


# ---------------------------------------------------------------------------
# Beats and the L2
# ---------------------------------------------------------------------------

def words_of(beat):
    return [beat >> 32 * word & MASK32 for word in range(WORDS)]


def beat_from(words):
    value = 0
    for word, data in enumerate(words):
        value |= (data & MASK32) << 32 * word
    return value


def l2_word(address, word):
    return ((address >> 4) * 2654435761 + word * 2246822519) & MASK32


def l2_initial_beat(address):
    return beat_from(l2_word(address & ~0xF, word) for word in range(WORDS))


class L2:
    def __init__(self):
        self.beats = {}
        self.read_errors = set()
        self.write_errors = set()
        self.log = []

    def read_beat(self, address):
        address &= ~0xF
        return self.beats.get(address, (l2_initial_beat(address), False))

    def read_line(self, base):
        self.log.append(("read", base))
        beats = [self.read_beat(base + 16 * beat) for beat in range(BEATS)]
        return beats, base in self.read_errors

    def write_line(self, base, beats):
        self.log.append(("write", base, tuple(beats)))
        for beat, (data, poison) in enumerate(beats):
            self.beats[base + 16 * beat] = (data, poison)
        return base not in self.write_errors

    def writes(self):
        return [entry for entry in self.log if entry[0] == "write"]


# ---------------------------------------------------------------------------
# Requests, responses and bank state
# ---------------------------------------------------------------------------

@dataclass
class Request:
    port: int
    write: int
    address: int
    wdata: int = 0
    id: int = 0
    number: int = -1

    @property
    def bank(self):
        return bank_index(self.address)

    @property
    def set(self):
        return set_index(self.address)

    @property
    def tag(self):
        return tag_value(self.address)

    @property
    def beat(self):
        return beat_index(self.address)

    @property
    def line(self):
        return line_number(self.address)


@dataclass
class Response:
    port: int
    id: int
    write: int
    err: int
    data: int
    hit: bool


def _blank_beats(value):
    return [[value] * WORDS for _ in range(BEATS)]


@dataclass
class Way:
    tag: int = 0
    valid: bool = False
    dirty: bool = False
    mark: bool = False
    parity_bad: bool = False
    hint: bool = False
    data: list = field(default_factory=lambda: _blank_beats(0))
    check: list = field(default_factory=lambda: _blank_beats(0))
    poison: list = field(default_factory=lambda: [0] * BEATS)

    @property
    def is_dirty(self):
        return self.dirty or self.mark


@dataclass
class CacheSet:
    ways: list = field(default_factory=lambda: [Way() for _ in range(WAYS)])
    lru: int = 0

    def bad_parity(self):
        return any(way.parity_bad for way in self.ways)

    def find(self, tag):
        for number, way in enumerate(self.ways):
            if way.valid and way.tag == tag:
                return number
        return None


@dataclass
class MissEntry:
    request: Request
    set: int
    way: int
    victim_valid: bool
    victim_tag: int
    victim_dirty: bool
    evicted: bool = False


class Bank:
    def __init__(self, number):
        self.number = number
        self.sets = [CacheSet() for _ in range(SETS)]
        self.entries = []
        self.held = {}
        self.waiting = deque()
        self.tag_err = False

    def entry_for_line(self, line):
        for entry in self.entries:
            if entry.request.line == line:
                return entry
        return None

    def victim_entry(self, set_number, way):
        for entry in self.entries:
            if entry.set == set_number and entry.way == way and not entry.evicted:
                return entry
        return None

    def reserved(self, set_number):
        ways = [False] * WAYS
        for entry in self.entries:
            if entry.set == set_number:
                ways[entry.way] = True
        return ways

    def pending(self, line):
        return self.entry_for_line(line) is not None or bool(self.held.get(line))


# ---------------------------------------------------------------------------
# Cache
# ---------------------------------------------------------------------------

RACE_BEFORE = 0
RACE_AFTER = 1


def first_choice(kind, count):
    return 0


class Cache:
    def __init__(self, powered=True, staging_lines=STAGING_LINES):
        self.staging_lines = staging_lines
        self.l2 = L2()
        self.banks = [Bank(number) for number in range(BANKS)]
        self.state = STATE_READY if powered else STATE_OFF
        self.corr_count = 0
        self.err_status = 0
        self.err_address = 0
        self.inject_kind = 0
        self.inject_bank = 0
        self.inject_arm = False
        self.bist_bank = 0
        self.bist_result = [0] * BANKS
        self.answers = {}
        self.order = []
        self.next_number = 0
        self.choose = first_choice

    # A copy that shares every set outside the given (bank, set) keys, for
    # trying the orders of one burst. Only those sets, the bank queues, the
    # L2 and the registers can change in a burst.

    def clone(self, touched):
        other = copy.copy(self)
        other.l2 = copy.copy(self.l2)
        other.l2.beats = dict(self.l2.beats)
        other.l2.log = list(self.l2.log)
        other.answers = dict(self.answers)
        other.order = list(self.order)
        other.bist_result = list(self.bist_result)
        other.banks = list(self.banks)
        for number in {bank for bank, _ in touched}:
            bank = copy.copy(self.banks[number])
            bank.sets = list(bank.sets)
            for key in touched:
                if key[0] == number:
                    bank.sets[key[1]] = copy.deepcopy(bank.sets[key[1]])
            bank.entries = [copy.copy(entry) for entry in bank.entries]
            bank.held = {line: deque(queue) for line, queue in bank.held.items()}
            bank.waiting = deque(bank.waiting)
            other.banks[number] = bank
        return other

    # Request flow
    #
    # accept() runs the TD stage of a new request. A hit is answered at
    # once, a request to a pending line is held, and a miss takes an entry
    # and a way or waits for one. drain() then completes the open misses
    # one at a time, and request() does both for one request.

    def request(self, port, write, address, wdata=0, id=0):
        request = self.accept(port, write, address, wdata, id)
        self.drain()
        return self.answers[request.number]

    def accept(self, port, write, address, wdata=0, id=0):
        if self.state != STATE_READY:
            raise ModelError("request while the cache is not ready")
        request = Request(port, int(bool(write)), address & ((1 << ADDRESS_BITS) - 1),
                          wdata & BEAT_MASK if write else 0, id, self.next_number)
        self.next_number += 1
        bank = self.banks[request.bank]

        if bank.pending(request.line):
            bank.held.setdefault(request.line, deque()).append(request)
            return request
        if self._lookup(request, held=False) == "wait":
            bank.held.setdefault(request.line, deque()).append(request)
            bank.waiting.append(request.line)
        return request

    def drain(self):
        while True:
            entries = self.open_entries()
            if not entries:
                break
            keys = [(entry.request.bank, entry.set) for entry in entries]
            index = 0
            if len(set(keys)) != len(keys):
                index = self.choose("fill", len(entries))
            self._complete(entries[index])
        self._copy_marks()

    def open_entries(self):
        return [entry for bank in self.banks for entry in bank.entries]

    # TD stage

    def _lookup(self, request, held):
        bank = self.banks[request.bank]
        cache_set = bank.sets[request.set]

        if cache_set.bad_parity():
            self._tag_error(bank)
            self._answer(request, err=1, data=0, hit=not held)
            return "answered"

        way = cache_set.find(request.tag)
        if way is not None:
            entry = bank.victim_entry(request.set, way)
            if entry is not None and self.choose("race", 2) == RACE_AFTER:
                self._evict(bank, entry)
                way = None
        if way is not None:
            self._hit(bank, request, way, hit=not held)
            return "answered"

        return self._allocate(bank, request)

    def _hit(self, bank, request, way_number, hit):
        cache_set = bank.sets[request.set]
        way = cache_set.ways[way_number]
        cache_set.lru = plru.touch(cache_set.lru, way_number)
        way.hint = False

        # A write to a chosen victim goes into the entry's dirty flag,
        # because the victim's mark dies with its invalidation.
        if request.write:
            self._store_port_beat(bank, way, request)
            entry = bank.victim_entry(request.set, way_number)
            if entry is not None:
                entry.victim_dirty = True
            elif not way.is_dirty:
                way.mark = True
            self._answer(request, err=0, data=0, hit=hit)
            return

        data, corrected, uncorrectable = self._read_beat(way, request.beat)
        poisoned = self._poisoned(way, request.beat)
        self._count_corrected(corrected)
        if uncorrectable or poisoned:
            self.err_address = request.address & ~0xF
            if uncorrectable:
                self.err_status |= ERR_UNCORRECTABLE
            if poisoned:
                self.err_status |= ERR_POISONED
        self._answer(request, err=int(uncorrectable or poisoned), data=data, hit=hit)

    def _allocate(self, bank, request):
        if len(bank.entries) >= min(MISS_ENTRIES, self.staging_lines):
            return "wait"
        cache_set = bank.sets[request.set]
        way_number = plru.victim(
            cache_set.lru,
            [way.valid for way in cache_set.ways],
            [way.hint for way in cache_set.ways],
            bank.reserved(request.set),
        )
        if way_number is None:
            return "wait"

        way = cache_set.ways[way_number]
        bank.entries.append(MissEntry(
            request=request,
            set=request.set,
            way=way_number,
            victim_valid=way.valid,
            victim_tag=way.tag,
            victim_dirty=way.valid and way.is_dirty,
        ))
        cache_set.lru = plru.touch(cache_set.lru, way_number)
        return "miss"

    # Miss sequence

    def _evict(self, bank, entry):
        if entry.evicted:
            return
        entry.evicted = True
        way = bank.sets[entry.set].ways[entry.way]
        if not entry.victim_valid:
            return
        if not way.valid or way.tag != entry.victim_tag:
            raise ModelError("victim changed before its invalidation")

        way.valid = False
        way.hint = False
        way.mark = False
        way.dirty = False
        if entry.victim_dirty and not way.parity_bad:
            beats = [self._write_back_beat(way, beat) for beat in range(BEATS)]
            base = compose(entry.victim_tag, entry.set, bank.number)
            if not self.l2.write_line(base, beats):
                self.err_status |= ERR_AXI_WRITE

    def _complete(self, entry):
        request = entry.request
        bank = self.banks[request.bank]
        self._evict(bank, entry)

        beats, read_error = self.l2.read_line(line_base(request.address))
        if read_error:
            self.err_status |= ERR_AXI_READ
        way = bank.sets[entry.set].ways[entry.way]
        for beat, (data, poison) in enumerate(beats):
            self._store_beat(way, beat, data, poison or read_error)

        way.tag = request.tag
        way.valid = True
        way.dirty = bool(request.write)
        way.mark = False
        way.hint = False
        way.parity_bad = self._tag_write_error(bank)
        bank.entries.remove(entry)

        self._replay_miss(bank, entry)
        self._retry_line(bank, request.line)

        # Requests held for an entry, a staging line or a way retry in
        # acceptance order, and the order is free only within one set.
        remaining = list(bank.waiting)
        while remaining:
            sets = [bank.held[line][0].set for line in remaining]
            index = 0
            if len(set(sets)) != len(sets):
                index = self.choose("retry", len(remaining))
            self._retry_line(bank, remaining.pop(index))

    # A write miss is not merged into the fill. Its replay writes the beat
    # as a write hit, so an injection armed for a write hit acts there.

    def _replay_miss(self, bank, entry):
        request = entry.request
        cache_set = bank.sets[entry.set]
        if cache_set.bad_parity():
            self._tag_error(bank)
            self._answer(request, err=1, data=0, hit=False)
            return
        self._hit(bank, request, entry.way, hit=False)

    def _retry_line(self, bank, line):
        queue = bank.held.get(line)
        while queue and bank.entry_for_line(line) is None:
            request = queue.popleft()
            outcome = self._lookup(request, held=True)
            if outcome == "wait":
                queue.appendleft(request)
                if line not in bank.waiting:
                    bank.waiting.append(line)
                return
            if line in bank.waiting:
                bank.waiting.remove(line)
        if not queue:
            bank.held.pop(line, None)

    def _copy_marks(self):
        for bank in self.banks:
            for cache_set in bank.sets:
                for way in cache_set.ways:
                    if way.valid and way.mark and not way.parity_bad:
                        way.dirty = True
                        way.mark = False
                        if self._tag_write_error(bank):
                            way.parity_bad = True

    # Beats

    def _store_beat(self, way, beat, data, poison):
        words = words_of(data)
        way.data[beat] = words
        way.check[beat] = [secded.encode(word) for word in words]
        way.poison[beat] = (1 << POISON_COPIES) - 1 if poison else 0

    def _store_port_beat(self, bank, way, request):
        self._store_beat(way, request.beat, request.wdata, False)
        kind = self._take_inject(bank, (INJECT_ONE_BIT, INJECT_TWO_BITS))
        if kind:
            way.data[request.beat][0] ^= INJECT_FLIPS[kind]

    def _read_beat(self, way, beat):
        words = []
        corrected = 0
        uncorrectable = False
        for word in range(WORDS):
            data, fixed, bad = secded.decode(way.data[beat][word], way.check[beat][word])
            words.append(data)
            corrected += int(fixed)
            uncorrectable |= bad
        return beat_from(words), corrected, uncorrectable

    def _poisoned(self, way, beat):
        return bin(way.poison[beat]).count("1") >= POISON_VOTE

    def _write_back_beat(self, way, beat):
        data, _, uncorrectable = self._read_beat(way, beat)
        return data, uncorrectable or self._poisoned(way, beat)

    # Errors and injection

    def _answer(self, request, err, data, hit):
        if request.number in self.answers:
            raise ModelError("request answered twice")
        self.answers[request.number] = Response(
            request.port, request.id, request.write, err, 0 if request.write else data, hit)
        self.order.append(request.number)

    def _count_corrected(self, count):
        self.corr_count = min(self.corr_count + count, 0xFFFF)

    def _tag_error(self, bank):
        bank.tag_err = True
        self.err_status |= ERR_TAG_PARITY

    def _take_inject(self, bank, kinds):
        if self.inject_arm and self.inject_bank == bank.number and self.inject_kind in kinds:
            self.inject_arm = False
            return self.inject_kind
        return 0

    def _tag_write_error(self, bank):
        return bool(self._take_inject(bank, (INJECT_TAG_PARITY,)))

    # Upsets for tests: flip one stored bit of a resident line

    def _resident_way(self, address):
        bank = self.banks[bank_index(address)]
        cache_set = bank.sets[set_index(address)]
        way = cache_set.find(tag_value(address))
        if way is None:
            raise ModelError("line is not resident")
        return cache_set.ways[way]

    def upset_codeword(self, address, word, bit):
        way = self._resident_way(address)
        beat = beat_index(address)
        vector = secded.codeword(way.data[beat][word], way.check[beat][word]) ^ (1 << bit)
        way.data[beat][word], way.check[beat][word] = secded.split_codeword(vector)

    def upset_poison(self, address, copy):
        way = self._resident_way(address)
        way.poison[beat_index(address)] ^= 1 << copy

    # Hints

    def hint(self, line):
        if self.state != STATE_READY:
            return
        bank = self.banks[line & 0x7]
        cache_set = bank.sets[line >> 3 & 0x3F]
        if cache_set.bad_parity():
            self._tag_error(bank)
            return
        way = cache_set.find(line >> 9 & ((1 << TAG_BITS) - 1))
        if way is not None:
            cache_set.ways[way].hint = True

    # Walk, flush, power and reset

    def walk(self, bank):
        bank.sets = [CacheSet() for _ in range(SETS)]
        bank.tag_err = False

    def flush(self, bank):
        for set_number, cache_set in enumerate(bank.sets):
            for way in cache_set.ways:
                if way.valid and way.is_dirty and not way.parity_bad:
                    beats = [self._write_back_beat(way, beat) for beat in range(BEATS)]
                    if not self.l2.write_line(compose(way.tag, set_number, bank.number), beats):
                        self.err_status |= ERR_AXI_WRITE
                    way.valid = False
                    way.dirty = False
                    way.mark = False
                    way.hint = False

    def power_down(self):
        self.drain()
        for bank in self.banks:
            self.flush(bank)
        self.banks = [Bank(number) for number in range(BANKS)]
        self.state = STATE_OFF

    def power_up(self):
        if self.state != STATE_OFF:
            raise ModelError("power-up from a state other than off")
        self.banks = [Bank(number) for number in range(BANKS)]
        for bank in self.banks:
            self.walk(bank)
        self.state = STATE_READY

    def power_cycle(self):
        self.power_down()
        self.power_up()

    def core_reset(self):
        self.banks = [Bank(number) for number in range(BANKS)]
        self.state = STATE_OFF

    def bist(self, number):
        self.drain()
        bank = self.banks[number]
        self.flush(bank)
        self.walk(bank)
        self.bist_result[number] = BIST_DONE

    # Register ring

    def ring_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            ready = self.state == STATE_READY
            return self.state | int(ready) << 8 | int(self.state == STATE_OFF) << 9
        if address == REG_BIST_CTRL:
            return self.bist_bank
        if address == REG_ERR_STATUS:
            return self.err_status
        if address == REG_ERR_ADDR_LO:
            return self.err_address & MASK32
        if address == REG_ERR_ADDR_HI:
            return self.err_address >> 32 & 0xFF
        if address == REG_CORR_COUNT:
            return self.corr_count
        if address == REG_INJECT:
            return self.inject_kind | self.inject_bank << 4 | int(self.inject_arm) << 8
        if address == REG_TAG_ERR:
            return sum(int(bank.tag_err) << bank.number for bank in self.banks)
        if REG_BIST_RESULT <= address < REG_BIST_RESULT + BANKS:
            return self.bist_result[address - REG_BIST_RESULT]
        return 0

    def ring_write(self, address, value):
        value &= MASK32
        if address == REG_BIST_CTRL:
            self.bist_bank = value & 0x7
            if value >> 8 & 1:
                self.bist(self.bist_bank)
        elif address == REG_ERR_STATUS:
            self.err_status &= ~value
        elif address == REG_CORR_COUNT:
            self.corr_count = 0
        elif address == REG_INJECT:
            self.inject_kind = value & 0x7
            self.inject_bank = value >> 4 & 0x7
            self.inject_arm = bool(value >> 8 & 1)
            if self.inject_kind not in (INJECT_ONE_BIT, INJECT_TWO_BITS, INJECT_TAG_PARITY):
                self.inject_arm = False
        return value
