#!/usr/bin/env python3
# ============================================================================
# l2s_model.py   Transaction-level reference model and case writer
# ============================================================================
"""Reference model of one slice at the level of port transactions.

Writes the directed cases of the testbench into tests/cases/ with
`python3 model/l2s_model.py --out tests/cases`.  Each case file holds the
stimulus and, from this model, every response and outbound message that the
ports must show.  Where the specification leaves an outcome to timing that the
ports do not show, a response carries the other value that it may take.
"""

import argparse
import random
import sys
from pathlib import Path

# ============================================================================
# Encodings
# ============================================================================

OP_READ, OP_WRITE, OP_CONFIG, OP_RESERVED = 0, 1, 2, 3
ST_DATA, ST_ACK, ST_DONE, ST_ERROR = 0, 1, 2, 3
CFG_OWN_CHIPLET, CFG_EPOCH, CFG_SEEDS, CFG_WAY_DISABLE, CFG_WALK_START, CFG_FILTER_OFF = 0, 1, 2, 3, 4, 5
OUT_READ, OUT_WRITE, OUT_DATA = 0, 1, 2
IN_READ, IN_WRITE, IN_FILL, IN_RESERVED = 0, 1, 2, 3
VC_SLICE, VC_RSP, VC_MEMORY = 0, 1, 2

CMD_END = 0
CMD_REQUEST = 1
CMD_EXPECT_RSP = 2
CMD_FAB_IN = 3
CMD_EXPECT_OUT = 4
CMD_NOTICE = 5
CMD_OTHER_WRITE = 6
CMD_WAIT = 7
CMD_DELAY = 8
CMD_HOLD = 9
CMD_RESET = 10
CMD_RELEASE = 11
CMD_FILLS = 12
CMD_MARK = 13
CMD_OWN = 14
CMD_EXPECT_ALT = 15

FULL_MASK = (1 << 64) - 1
LINE_BITS = 512
WAYS = 4
SETS = 256
WAITERS = 4
MISS_ENTRIES = 16

# ============================================================================
# Line patterns, shared with the testbench package
# ============================================================================

M32 = 0xFFFFFFFF


def mix32(x):
    y = (x ^ (x >> 16)) & M32
    y = (y * 0x7FEB352D) & M32
    y = y ^ (y >> 15)
    y = (y * 0x846CA68B) & M32
    y = y ^ (y >> 16)
    return y & M32


def initial_line(line):
    seed = mix32(((line & M32) ^ (((line >> 32) & 3) * 0x9E3779B9)) & M32)
    value = 0
    for word in range(16):
        value |= mix32((seed + word * 0x632BE5AB) & M32) << (32 * word)
    return value


def mask_bits(mask):
    bits = 0
    for byte in range(64):
        if (mask >> byte) & 1:
            bits |= 0xFF << (8 * byte)
    return bits


def merge(old, data, mask):
    bits = mask_bits(mask)
    return (old & ~bits) | (data & bits)


def random_line(rng):
    return rng.getrandbits(LINE_BITS)


def partial_mask(rng):
    mask = rng.getrandbits(64)
    if mask == FULL_MASK:
        mask ^= 1 << rng.randrange(64)
    return mask


# ============================================================================
# Address fields
# ============================================================================


def make_line(tag, set_index, select):
    """Line address [39:6] from tag [39:19], set [18:11] and slice select [10:6]."""
    return (tag << 13) | (set_index << 5) | select


def set_of(line):
    return (line >> 5) & 0xFF


def tag_of(line):
    return line >> 13


def hash_bits(line, seeds, which):
    """Six-bit H3 hash over address bits [39:11] with the seed masks of one hash."""
    key = line >> 5
    value = 0
    for bit in range(6):
        value |= (bin(key & seeds[6 * which + bit]).count("1") & 1) << bit
    return value


def filter_row(line):
    return (line >> 7) & 0x3F


def seeds_payload(seeds):
    payload = CFG_SEEDS
    for index, seed in enumerate(seeds):
        payload |= (seed & ((1 << 29) - 1)) << (16 + 29 * index)
    return payload


# ============================================================================
# Slice state
# ============================================================================


class Entry:
    def __init__(self, line, home, version, data):
        self.line = line
        self.home = home
        self.version = version
        self.data = data
        self.kept_by_walk = -1
        self.ambiguous = False


class BloomFilter:
    def __init__(self):
        self.rows = [0] * 64
        self.seeds = [0] * 12
        self.open = True
        self.trusted = False

    def clear(self, seeds):
        self.rows = [0] * 64
        self.seeds = list(seeds)

    def add(self, line):
        row = filter_row(line)
        self.rows[row] |= (1 << hash_bits(line, self.seeds, 0)) | (1 << hash_bits(line, self.seeds, 1))

    def reports(self, line):
        row = self.rows[filter_row(line)]
        return bool((row >> hash_bits(line, self.seeds, 0)) & 1) and bool((row >> hash_bits(line, self.seeds, 1)) & 1)


class MissEntry:
    def __init__(self, line, home, version, data, victim):
        self.line = line
        self.home = home
        self.version = version & 63
        self.data = data
        self.victim = victim
        self.waiters = 1
        self.deliver_only = False
        self.route = None
        self.expects = []
        self.writes = 0
        self.requested = False


class SetState:
    def __init__(self):
        self.ways = [None] * WAYS
        self.uncertain = False
        self.maybe = {}


class ModelError(Exception):
    pass


class Slice:
    """Outcome of each operation in tag-slot order; walks complete at once."""

    def __init__(self):
        self.memory = {}
        self.core_reset()
        self.notice_in_reset = False
        self.notice_restarting = False
        self.reset_since_walk = False

    # -- resets ---------------------------------------------------------------

    def core_reset(self):
        self.own = None
        self.epoch = 0
        self.disables = 0
        self.seeds = [0] * 12
        self.sets = [SetState() for _ in range(SETS)]
        self.misses = []
        self.waiting = []
        self.filters = [BloomFilter(), BloomFilter()]
        self.reopen = None
        self.deferred_notices = []
        self.walks = 0
        self.walk_settled = True
        self.early_misses = {}
        self.filter_off = False
        self.clear_all = None

    def notice_reset(self, held):
        for bloom in self.filters:
            bloom.clear(self.seeds)
            bloom.open = True
            bloom.trusted = False
        self.deferred_notices = []
        self.notice_in_reset = held
        self.notice_restarting = not held
        self.reset_since_walk = True

    def notice_release(self):
        self.notice_in_reset = False
        self.notice_restarting = True

    # -- memory ---------------------------------------------------------------

    def home_value(self, line):
        return self.memory.get(line, initial_line(line))

    def write_home(self, line, data, mask):
        self.memory[line] = merge(self.home_value(line), data, mask)

    # -- lookup ---------------------------------------------------------------

    def enabled(self, way):
        return not (self.disables >> way) & 1

    def usable(self, entry, line, home):
        return entry.line == line and entry.home == home and entry.version == self.epoch

    def lookup(self, line, home):
        """Returns ('hit', way), ('maybe', entry) or ('miss', None)."""
        state = self.sets[set_of(line)]
        if state.uncertain:
            entry = state.maybe.get(line)
            if entry is not None and self.usable(entry, line, home):
                return ("maybe", entry)
            return ("miss", None)
        for way in range(WAYS):
            entry = state.ways[way]
            if entry is not None and self.enabled(way) and self.usable(entry, line, home):
                return ("hit", way)
        return ("miss", None)

    def choose_victim(self, line):
        """Victim way at lookup, or None when every way is disabled, or 'uncertain'."""
        state = self.sets[set_of(line)]
        enabled = [way for way in range(WAYS) if self.enabled(way)]
        if not enabled:
            return None
        if state.uncertain:
            return "uncertain"
        for way in enabled:
            entry = state.ways[way]
            if entry is not None and entry.line == line:
                return way
        invalid = [way for way in enabled if state.ways[way] is None]
        unusable = [way for way in enabled if state.ways[way] is not None and state.ways[way].version != self.epoch]
        pending = [miss.victim for miss in self.misses if set_of(miss.line) == set_of(line)]
        if invalid:
            choice = invalid[0]
            if unusable and unusable[0] < choice:
                return "uncertain"
            if choice in pending:
                return "uncertain"
            return choice
        if unusable:
            return "uncertain"
        if len(enabled) == 1:
            return enabled[0]
        return "uncertain"

    def make_uncertain(self, set_index):
        state = self.sets[set_index]
        if not state.uncertain:
            state.maybe = {entry.line: entry for entry in state.ways if entry is not None}
            state.ways = [None] * WAYS
            state.uncertain = True

    def install(self, miss, version):
        state = self.sets[set_of(miss.line)]
        entry = Entry(miss.line, miss.home, version, miss.data)
        if miss.victim == "uncertain" or state.uncertain:
            self.make_uncertain(set_of(miss.line))
            state.maybe[miss.line] = entry
            return
        for way in range(WAYS):
            other = state.ways[way]
            if other is not None and other.line == miss.line and way != miss.victim:
                raise ModelError("duplicate tag at install")
        state.ways[miss.victim] = entry

    def update_local(self, line, home, data, mask, full=False):
        kind, where = self.lookup(line, home)
        if kind == "hit":
            entry = self.sets[set_of(line)].ways[where]
            entry.data = merge(entry.data, data, mask)
            if full:
                entry.ambiguous = False
        elif kind == "maybe":
            where.data = merge(where.data, data, mask)

    # -- fills ------------------------------------------------------------------

    def installs(self, miss):
        if miss.deliver_only or miss.version != self.epoch or miss.victim is None:
            return False
        return miss.victim == "uncertain" or self.enabled(miss.victim)

    def resolve_fills(self):
        """Fills arrive and are installed where allowed."""
        self.early_misses = {}
        for miss in self.misses:
            if miss.deliver_only or miss.version != self.epoch or miss.victim is None:
                continue
            if miss.victim != "uncertain" and not self.enabled(miss.victim):
                continue
            self.install(miss, miss.version)
        self.misses = []

    # -- walks ------------------------------------------------------------------

    def finish_reopen(self):
        if self.reopen is None:
            return
        parity = self.reopen
        self.reopen = None
        bloom = self.filters[parity]
        if self.reset_since_walk:
            bloom.trusted = False
        else:
            bloom.clear(self.seeds)
            bloom.open = True
            bloom.trusted = not self.filter_off
        pending, self.deferred_notices = self.deferred_notices, []
        for line, notice_parity in pending:
            self.notice(line, notice_parity)

    def freeze_dependent(self, entry):
        """Kept by the walk still running: a lookup misses until the freeze acknowledge is seen."""
        return not self.walk_settled and entry.kept_by_walk == self.walks

    def settle_walk(self):
        self.walk_settled = True

    def walk(self):
        self.finish_reopen()
        self.walks += 1
        self.walk_settled = False
        new_epoch = (self.epoch + 1) & 63
        parity = self.epoch & 1
        bloom = self.filters[parity]
        down = self.notice_in_reset or self.notice_restarting
        clear_all = (not bloom.trusted) or down
        self.clear_all = clear_all
        self.reset_since_walk = False
        if not down:
            bloom.open = False
        for miss in self.misses:
            miss.deliver_only = True

        def keep(entry, way):
            if way is not None and not self.enabled(way):
                return False
            if entry.version == new_epoch:
                return True
            if entry.version == self.epoch:
                if clear_all or bloom.reports(entry.line):
                    return False
                entry.version = new_epoch
                entry.kept_by_walk = self.walks
                return True
            return False

        for state in self.sets:
            if state.uncertain:
                state.maybe = {line: entry for line, entry in state.maybe.items() if keep(entry, None)}
            else:
                for way in range(WAYS):
                    entry = state.ways[way]
                    if entry is not None and not keep(entry, way):
                        state.ways[way] = None
        self.epoch = new_epoch
        self.reopen = None if down else parity

    def set_epoch(self, epoch):
        # EPOCH waits only for an idle walker, so the closing clear of the last walk may end after it.
        # That filter stays untrusted all the same.
        self.finish_reopen()
        for bloom in self.filters:
            bloom.trusted = False
        for miss in self.misses:
            miss.deliver_only = True
        self.epoch = epoch

    def set_filter_off(self, value):
        # Applied once the walk and its closing clear are over, so the clear follows the old bit
        self.finish_reopen()
        self.settle_walk()
        for bloom in self.filters:
            bloom.trusted = False
        self.filter_off = value

    def clear_disabled(self):
        for state in self.sets:
            if state.uncertain:
                if self.disables == 0xF:
                    state.maybe = {}
                    state.uncertain = False
                continue
            for way in range(WAYS):
                if not self.enabled(way):
                    state.ways[way] = None

    # -- notices ----------------------------------------------------------------

    def notice(self, line, parity):
        if self.notice_in_reset:
            raise ModelError("notice sent while the notice domain is in reset")
        bloom = self.filters[parity]
        if not bloom.open or self.reopen == parity:
            self.deferred_notices.append((line, parity))
            return
        bloom.add(line)


# ============================================================================
# Case writer: stimulus and expectations in one record stream
# ============================================================================


def record(command, a=0, b=0, c=0, d=0, e=0, count=0, addr=0, mask=0, data=0):
    value = (command & 0xFF) | ((a & 0xFF) << 8) | ((b & 0xFF) << 16) | ((c & 0xFF) << 24)
    value |= ((d & 0xFF) << 32) | ((e & 0xFF) << 40) | ((count & M32) << 48)
    value |= (addr & ((1 << 40) - 1)) << 80
    value |= (mask & FULL_MASK) << 128
    value |= (data & ((1 << LINE_BITS) - 1)) << 256
    return value


class ExpectedResponse:
    """A response record and the other data that the specification allows for it."""

    def __init__(self, ident, status, data, check):
        self.ident = ident
        self.status = status
        self.data = data
        self.check = check
        self.alternatives = []

    def allow(self, data):
        if data != self.data and data not in self.alternatives:
            if len(self.alternatives) == 2:
                raise ModelError("more than two possible values for one response")
            self.alternatives.append(data)

    def records(self):
        yield record(CMD_EXPECT_RSP, b=self.ident, c=self.status, e=1 if self.check else 0, data=self.data)
        for data in self.alternatives:
            yield record(CMD_EXPECT_ALT, b=self.ident, data=data)


class CaseWriter:
    """Drives the model and writes the records that the testbench replays."""

    def __init__(self, own=2, select=0x13, seed=1):
        self.model = Slice()
        self.records = []
        self.rng = random.Random(seed)
        self.own_chiplet = own
        self.select = select
        self.fills_held = False
        self.version_offset = 0
        self.cases = 0
        self.restart_elapsed = None
        self.emit(CMD_OWN, c=own)
        self.emit(CMD_FILLS, a=2, count=(60 << 16) | 60)

    # -- records ----------------------------------------------------------------

    def emit(self, command, **fields):
        self.records.append(record(command, **fields))

    def mark(self, name):
        self.cases += 1
        text = name.encode()[:63]
        self.emit(CMD_MARK, data=int.from_bytes(text, "little"))

    def byte_addr(self, line):
        return (line << 6) | self.rng.randrange(64)

    def expect_rsp(self, ident, status, data=0, check=True):
        expected = ExpectedResponse(ident, status, data, check)
        self.records.append(expected)
        return expected

    def expect_out(self, vc, kind, dest, line, ident=0, version=0, reply=0, mask=0, data=0,
                   id_wild=False, check_data=False, optional=False, check_reply=False, inbound=False,
                   early=False):
        flags = (1 if id_wild else 0) | (2 if check_data else 0) | (4 if optional else 0) | (8 if check_reply else 0)
        flags |= (16 if inbound else 0) | (32 if early else 0)
        self.emit(CMD_EXPECT_OUT, a=(vc & 3) | ((kind & 3) << 2), b=ident, c=dest, d=version, e=reply,
                  count=flags, addr=line << 6, mask=mask, data=data)

    def line(self, tag, set_index):
        return make_line(tag, set_index, self.select)

    # -- routing ----------------------------------------------------------------

    def route(self, home):
        own = self.model.own
        if home != own:
            return VC_SLICE, home
        return VC_MEMORY, 8 | own

    # -- south requests -----------------------------------------------------------

    def request(self, op, ident, line, home=0, mask=0, data=0, early=False):
        self.emit(CMD_REQUEST, a=op, b=ident, c=home, d=1 if early else 0, addr=self.byte_addr(line), mask=mask,
                  data=data)

    def read(self, ident, line, home):
        model = self.model
        if model.own is None:
            self.request(OP_READ, ident, line, home)
            self.expect_rsp(ident, ST_ERROR)
            return
        kind, where = model.lookup(line, home)
        if kind == "hit":
            entry = model.sets[set_of(line)].ways[where]
            if entry.ambiguous:
                raise ModelError("read of a line whose data depends on when the freeze was acknowledged")
            if model.freeze_dependent(entry):
                self.early_read(ident, line, home, entry)
                return
            self.request(OP_READ, ident, line, home)
            self.expect_rsp(ident, ST_DATA, entry.data)
            return
        self.request(OP_READ, ident, line, home)
        if kind == "maybe":
            if where.data != model.home_value(line):
                raise ModelError("case leaves a line whose value depends on a replacement")
            self.expect_rsp(ident, ST_DATA, where.data)
            self.fill_request(line, home, optional=True)
            return
        for miss in model.misses:
            if miss.line == line and miss.home == home and not miss.deliver_only:
                if miss.waiters < WAITERS:
                    miss.waiters += 1
                    miss.expects.append(self.expect_rsp(ident, ST_DATA, miss.data))
                    return
                if self.fills_held or not model.installs(miss):
                    raise ModelError("fifth reader of a line whose fill will not be installed")
                # The fifth READ waits at the slot until the entry is freed and then hits the installed line
                miss.expects.append(self.expect_rsp(ident, ST_DATA, miss.data))
                return
        if len(model.misses) + len(model.early_misses) >= MISS_ENTRIES:
            raise ModelError("miss table full in a case")
        victim = model.choose_victim(line)
        data = model.home_value(line)
        miss = MissEntry(line, home, model.epoch + self.version_offset, data, victim)
        miss.route = self.route(home)
        model.misses.append(miss)
        self.fill_request(line, home)
        miss.expects.append(self.expect_rsp(ident, ST_DATA, data))

    def racing_read(self, ident, line, home):
        """READ of a line whose open entry may or may not have started its FILL; no fill is installed."""
        model = self.model
        if self.version_offset == 0 or model.lookup(line, home)[0] != "miss":
            raise ModelError("racing read needs a fill that is not installed")
        self.request(OP_READ, ident, line, home)
        self.expect_rsp(ident, ST_DATA, model.home_value(line))
        self.fill_request(line, home, optional=True)

    def early_read(self, ident, line, home, entry):
        """READ of an entry that the running walk keeps (interface, sections on usable entries and walk start).

        Before the core domain sees the freeze acknowledge the READ misses and refetches the line into the
        entry's own way. After it, the entry is usable and hits. The testbench tells the two apart by the
        fill request and checks the data of each outcome.
        """
        model = self.model
        if line in model.early_misses:
            raise ModelError("second read of one line before the freeze acknowledge")
        if len(model.misses) + len(model.early_misses) >= MISS_ENTRIES:
            raise ModelError("miss table full in a case")
        fetched = model.home_value(line)
        model.early_misses[line] = ident
        self.request(OP_READ, ident, line, home, early=True)
        expected = self.expect_rsp(ident, ST_DATA, entry.data)
        expected.alternatives.append(fetched)
        self.fill_request(line, home, optional=True, early=ident)
        entry.kept_by_walk = -1
        if fetched != entry.data:
            entry.ambiguous = True

    def fill_request(self, line, home, optional=False, early=None):
        vc, dest = self.route(home)
        self.expect_out(vc, OUT_READ, dest, line, ident=early or 0, version=self.model.epoch, reply=self.model.own,
                        id_wild=True, optional=optional, check_reply=True, early=early is not None)

    def write_races_fills(self, line, route):
        """A write that may reach the home before a fill request of its line that is still outstanding.

        Both orders are allowed when the two travel on different channels or to different homes, so the
        READs waiting on that fill may see the line with or without the write (interface, ordering table,
        WRITE to a line with an open miss entry).
        """
        model = self.model
        if line in model.early_misses:
            raise ModelError("write to a line read before the freeze acknowledge, with its fill outstanding")
        racing = []
        for miss in model.misses:
            if miss.line != line:
                continue
            if route != miss.route and not miss.requested:
                if miss.writes:
                    raise ModelError("a racing write after another write to a line with a fill outstanding")
                racing.append(miss)
            miss.writes += 1
        return racing

    def allow_written(self, racing, line):
        for miss in racing:
            for expected in miss.expects:
                expected.allow(self.model.home_value(line))

    def write(self, ident, line, home, mask, data):
        self.request(OP_WRITE, ident, line, home, mask, data)
        model = self.model
        if model.own is None:
            self.expect_rsp(ident, ST_ERROR)
            return
        vc, dest = self.route(home)
        self.expect_out(vc, OUT_WRITE, dest, line, ident=ident, version=model.epoch, mask=mask, data=data,
                        check_data=True)
        racing = self.write_races_fills(line, (vc, dest))
        model.update_local(line, home, data, mask, mask == FULL_MASK)
        model.write_home(line, data, mask)
        self.allow_written(racing, line)
        for miss in model.misses:
            if miss.line == line:
                miss.deliver_only = True
        self.expect_rsp(ident, ST_ACK)

    def config(self, ident, payload, status=ST_DONE):
        self.request(OP_CONFIG, ident, 0, self.rng.randrange(8), self.rng.getrandbits(64), payload)
        self.expect_rsp(ident, status)

    def own(self, ident, chiplet):
        payload = CFG_OWN_CHIPLET | (chiplet << 8) | (self.rng.getrandbits(400) << 16)
        self.config(ident, payload)
        self.model.own = chiplet

    def set_epoch(self, ident, epoch):
        self.config(ident, CFG_EPOCH | (epoch << 8))
        self.model.set_epoch(epoch)

    def set_seeds(self, ident, seeds):
        self.config(ident, seeds_payload(seeds))
        self.model.seeds = list(seeds)

    def random_seeds(self):
        return [self.rng.getrandbits(29) for _ in range(12)]

    def filter_off(self, ident, value, noise=True):
        payload = CFG_FILTER_OFF | (int(value) << 8)
        if noise:
            payload |= (self.rng.getrandbits(4) << 4) | (self.rng.getrandbits(7) << 9) | (self.rng.getrandbits(400) << 16)
        self.config(ident, payload)
        self.model.set_filter_off(bool(value))

    def disable_ways(self, ident, mask):
        self.config(ident, CFG_WAY_DISABLE | (mask << 8))
        self.model.finish_reopen()
        self.model.disables = mask
        self.model.clear_disabled()

    def walk_start(self, ident):
        self.config(ident, CFG_WALK_START)
        self.notice_state()
        self.model.walk()

    def notice_state(self):
        """The notice side is up about 75 cycles after its reset ends, once both filters are clear."""
        if self.restart_elapsed is None or self.model.notice_in_reset:
            return
        if self.restart_elapsed >= 150:
            self.model.notice_restarting = False
            self.restart_elapsed = None
        elif self.restart_elapsed >= 40:
            raise ModelError("walk start too close to the end of a notice restart")

    def elapse(self, cycles):
        if self.restart_elapsed is not None:
            self.restart_elapsed += cycles

    def bad_config(self, ident, kind):
        self.config(ident, kind, status=ST_ERROR)

    def reserved_op(self, ident, line):
        self.request(OP_RESERVED, ident, line, self.rng.randrange(8), self.rng.getrandbits(64),
                     random_line(self.rng))
        self.expect_rsp(ident, ST_ERROR)

    # -- inbound fabric -------------------------------------------------------------

    def fab_in(self, vc, kind, ident, src, line, version=0, home=0, mask=0, data=0):
        self.emit(CMD_FAB_IN, a=(vc & 1) | ((kind & 3) << 2), b=ident, c=src, d=version, e=home,
                  addr=line << 6, mask=mask, data=data)

    def remote_read(self, ident, src, line):
        model = self.model
        self.fab_in(0, IN_READ, ident, src, line, home=model.own)
        kind, where = model.lookup(line, model.own)
        if kind == "maybe":
            raise ModelError("remote read of a line whose presence is unknown")
        if kind == "hit":
            entry = model.sets[set_of(line)].ways[where]
            if entry.ambiguous or model.freeze_dependent(entry):
                raise ModelError("remote read of a line whose outcome depends on the freeze acknowledge")
            data = entry.data
            self.expect_out(VC_RSP, OUT_DATA, src, line, ident=ident, version=model.epoch, mask=FULL_MASK,
                            data=data, check_data=True, inbound=True)
        else:
            self.expect_out(VC_MEMORY, OUT_READ, 8 | model.own, line, ident=ident, version=model.epoch,
                            reply=src, check_reply=True, inbound=True)

    def remote_write(self, ident, src, line, mask, data):
        model = self.model
        self.fab_in(0, IN_WRITE, ident, src, line, home=model.own, mask=mask, data=data)
        self.expect_out(VC_MEMORY, OUT_WRITE, 8 | model.own, line, ident=ident, version=model.epoch, mask=mask,
                        data=data, check_data=True, inbound=True)
        racing = self.write_races_fills(line, (VC_MEMORY, 8 | model.own))
        model.update_local(line, model.own, data, mask, mask == FULL_MASK)
        model.write_home(line, data, mask)
        self.allow_written(racing, line)
        for miss in model.misses:
            if miss.line == line:
                miss.deliver_only = True

    def stale_fill(self, ident, line, version):
        """A fill whose miss entry is not valid: accepted and dropped."""
        self.fab_in(1, IN_FILL, ident, self.model.own or 0, line, version=version, home=self.model.own or 0,
                    mask=FULL_MASK, data=random_line(self.rng))

    # -- notices and writes elsewhere -----------------------------------------------------

    def other_write(self, line, mask, data):
        self.emit(CMD_OTHER_WRITE, addr=line << 6, mask=mask, data=data)
        racing = self.write_races_fills(line, None)
        self.model.write_home(line, data, mask)
        self.allow_written(racing, line)

    def notice(self, line, parity):
        self.emit(CMD_NOTICE, addr=(line << 6) | self.rng.randrange(64), d=parity)
        self.model.notice(line, parity)

    # -- pacing, back-pressure and resets -----------------------------------------------

    def requests_sent(self):
        for miss in self.model.misses:
            miss.requested = True

    def wait(self, quiet=20):
        self.emit(CMD_WAIT, count=quiet)
        self.elapse(quiet)
        self.requests_sent()
        if not self.fills_held:
            self.model.resolve_fills()
        self.model.finish_reopen()
        self.model.settle_walk()

    def wait_requests(self, quiet=5):
        """Waits for reads and writes, leaving walks to run on."""
        self.emit(CMD_WAIT, a=1, count=quiet)
        self.requests_sent()
        if not self.fills_held:
            self.model.resolve_fills()

    def delay(self, cycles):
        self.emit(CMD_DELAY, count=cycles)
        self.elapse(cycles)
        if cycles >= 20:
            self.requests_sent()

    def hold(self, channel, cycles):
        self.emit(CMD_HOLD, a=channel, count=cycles)

    def hold_fills(self):
        self.emit(CMD_FILLS, a=1)
        self.fills_held = True

    def release_fills(self):
        self.emit(CMD_FILLS, a=0)
        self.fills_held = False
        self.model.resolve_fills()

    def fill_version_offset(self, offset):
        self.emit(CMD_FILLS, a=3, d=offset & 0xFF)
        self.version_offset = offset

    def fill_latency(self, low, high):
        self.emit(CMD_FILLS, a=2, count=(high << 16) | low)

    def reset_core(self, cycles=20):
        self.emit(CMD_RESET, a=0, count=cycles)
        self.model.core_reset()

    def reset_notice(self, cycles=20):
        self.emit(CMD_RESET, a=1, count=cycles)
        self.model.notice_reset(held=False)
        self.restart_elapsed = 0

    def hold_notice_reset(self):
        self.emit(CMD_RESET, a=1, count=0)
        self.model.notice_reset(held=True)

    def release_notice_reset(self):
        self.emit(CMD_RELEASE, a=1)
        self.model.notice_release()
        self.restart_elapsed = 0

    # -- output -----------------------------------------------------------------------

    def count_records(self):
        return sum(1 + len(item.alternatives) if isinstance(item, ExpectedResponse) else 1 for item in self.records)

    def write_file(self, path, title):
        lines = [
            "// Generated by model/l2s_model.py; do not edit.",
            f"// {title}",
            f"// {self.cases} cases, {self.count_records()} records, 768 bits each",
        ]
        values = []
        for item in self.records + [record(CMD_END)]:
            values += item.records() if isinstance(item, ExpectedResponse) else [item]
        lines += [f"{value:0192x}" for value in values]
        Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Common steps
# ============================================================================


class Ids:
    def __init__(self):
        self.next = 0

    def __call__(self):
        ident = self.next
        self.next = (self.next + 1) & 0x7F
        return ident


def start(writer, ids, seeds=None):
    writer.own(ids(), writer.own_chiplet)
    writer.set_seeds(ids(), seeds if seeds is not None else writer.random_seeds())
    writer.wait()


def other_chiplet(writer, own):
    return (own + 1 + writer.rng.randrange(7)) & 7


def fresh_tag(writer, used):
    while True:
        tag = writer.rng.getrandbits(21)
        if tag not in used:
            used.add(tag)
            return tag


def fresh_set(writer):
    """A set that holds nothing, so that the victim is way 0."""
    while True:
        set_index = writer.rng.randrange(256)
        state = writer.model.sets[set_index]
        if not state.uncertain and all(entry is None for entry in state.ways):
            if all(set_of(miss.line) != set_index for miss in writer.model.misses):
                return set_index


def read_all(writer, ids, lines, chunk=12):
    """Reads of (line, home) pairs, waiting after each chunk to stay inside the miss table."""
    for index, (line, home) in enumerate(lines):
        writer.read(ids(), line, home)
        if index % chunk == chunk - 1:
            writer.wait()
    writer.wait()


def walk_now(writer, ids):
    writer.walk_start(ids())
    writer.wait()


def two_walks(writer, ids):
    """The two walks after a reset clear everything and leave both filters trusted."""
    walk_now(writer, ids)
    walk_now(writer, ids)


def walks_after_epoch(writer, ids, lines):
    """Two clear-all walks, then a trusted walk that keeps every line but one noticed."""
    for _ in range(2):
        walk_now(writer, ids)
        read_all(writer, ids, lines)
    line, _ = lines[4]
    writer.other_write(line, FULL_MASK, random_line(writer.rng))
    writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    walk_now(writer, ids)
    read_all(writer, ids, lines)


# ============================================================================
# Cases: same line and same set
# ============================================================================


def cases_same_line(writer):
    ids = Ids()
    rng = writer.rng
    own = writer.own_chiplet
    used = set()
    start(writer, ids)

    # Partial write then a second access to the same line, back to back
    for follow in ("read", "partial", "full", "read_other_set"):
        for home in (own, other_chiplet(writer, own)):
            writer.mark(f"R1 partial write then {follow}, home {home}")
            line = writer.line(fresh_tag(writer, used), rng.randrange(256))
            writer.read(ids(), line, home)
            writer.wait()
            writer.write(ids(), line, home, partial_mask(rng), random_line(rng))
            if follow == "read":
                writer.read(ids(), line, home)
            elif follow == "partial":
                writer.write(ids(), line, home, partial_mask(rng), random_line(rng))
                writer.read(ids(), line, home)
            elif follow == "full":
                writer.write(ids(), line, home, FULL_MASK, random_line(rng))
                writer.read(ids(), line, home)
            else:
                other = writer.line(fresh_tag(writer, used), (set_of(line) + 1) & 0xFF)
                writer.read(ids(), other, home)
                writer.read(ids(), line, home)
            writer.wait()
            writer.read(ids(), line, home)
            writer.wait()

    # Partial write streams to one set and to alternating sets
    writer.mark("R1 partial write stream to one set")
    home = other_chiplet(writer, own)
    base = rng.randrange(256)
    lines = [writer.line(fresh_tag(writer, used), base) for _ in range(4)]
    for line in lines:
        writer.read(ids(), line, home)
        writer.wait()
    for step in range(12):
        writer.write(ids(), lines[step % 2], home, partial_mask(rng), random_line(rng))
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()

    # Partial write racing a fill into the same way; only way 3 enabled
    for gap in range(0, 5):
        writer.mark(f"R1 partial write and fill into one way, gap {gap}")
        writer.disable_ways(ids(), 0x7)
        writer.wait()
        set_index = rng.randrange(256)
        first = writer.line(fresh_tag(writer, used), set_index)
        second = writer.line(fresh_tag(writer, used), set_index)
        writer.read(ids(), first, home)
        writer.wait()
        writer.hold_fills()
        writer.read(ids(), second, home)
        writer.wait(quiet=30)
        writer.release_fills()
        writer.delay(gap)
        writer.write(ids(), first, home, partial_mask(rng), random_line(rng))
        writer.wait()
        writer.read(ids(), second, home)
        writer.read(ids(), first, home)
        writer.wait()
        writer.disable_ways(ids(), 0)
        writer.wait()

    # Write miss then read of the line with the request channel held
    for home in (other_chiplet(writer, own), own):
        channel = VC_SLICE if home != own else VC_MEMORY
        for mask in (FULL_MASK, partial_mask(rng)):
            writer.mark(f"R2 write miss then read, channel {channel} held")
            line = writer.line(fresh_tag(writer, used), rng.randrange(256))
            writer.hold(channel, 20)
            writer.write(ids(), line, home, mask, random_line(rng))
            writer.read(ids(), line, home)
            writer.wait()

    # Forward order: write then read miss of the line, several lines interleaved (second review, case 3)
    writer.mark("case 3 forwards and fill requests keep tag-slot order")
    home = other_chiplet(writer, own)
    lines = [writer.line(fresh_tag(writer, used), rng.randrange(256)) for _ in range(4)]
    writer.hold(VC_SLICE, 30)
    for line in lines:
        writer.write(ids(), line, home, partial_mask(rng), random_line(rng))
        writer.read(ids(), line, home)
    writer.wait()
    writer.mark("case 3 remote write then south read miss of a home line")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.hold(VC_MEMORY, 25)
    writer.remote_write(0x90, other_chiplet(writer, own), line, partial_mask(rng), random_line(rng))
    writer.delay(3)
    writer.read(ids(), line, own)
    writer.wait()

    # Same-line reads join one miss entry; a fifth waits at the slot
    for readers in (2, 4):
        writer.mark(f"R5 {readers} reads of one missing line")
        line = writer.line(fresh_tag(writer, used), rng.randrange(256))
        home = rng.choice([own, other_chiplet(writer, own)])
        for _ in range(readers):
            writer.read(ids(), line, home)
        writer.wait()
        writer.read(ids(), line, home)
        writer.wait()

    writer.mark("R5 write to a line with a read outstanding")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    home = other_chiplet(writer, own)
    writer.read(ids(), line, home)
    writer.write(ids(), line, home, FULL_MASK, random_line(rng))
    writer.read(ids(), line, home)
    writer.read(ids(), line, home)
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()

    # Duplicate tags: same-line reads to a full set, then writes and reads of it
    writer.mark("R4 same-line reads to a full set")
    set_index = rng.randrange(256)
    home = other_chiplet(writer, own)
    resident = [writer.line(fresh_tag(writer, used), set_index) for _ in range(4)]
    for line in resident:
        writer.read(ids(), line, home)
        writer.wait()
    newcomer = writer.line(fresh_tag(writer, used), set_index)
    writer.read(ids(), newcomer, home)
    writer.read(ids(), newcomer, home)
    writer.read(ids(), newcomer, home)
    writer.wait()
    writer.write(ids(), newcomer, home, partial_mask(rng), random_line(rng))
    writer.wait()
    for _ in range(2):
        writer.read(ids(), newcomer, home)
        for line in resident:
            writer.read(ids(), line, home)
        writer.wait()

    writer.mark("R4 stale entry replaced in its own way")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    home = other_chiplet(writer, own)
    writer.read(ids(), line, home)
    writer.wait()
    writer.read(ids(), line, (home + 1) & 7 if ((home + 1) & 7) != own else (home + 2) & 7)
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()

    # Lookups racing the walker: every line kept by the walk must hit
    writer.mark("R4 lookups beside the walker")
    two_walks(writer, ids)
    lines = []
    for index in range(48):
        line = writer.line(fresh_tag(writer, used), (index * 5 + 3) & 0xFF)
        lines.append((line, rng.choice([own, other_chiplet(writer, own)])))
    read_all(writer, ids, lines)
    writer.walk_start(ids())
    read_all(writer, ids, lines)
    writer.walk_start(ids())
    read_all(writer, ids, list(reversed(lines)))

    # A fifth and sixth reader wait at the slot until the entry is freed, then hit the installed line
    for readers in (5, 6):
        writer.mark(f"R5 {readers} reads of one missing line")
        line = writer.line(fresh_tag(writer, used), rng.randrange(256))
        home = rng.choice([own, other_chiplet(writer, own)])
        for _ in range(readers):
            writer.read(ids(), line, home)
        writer.read(ids(), writer.line(fresh_tag(writer, used), rng.randrange(256)), home)
        writer.wait()

    # Four readers in most miss entries at once
    writer.mark("R5 four readers of each of 14 missing lines")
    lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), rng.choice([own, other_chiplet(writer, own)]))
             for _ in range(14)]
    for line, home in lines:
        for _ in range(4):
            writer.read(ids(), line, home)
    writer.wait()
    for line, home in lines:
        writer.read(ids(), line, home)
    writer.wait()

    # Joins in the last entries of the miss table, taken one by one so that no READ waits for the stages
    for count in (15, 16):
        writer.mark(f"R5 four readers in miss entry {count - 1}")
        writer.hold_fills()
        lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), rng.choice([own, other_chiplet(writer, own)]))
                 for _ in range(count)]
        for line, home in lines:
            writer.read(ids(), line, home)
            writer.delay(4)
        for _ in range(3):
            writer.read(ids(), *lines[-1])
            writer.delay(4)
        writer.release_fills()
        writer.wait()

    # READs racing FILLs that are not installed, in all 16 entries: a READ granted before a FILL's
    # first slot joins its entry, a later one opens a new entry with its own fill request
    for spacing in (1, 2, 3):
        for offset in (0, 2):
            writer.mark(f"R5 reads racing fills that are not installed, spacing {spacing}, offset {offset}")
            writer.fill_version_offset(-1)
            writer.hold_fills()
            lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)),
                      rng.choice([own, other_chiplet(writer, own)])) for _ in range(16)]
            for line, home in lines:
                writer.read(ids(), line, home)
                writer.delay(4)
            writer.release_fills()
            writer.delay(offset)
            for line, home in lines:
                writer.racing_read(ids(), line, home)
                writer.delay(spacing)
            writer.wait()
            writer.fill_version_offset(0)

    cases_pipeline(writer, ids, used)


def cases_pipeline(writer, ids, used):
    """Counterexamples of the pipeline model, each as traffic at the ports."""
    rng = writer.rng
    own = writer.own_chiplet
    model = writer.model
    homes = (own, other_chiplet(writer, own))

    # WRITE in the slot after a READ miss of its line, or one READ later
    for home in homes:
        for between in (0, 1):
            for mask in (FULL_MASK, partial_mask(rng)):
                kind = "full" if mask == FULL_MASK else "partial"
                writer.mark(f"compare_without_flight, home {home}, {kind} write {between + 1} slots behind")
                line = writer.line(fresh_tag(writer, used), fresh_set(writer))
                writer.read(ids(), line, home)
                for _ in range(between):
                    writer.read(ids(), writer.line(fresh_tag(writer, used), fresh_set(writer)), home)
                writer.write(ids(), line, home, mask, random_line(rng))
                writer.wait()
                writer.read(ids(), line, home)
                writer.wait()

    # FILL released around a WRITE of its line. The FILL installs only when its first slot comes
    # before the WRITE, which then updates the line, so a later READ may hit or refetch.
    writer.fill_latency(4, 4)
    for home in homes:
        for lead in range(-3, 5):
            writer.mark(f"fill_ignores_writes, home {home}, write {lead} cycles before the fill")
            line = writer.line(fresh_tag(writer, used), fresh_set(writer))
            writer.hold_fills()
            writer.read(ids(), line, home)
            writer.wait(quiet=10)
            mask = FULL_MASK if lead % 2 else partial_mask(rng)
            if lead >= 0:
                writer.write(ids(), line, home, mask, random_line(rng))
                writer.delay(lead)
                writer.release_fills()
            else:
                writer.release_fills()
                writer.delay(-lead)
                writer.write(ids(), line, home, mask, random_line(rng))
            writer.wait()
            model.make_uncertain(set_of(line))
            model.sets[set_of(line)].maybe[line] = Entry(line, home, model.epoch, model.home_value(line))
            writer.read(ids(), line, home)
            writer.wait()
            writer.read(ids(), line, home)
            writer.wait()

    # WRITEs right behind WALK_START reach kept entries before the freeze acknowledge
    writer.fill_latency(8, 16)
    writer.mark("writes_skip_unusable, writes of kept lines right behind WALK_START")
    lines = [(writer.line(fresh_tag(writer, used), fresh_set(writer)), homes[index % 2]) for index in range(8)]
    read_all(writer, ids, lines)
    writer.walk_start(ids())
    for index, (line, home) in enumerate(lines):
        writer.write(ids(), line, home, FULL_MASK if index % 2 else partial_mask(rng), random_line(rng))
    writer.wait()
    read_all(writer, ids, lines)

    # Forwards and fill requests back to back while their channel is held
    for home in homes:
        channel = VC_MEMORY if home == own else VC_SLICE
        writer.mark(f"reserve_after_slot, channel {channel} held")
        writer.hold(channel, 40)
        for index in range(10):
            line = writer.line(fresh_tag(writer, used), fresh_set(writer))
            if index % 3 == 2:
                writer.read(ids(), line, home)
            else:
                writer.write(ids(), line, home, FULL_MASK, random_line(rng))
        writer.wait()

    # FILLs of new lines into the one enabled way while the walker rewrites the entries of that way.
    # The reads run in random set order and in rounds of 16 so that their fills spread over the walk.
    writer.mark("walker_without_interlock, fills into way 3 during walks")
    writer.fill_latency(3, 6)
    writer.disable_ways(ids(), 0x7)
    writer.wait()
    home = homes[1]
    for _ in range(3):
        sets = [index for index in range(SETS) if not model.sets[index].uncertain]
        resident = [(writer.line(fresh_tag(writer, used), index), home) for index in sets]
        read_all(writer, ids, resident, chunk=16)
        writer.walk_start(ids())
        rng.shuffle(sets)
        newcomers = []
        for index in sets:
            newcomers.append((writer.line(fresh_tag(writer, used), index), home))
            writer.read(ids(), *newcomers[-1])
            if len(newcomers) % 16 == 0:
                writer.wait_requests(quiet=0)
        writer.wait()
        read_all(writer, ids, newcomers, chunk=16)
        read_all(writer, ids, resident, chunk=16)
    writer.disable_ways(ids(), 0)
    writer.wait()
    writer.fill_latency(60, 60)


# ============================================================================
# Cases: configuration
# ============================================================================


def cases_config(writer):
    ids = Ids()
    rng = writer.rng
    own = writer.own_chiplet
    used = set()

    writer.mark("D5 requests before own chiplet fail")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.read(ids(), line, own)
    writer.write(ids(), line, other_chiplet(writer, own), FULL_MASK, random_line(rng))
    writer.wait()
    start(writer, ids)

    writer.mark("reserved op and config kinds")
    writer.reserved_op(ids(), line)
    writer.filter_off(ids(), 0, noise=False)
    for kind in (6, 9, 15):
        writer.bad_config(ids(), kind)
    writer.wait()

    writer.mark("epoch number")
    home = other_chiplet(writer, own)
    lines = [writer.line(fresh_tag(writer, used), rng.randrange(256)) for _ in range(4)]
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    writer.set_epoch(ids(), 17)
    writer.wait()
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    writer.set_epoch(ids(), 63)
    writer.wait()
    two_walks(writer, ids)
    for line in lines:
        writer.read(ids(), line, home)
        writer.write(ids(), line, own, partial_mask(rng), random_line(rng))
    writer.wait()

    # The FILL of the first entry carries the new epoch, so only its deliver-only mark keeps it out
    writer.mark("L4 EPOCH makes open misses deliver-only")
    line = writer.line(fresh_tag(writer, used), fresh_set(writer))
    epoch = (writer.model.epoch + 5) & 63
    writer.fill_version_offset((epoch - writer.model.epoch) & 63)
    writer.hold_fills()
    writer.read(ids(), line, home)
    writer.wait(quiet=30)
    writer.set_epoch(ids(), epoch)
    writer.wait(quiet=10)
    writer.read(ids(), line, home)
    writer.wait(quiet=30)
    writer.fill_version_offset(0)
    writer.release_fills()
    writer.wait()
    for _ in range(2):
        writer.read(ids(), line, home)
        writer.wait()

    # An EPOCH of the current number keeps every entry usable and still makes the next two walks clear-all
    writer.mark("L4 EPOCH untrusts both filters, notices gathered before it")
    two_walks(writer, ids)
    epoch = writer.model.epoch
    lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), home) for _ in range(8)]
    read_all(writer, ids, lines)
    for line, _ in lines[:2]:
        writer.other_write(line, FULL_MASK, random_line(rng))
        writer.notice(line, epoch & 1)
    for line, _ in lines[2:4]:
        writer.notice(line, (epoch + 1) & 1)
    writer.wait()
    writer.set_epoch(ids(), epoch)
    writer.wait()
    read_all(writer, ids, lines[4:])
    walks_after_epoch(writer, ids, lines)

    # EPOCH right behind WALK_START is applied when the walk has ended, while its closing clear may run on
    writer.mark("L4 EPOCH behind a walk waits for it, closing clear untrusted")
    lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), home) for _ in range(8)]
    read_all(writer, ids, lines)
    for line, _ in lines[:2]:
        writer.other_write(line, FULL_MASK, random_line(rng))
        writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    writer.walk_start(ids())
    writer.set_epoch(ids(), writer.model.epoch)
    writer.wait()
    read_all(writer, ids, lines)
    walks_after_epoch(writer, ids, lines)

    writer.mark("R9 fill into a way disabled after lookup")
    set_index = fresh_set(writer)
    line = writer.line(fresh_tag(writer, used), set_index)
    writer.hold_fills()
    writer.read(ids(), line, home)
    writer.wait(quiet=30)
    writer.disable_ways(ids(), 0x1)
    writer.wait(quiet=10)
    writer.release_fills()
    writer.wait()
    writer.disable_ways(ids(), 0x0)
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()

    writer.mark("way disables clear their ways and steer victims")
    set_index = fresh_set(writer)
    lines = [writer.line(fresh_tag(writer, used), set_index) for _ in range(4)]
    for line in lines:
        writer.read(ids(), line, home)
        writer.wait()
    writer.disable_ways(ids(), 0x5)
    writer.wait()
    for line in lines:
        writer.read(ids(), line, home)
        writer.wait()
    writer.disable_ways(ids(), 0x0)
    writer.wait()
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()

    writer.mark("every way disabled: misses delivered only")
    writer.disable_ways(ids(), 0xF)
    writer.wait()
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    for _ in range(2):
        writer.read(ids(), line, own)
        writer.wait()
    writer.write(ids(), line, own, FULL_MASK, random_line(rng))
    writer.read(ids(), line, own)
    writer.wait()
    writer.remote_read(0x91, other_chiplet(writer, own), line)
    writer.wait()
    writer.disable_ways(ids(), 0x0)
    writer.wait()

    writer.mark("seeds of the next filter")
    seeds = writer.random_seeds()
    writer.set_seeds(ids(), seeds)
    walk_now(writer, ids)
    lines = [writer.line(fresh_tag(writer, used), rng.randrange(256)) for _ in range(24)]
    read_all(writer, ids, [(line, home) for line in lines])
    writer.set_seeds(ids(), writer.random_seeds())
    for line in lines[:8]:
        data = random_line(rng)
        writer.other_write(line, FULL_MASK, data)
        writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    walk_now(writer, ids)
    read_all(writer, ids, [(line, home) for line in lines])

    writer.mark("own chiplet changes routing")
    writer.own(ids(), (own + 3) & 7)
    writer.emit(CMD_OWN, c=(own + 3) & 7)
    writer.wait()
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.read(ids(), line, (own + 3) & 7)
    writer.write(ids(), line, (own + 3) & 7, partial_mask(rng), random_line(rng))
    writer.read(ids(), line, own)
    writer.wait()
    writer.own(ids(), own)
    writer.emit(CMD_OWN, c=own)
    writer.wait()

    cases_filter_off(writer, ids, used)


# ============================================================================
# Cases: filter off
# ============================================================================


def lone_lines(writer, used, homes):
    """One line for each home given, each alone in a set, so that each is installed in way 0."""
    taken = set()
    lines = []
    for home in homes:
        set_index = fresh_set(writer)
        while set_index in taken:
            set_index = fresh_set(writer)
        taken.add(set_index)
        lines.append((writer.line(fresh_tag(writer, used), set_index), home))
    return lines


def lose_notices(writer, lines):
    """Writes elsewhere to replicas whose notices the link drops."""
    for line, home in lines:
        if home == writer.own_chiplet:
            raise ModelError("a home line is written elsewhere only through its home slice")
        writer.other_write(line, FULL_MASK, random_line(writer.rng))


def walk_checked(writer, ids, clear_all):
    walk_now(writer, ids)
    if writer.model.clear_all != clear_all:
        raise ModelError(f"walk {writer.model.walks} is {'not ' if clear_all else ''}a clear-all walk")


def walks_with_lost_notices(writer, ids, lines, replicas, plan):
    """One walk for each entry of plan (True for a clear-all walk), each after lost notices of the replicas."""
    for clear_all in plan:
        lose_notices(writer, replicas)
        walk_checked(writer, ids, clear_all)
        read_all(writer, ids, lines)


def restart(writer, ids, filter_off):
    """Restart sequence after a core reset, with or without FILTER_OFF set."""
    writer.own(ids(), writer.own_chiplet)
    writer.set_epoch(ids(), writer.rng.randrange(64))
    writer.set_seeds(ids(), writer.random_seeds())
    if filter_off:
        writer.filter_off(ids(), 1)
    writer.wait()


def cases_filter_off(writer, ids, used):
    own = writer.own_chiplet
    homes = [other_chiplet(writer, own) for _ in range(8)] + [own, own]
    lines = lone_lines(writer, used, homes)
    replicas = lines[:3]

    writer.mark("FILTER_OFF answers DONE, kinds 6 to 15 ERROR")
    writer.filter_off(ids(), 0)
    for kind in range(6, 16):
        writer.bad_config(ids(), kind)
    writer.wait()

    # A lost notice with the bit clear leaves a stale replica, as a trusted filter allows
    writer.mark("FILTER_OFF clear: a replica whose notice is lost is kept")
    two_walks(writer, ids)
    read_all(writer, ids, lines)
    lose_notices(writer, replicas[:2])
    writer.other_write(replicas[2][0], FULL_MASK, random_line(writer.rng))
    writer.notice(replicas[2][0], writer.model.epoch & 1)
    writer.wait()
    walk_checked(writer, ids, False)
    read_all(writer, ids, lines)

    writer.mark("FILTER_OFF clear sent with the bit clear: two clear-all walks, then a normal walk")
    writer.filter_off(ids(), 0)
    writer.wait()
    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])

    writer.mark("FILTER_OFF set: every walk invalidates replicas whose notices are lost")
    writer.filter_off(ids(), 1)
    writer.wait()
    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 4)

    # Half of the reads right behind WALK_START, half past the freeze acknowledge
    writer.mark("FILTER_OFF set: reads ahead of the walker miss")
    lose_notices(writer, replicas)
    writer.walk_start(ids())
    for line, home in lines[:5]:
        writer.read(ids(), line, home)
    writer.delay(40)
    for line, home in lines[5:]:
        writer.read(ids(), line, home)
    writer.wait()
    if not writer.model.clear_all:
        raise ModelError("walk with the filter off is not a clear-all walk")

    writer.mark("FILTER_OFF cleared: two clear-all walks, then a normal walk")
    writer.filter_off(ids(), 0)
    writer.wait()
    walks_with_lost_notices(writer, ids, lines, [], [True, True])
    writer.other_write(replicas[0][0], FULL_MASK, random_line(writer.rng))
    writer.notice(replicas[0][0], writer.model.epoch & 1)
    writer.wait()
    walk_checked(writer, ids, False)
    read_all(writer, ids, lines)

    # The walk and its closing clear follow the bit as it was before the packet
    writer.mark("FILTER_OFF set behind WALK_START: the walk keeps, the next walk clears")
    writer.walk_start(ids())
    writer.filter_off(ids(), 1)
    read_all(writer, ids, lines)
    if writer.model.clear_all:
        raise ModelError("walk ahead of FILTER_OFF is a clear-all walk")
    walks_with_lost_notices(writer, ids, lines, replicas, [True])

    writer.mark("FILTER_OFF cleared behind WALK_START: that walk and the next two clear")
    writer.walk_start(ids())
    writer.filter_off(ids(), 0)
    read_all(writer, ids, lines)
    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])

    # FILTER_OFF right behind the walk's DONE, while the closing clear still runs
    writer.mark("FILTER_OFF cleared while the closing clear is pending")
    writer.filter_off(ids(), 1)
    writer.wait()
    walks_with_lost_notices(writer, ids, lines, replicas, [True])
    writer.walk_start(ids())
    writer.wait(quiet=0)
    writer.filter_off(ids(), 0)
    read_all(writer, ids, lines)
    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])

    writer.mark("FILTER_OFF behind WAY_DISABLE waits for the clear walk")
    writer.disable_ways(ids(), 0x1)
    writer.filter_off(ids(), 1)
    read_all(writer, ids, lines)
    writer.disable_ways(ids(), 0x0)
    writer.wait()
    read_all(writer, ids, lines)
    walks_with_lost_notices(writer, ids, lines, replicas, [True])

    writer.mark("EPOCH and FILTER_OFF in either order")
    writer.set_epoch(ids(), writer.model.epoch)
    writer.filter_off(ids(), 0)
    writer.wait()
    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])
    writer.filter_off(ids(), 1)
    writer.set_epoch(ids(), writer.model.epoch)
    writer.wait()
    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 3)

    writer.mark("notice reset keeps FILTER_OFF")
    writer.reset_notice(cycles=8)
    writer.delay(200)
    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 3)

    # The system omits FILTER_OFF after the reset while the link still drops notices
    writer.mark("core reset clears FILTER_OFF: the third walk trusts its filter again")
    writer.reset_core()
    restart(writer, ids, filter_off=False)
    read_all(writer, ids, lines)
    walks_with_lost_notices(writer, ids, lines, replicas, [True, True, False])

    writer.mark("core reset with FILTER_OFF in the restart sequence: every walk clears")
    writer.reset_core()
    restart(writer, ids, filter_off=True)
    read_all(writer, ids, lines)
    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 4)
    writer.filter_off(ids(), 0)
    two_walks(writer, ids)


# ============================================================================
# Cases: notices, walks and epochs
# ============================================================================


def cases_boundary(writer):
    ids = Ids()
    rng = writer.rng
    own = writer.own_chiplet
    used = set()
    start(writer, ids)
    two_walks(writer, ids)

    # Replica written elsewhere: noticed lines miss after the boundary, others hit
    writer.mark("stale replicas across a boundary, hash over bits 39:11")
    lines = []
    for index in range(64):
        lines.append((writer.line(fresh_tag(writer, used), rng.randrange(256)),
                      rng.choice([own, other_chiplet(writer, own)])))
    read_all(writer, ids, lines)
    for line, home in lines[:16]:
        writer.other_write(line, partial_mask(rng), random_line(rng))
        writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    writer.walk_start(ids())
    read_all(writer, ids, list(reversed(lines)))

    # Notices carry the slice select; addresses with another select must not alias
    writer.mark("notice address with its own slice select")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.read(ids(), line, other_chiplet(writer, own))
    writer.wait()
    alias = (line & ~0x1F) | ((writer.select ^ 0x0A) & 0x1F)
    writer.other_write(line, FULL_MASK, random_line(rng))
    writer.notice(alias, writer.model.epoch & 1)
    writer.wait()
    walk_now(writer, ids)
    writer.read(ids(), line, other_chiplet(writer, own))
    writer.wait()

    # R3: a write at a non-home chiplet reaches the home slice; home and third chiplet read it
    writer.mark("R3 remote write, boundary, reads at the home and a third chiplet")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.read(ids(), line, own)
    writer.wait()
    writer.remote_write(0xA0, other_chiplet(writer, own), line, partial_mask(rng), random_line(rng))
    writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    walk_now(writer, ids)
    writer.read(ids(), line, own)
    writer.remote_read(0xA1, other_chiplet(writer, own), line)
    writer.wait()
    writer.remote_read(0xA2, other_chiplet(writer, own), line)
    writer.wait()

    # R10: home entries follow the version rule and the filter
    writer.mark("R10 home line written elsewhere")
    homes = [writer.line(fresh_tag(writer, used), rng.randrange(256)) for _ in range(8)]
    for line in homes:
        writer.read(ids(), line, own)
    writer.wait()
    for line in homes[:4]:
        writer.remote_write(0xA3, other_chiplet(writer, own), line, FULL_MASK, random_line(rng))
        writer.notice(line, writer.model.epoch & 1)
        writer.wait()
    writer.walk_start(ids())
    for line in homes:
        writer.read(ids(), line, own)
    writer.wait()

    # R6: notices of the next epoch while its walk-start waits behind a loaded walk
    writer.mark("R6 next-epoch notices while walk-start is held")
    lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), other_chiplet(writer, own))
             for _ in range(12)]
    for line, home in lines:
        writer.read(ids(), line, home)
    writer.wait()
    writer.walk_start(ids())
    for line, home in lines:
        writer.read(ids(), line, home)
    writer.wait_requests()
    writer.walk_start(ids())
    for line, home in lines[:6]:
        writer.other_write(line, FULL_MASK, random_line(rng))
        writer.notice(line, writer.model.epoch & 1)
    for line, home in lines:
        writer.read(ids(), line, home)
    writer.wait()
    writer.walk_start(ids())
    for line, home in lines:
        writer.read(ids(), line, home)
    writer.wait()

    # Second review, case 4: a fill requested before the boundary is not installed after it
    writer.mark("case 4 fill from before walk-start is delivered only")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    home = other_chiplet(writer, own)
    writer.fill_version_offset(1)
    writer.hold_fills()
    writer.read(ids(), line, home)
    writer.wait(quiet=30)
    writer.fill_version_offset(0)
    writer.other_write(line, FULL_MASK, random_line(rng))
    writer.notice(line, writer.model.epoch & 1)
    writer.wait(quiet=10)
    writer.walk_start(ids())
    writer.delay(5)
    writer.release_fills()
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()

    writer.mark("case 4 read after walk-start does not join the old entry")
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.hold_fills()
    writer.read(ids(), line, home)
    writer.wait(quiet=30)
    writer.other_write(line, FULL_MASK, random_line(rng))
    writer.notice(line, writer.model.epoch & 1)
    writer.wait(quiet=10)
    writer.walk_start(ids())
    writer.read(ids(), line, home)
    writer.wait(quiet=30)
    writer.release_fills()
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()

    # Fill versions: a fill of another epoch is delivered and not installed
    writer.mark("fill with a version other than the current epoch")
    writer.fill_version_offset(-1)
    line = writer.line(fresh_tag(writer, used), rng.randrange(256))
    writer.read(ids(), line, home)
    writer.wait()
    writer.fill_version_offset(0)
    writer.read(ids(), line, home)
    writer.wait()
    writer.read(ids(), line, home)
    writer.wait()

    # Versions two epochs old are cleared without a probe
    writer.mark("entries older than the previous epoch")
    lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), home) for _ in range(6)]
    for line, home_chiplet in lines:
        writer.read(ids(), line, home_chiplet)
    writer.wait()
    writer.set_epoch(ids(), (writer.model.epoch + 2) & 63)
    writer.wait()
    walk_now(writer, ids)
    for line, home_chiplet in lines:
        writer.read(ids(), line, home_chiplet)
    writer.wait()

    # Notices of the new epoch during a walk, while the other filter is probed and then cleared
    two_walks(writer, ids)
    for round_index in range(2):
        writer.mark(f"new-epoch notices during a walk reach the next walk, epoch {writer.model.epoch}")
        lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)), rng.choice([own, other_chiplet(writer, own)]))
                 for _ in range(10)]
        read_all(writer, ids, lines)
        writer.walk_start(ids())
        for line, home_chiplet in lines[:5]:
            writer.other_write(line, FULL_MASK, random_line(rng))
            writer.notice(line, writer.model.epoch & 1)
        writer.wait()
        walk_now(writer, ids)
        read_all(writer, ids, lines)
        walk_now(writer, ids)

    # Notices of the ending epoch still arriving when the freeze reaches the notice side. Those taken
    # before it are written first; later ones, and the new epoch's notices queued behind them, wait for
    # the closing clear. The filler notices use a row that holds nothing, so their timing changes no
    # probe result.
    for round_index in range(2):
        writer.mark(f"notices of the ending epoch meet the freeze, round {round_index}")
        if writer.model.epoch & 1 == round_index:
            walk_now(writer, ids)
        lines = [(writer.line(fresh_tag(writer, used), rng.randrange(256)),
                  rng.choice([own, other_chiplet(writer, own)])) for _ in range(12)]
        read_all(writer, ids, lines)
        held = {filter_row(entry.line) for state in writer.model.sets for entry in state.ways if entry is not None}
        held |= {filter_row(line) for state in writer.model.sets for line in state.maybe}
        row = next(index for index in range(64) if index not in held)
        fillers = [writer.line(fresh_tag(writer, used), row * 4 + rng.randrange(4)) for _ in range(32)]
        ending = writer.model.epoch & 1
        for line in fillers[:24]:
            writer.notice(line, ending)
        writer.walk_start(ids())
        for line in fillers[24:]:
            writer.notice(line, ending)
        for line, home_chiplet in lines[:4]:
            writer.other_write(line, FULL_MASK, random_line(rng))
            writer.notice(line, writer.model.epoch & 1)
        writer.delay(30)
        for line, home_chiplet in lines[4:8]:
            writer.notice(line, ending)
        writer.wait()
        walk_now(writer, ids)
        read_all(writer, ids, lines)
        walk_now(writer, ids)
        read_all(writer, ids, lines)


# ============================================================================
# Cases: notice reset
# ============================================================================


def cases_reset_notice(writer):
    ids = Ids()
    rng = writer.rng
    own = writer.own_chiplet
    used = set()
    start(writer, ids)
    two_walks(writer, ids)

    # R7: the lost filter is not trusted by probes of a clear-all walk
    writer.mark("R7 notice, notice reset, walk-start, read ahead of the walker")
    home = other_chiplet(writer, own)
    lines = [writer.line(fresh_tag(writer, used), 255 - index) for index in range(8)]
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    for line in lines[:4]:
        writer.other_write(line, FULL_MASK, random_line(rng))
        writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    writer.reset_notice(cycles=8)
    writer.delay(20)
    writer.walk_start(ids())
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()

    # R8: notice reset held across walk-starts with reads queued behind them
    writer.mark("R8 walk-start while the notice domain is held in reset")
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    writer.hold_notice_reset()
    writer.delay(10)
    writer.walk_start(ids())
    for line in lines:
        writer.read(ids(), line, home)
    writer.walk_start(ids())
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    writer.release_notice_reset()
    writer.delay(200)
    two_walks(writer, ids)
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()
    for line in lines[:3]:
        writer.other_write(line, FULL_MASK, random_line(rng))
        writer.notice(line, writer.model.epoch & 1)
    writer.wait()
    walk_now(writer, ids)
    for line in lines:
        writer.read(ids(), line, home)
    writer.wait()


# ============================================================================
# Cases: protocol, one each from the review findings at the ports
# ============================================================================


def cases_protocol(writer):
    ids = Ids()
    rng = writer.rng
    own = writer.own_chiplet
    used = set()
    start(writer, ids)
    two_walks(writer, ids)

    for round_index in range(6):
        writer.mark(f"mixed writers of one line, round {round_index}")
        writer.fill_latency(10 + 20 * round_index, 10 + 20 * round_index)
        replica = writer.line(fresh_tag(writer, used), rng.randrange(256))
        home_line = writer.line(fresh_tag(writer, used), rng.randrange(256))
        home = other_chiplet(writer, own)
        writer.read(ids(), replica, home)
        writer.read(ids(), home_line, own)
        writer.wait()
        writer.write(ids(), replica, home, partial_mask(rng), random_line(rng))
        writer.remote_write(0xB0 + round_index, other_chiplet(writer, own), home_line, partial_mask(rng),
                            random_line(rng))
        writer.wait()
        writer.read(ids(), replica, home)
        writer.read(ids(), home_line, own)
        writer.remote_read(0xB8 + round_index, other_chiplet(writer, own), home_line)
        writer.wait()
        writer.other_write(replica, partial_mask(rng), random_line(rng))
        writer.notice(replica, writer.model.epoch & 1)
        writer.wait()
        writer.walk_start(ids())
        writer.read(ids(), replica, home)
        writer.read(ids(), home_line, own)
        writer.wait()
        writer.hold(VC_SLICE, 15)
        writer.write(ids(), replica, home, FULL_MASK, random_line(rng))
        writer.read(ids(), replica, home)
        writer.wait()
    writer.fill_latency(60, 60)

    # A WRITE miss of a home line and a READ behind it both go to memory on channel 2. Memory keeps
    # their order, so the FILL holds the written data and is installed with version E.
    for round_index, (held, mask) in enumerate([(False, FULL_MASK), (False, None), (True, FULL_MASK), (True, None)]):
        writer.mark(f"A2 write then read of a missing home line, round {round_index}")
        line = writer.line(fresh_tag(writer, used), rng.randrange(256))
        if held:
            writer.hold(VC_MEMORY, 20)
        writer.write(ids(), line, own, mask if mask is not None else partial_mask(rng), random_line(rng))
        writer.read(ids(), line, own)
        writer.wait()
        writer.read(ids(), line, own)
        writer.remote_read(0xC0 + round_index, other_chiplet(writer, own), line)
        writer.wait()


CASES = {
    "same_line": (cases_same_line, "same-line and same-set cases"),
    "config": (cases_config, "configuration cases"),
    "boundary": (cases_boundary, "notice, walk and epoch cases"),
    "reset_notice": (cases_reset_notice, "notice reset cases"),
    "protocol": (cases_protocol, "protocol cases"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (builder, title) in CASES.items():
        writer = CaseWriter(seed=args.seed + len(name))
        builder(writer)
        writer.write_file(out / f"{name}.hex", title)
        print(f"{name}: {writer.cases} cases, {writer.count_records()} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
