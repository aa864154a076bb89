#!/usr/bin/env python3
# ============================================================================
# dcr_model.py   Rancagua-DCR reference model
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

SLICES      = 8
SLOTS       = 32
SETS        = 64
WAYS        = 4
CLEAR_SIZE  = 64
COUNTERS    = 5

KIND_CLEAR      = 0
KIND_CONSTANT   = 1
KIND_COMPRESSED = 2
KIND_ERROR      = 3

CAUSE_SURFACE  = 1
CAUSE_RESERVED = 2

HIT       = 0
MISS      = 1
CMP_ERROR = 2
TAG_ERROR = 3
FILL_DROP = 4

CHECK_MASKS = (0x2AAD5B, 0x33366D, 0x03C78E, 0x3C07F0, 0x3FF800)

# Register map
ID_VALUE     = 0x44435201
REG_ID       = 0x000
REG_CONTROL  = 0x008
REG_DATA     = (0x010, 0x014, 0x018, 0x01C)
REG_SURFACE  = 0x020
REG_CLEAR    = 0x024
COUNT_BASE   = 0x100
COUNT_STRIDE = 0x20

OKAY   = 0
SLVERR = 2

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    """A scenario whose outcome the specification leaves open."""


def parity(value):
    return bin(value).count("1") & 1


def check_bits(tag):
    low = 0
    for bit, mask in enumerate(CHECK_MASKS):
        low |= parity(tag & mask) << bit
    return low | ((parity(tag) ^ parity(low)) << 5)


def decode(code):
    """Kind, sector count minus one and clear index of a metadata code."""
    if code <= 0x3F:
        return KIND_CLEAR, 0, code
    if code == 0x40:
        return KIND_CONSTANT, 0, None
    if 0x80 <= code <= 0x87:
        return KIND_COMPRESSED, code & 7, None
    if code == 0xFF:
        return KIND_COMPRESSED, 7, None
    return KIND_ERROR, 0, None


def line_code(line_data, offset):
    return (line_data >> (8 * offset)) & 0xFF


def count_address(slice_index, event):
    return COUNT_BASE + COUNT_STRIDE * slice_index + 4 * event


# ----------------------------------------------------------------------------
# Tap and outcome records
# ----------------------------------------------------------------------------

@dataclass
class Tap:
    block: int
    slot: int
    tag: int

    def word(self):
        return (self.tag << 37) | (self.slot << 32) | self.block


@dataclass
class Outcome:
    kind: int
    sectors: int
    value: int          # fetch tag, error cause or clear color
    lookup: bool = False
    hit: bool = False
    miss_line: int = None
    tag_error: bool = False
    entry: int = 0

    def descriptor(self, tap_tag):
        payload = self.value
        return (payload << 32) | (self.sectors << 29) | (self.kind << 27) | tap_tag

    def same_descriptor(self, other):
        return (self.kind, self.sectors, self.value) == (other.kind, other.sectors, other.value)


@dataclass
class PendingMiss:
    tap: Tap
    entry: int
    line: int
    offset: int
    set_index: int
    way: int
    stale: bool
    data: int
    outcome: Outcome


# ----------------------------------------------------------------------------
# Metadata cache of one slice
# ----------------------------------------------------------------------------

@dataclass
class CacheSet:
    valid: list = field(default_factory=lambda: [False] * WAYS)
    word: list = field(default_factory=lambda: [(0, 0)] * WAYS)
    data: list = field(default_factory=lambda: [0] * WAYS)
    tree: int = 0
    previous_way: int = 0
    previous_failed: bool = False

    def lru_way(self):
        if self.tree & 1:
            return 2 | ((self.tree >> 2) & 1)
        return (self.tree >> 1) & 1

    def touch(self, way):
        pair_bit = 2 if way & 2 else 1
        self.tree &= ~(1 | (1 << pair_bit))
        self.tree |= ((way >> 1) ^ 1) | (((way & 1) ^ 1) << pair_bit)


class Cache:
    """Ways, check bits, tree pseudo-LRU and victim choice."""

    def __init__(self):
        self.sets = [CacheSet() for _ in range(SETS)]

    def reset(self):
        self.sets = [CacheSet() for _ in range(SETS)]

    def invalidate(self):
        for entry in self.sets:
            entry.valid = [False] * WAYS
            entry.tree = 0
            entry.previous_way = 0
            entry.previous_failed = False

    def lookup(self, line, commit):
        tag = line >> 6
        entry = self.sets[line & (SETS - 1)]
        hit_way = None
        failed = []
        for way in range(WAYS):
            if not entry.valid[way]:
                continue
            stored_tag, stored_check = entry.word[way]
            if stored_check != check_bits(stored_tag):
                failed.append(way)
            elif stored_tag == tag:
                hit_way = way
        if commit and hit_way is not None:
            entry.touch(hit_way)
        if commit and entry.previous_way in failed:
            entry.previous_failed = True
        return hit_way, failed

    def victim(self, line, failed):
        """Way for the fill of a lookup that missed, after that lookup was committed."""
        entry = self.sets[line & (SETS - 1)]
        invalid = [w for w in range(WAYS) if not entry.valid[w]]
        if failed:
            way = min(failed)
        elif invalid:
            way = min(invalid)
        else:
            way = entry.lru_way()
        if entry.previous_way == way and (entry.previous_failed or way in failed):
            way = (way + 1) % WAYS
        return way

    def install(self, line, way, data, mask):
        tag = line >> 6
        entry = self.sets[line & (SETS - 1)]
        check = check_bits(tag)
        if (mask >> way) & 1:
            check ^= 1
        entry.valid[way] = True
        entry.word[way] = (tag, check)
        entry.data[way] = data
        entry.touch(way)
        entry.previous_way = way
        entry.previous_failed = False

    def data(self, line, way):
        return self.sets[line & (SETS - 1)].data[way]


# ----------------------------------------------------------------------------
# Slice and block state
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, index, rob_depth):
        self.index = index
        self.rob_depth = rob_depth
        self.cache = Cache()
        self.next_entry = 0
        self.pending = None

    def reset(self):
        self.cache.reset()
        self.next_entry = 0
        self.pending = None


@dataclass
class Surface:
    valid: bool = False
    base: int = 0
    reserved: int = 0


class Block:
    """State seen at the ports and registers of dcr_top."""

    def __init__(self, rob_depth=64):
        if not 32 <= rob_depth <= 96:
            raise ValueError("ROB_DEPTH outside 32 to 96")
        self.rob_depth = rob_depth
        self.slices = [Slice(k, rob_depth) for k in range(SLICES)]
        self.clear = [None] * CLEAR_SIZE
        self.l2 = {}
        self.core_reset()

    # Resets
    def core_reset(self):
        self.surfaces = [Surface() for _ in range(SLOTS)]
        self.staging = [0, 0, 0, 0]
        self.mask = 0
        self.counters = [[0] * COUNTERS for _ in range(SLICES)]
        for unit in self.slices:
            unit.reset()

    def count(self, slice_index, event):
        self.counters[slice_index][event] = (self.counters[slice_index][event] + 1) & MASK32

    # Register port
    def write(self, address, value, strobe=0xF):
        if strobe != 0xF:
            return SLVERR
        if address in REG_DATA:
            self.staging[REG_DATA.index(address)] = value & MASK32
            return OKAY
        if address == REG_CONTROL:
            if value & 1:
                self.invalidate((value >> 4) & 0xF)
            if value & 2:
                self.counters = [[0] * COUNTERS for _ in range(SLICES)]
            return OKAY
        if address == REG_SURFACE:
            self.surfaces[value & 0x1F] = Surface(bool(value & 0x100), self.staging[0],
                                                  self.staging[1] & 0x3FFF)
            return OKAY
        if address == REG_CLEAR:
            color = 0
            for word in reversed(self.staging):
                color = (color << 32) | word
            self.clear[value & 0x3F] = color
            return OKAY
        return SLVERR

    def read(self, address):
        """Response and data of a read; data None where only the response is known."""
        if address == REG_ID:
            return OKAY, ID_VALUE
        if address in (REG_CONTROL, REG_SURFACE, REG_CLEAR):
            return OKAY, 0
        if address in REG_DATA:
            return OKAY, self.staging[REG_DATA.index(address)]
        offset = address - COUNT_BASE
        if 0 <= offset < COUNT_STRIDE * SLICES and offset % COUNT_STRIDE < 4 * COUNTERS \
                and offset % 4 == 0:
            return OKAY, self.counters[offset // COUNT_STRIDE][(offset % COUNT_STRIDE) // 4]
        return SLVERR, None

    def invalidate(self, mask):
        self.mask = mask
        for unit in self.slices:
            unit.cache.invalidate()
            if unit.pending is not None:
                unit.pending.stale = True

    # Taps
    def surface_of(self, tap):
        return self.surfaces[tap.slot]

    def resolve(self, slice_index, tap, commit=True, surface=None, clear=None):
        """Outcome of one tap; a miss leaves the slice waiting for its fill."""
        unit = self.slices[slice_index]
        surface = surface or self.surface_of(tap)
        entry = unit.next_entry
        if commit:
            unit.next_entry = (entry + 1) % self.rob_depth
        if not surface.valid:
            return Outcome(KIND_ERROR, 0, CAUSE_SURFACE, entry=entry)

        address = (surface.base + tap.block) & MASK32
        line = address >> 4
        offset = address & 0xF
        hit_way, failed = unit.cache.lookup(line, commit)
        if commit:
            if failed:
                self.count(slice_index, TAG_ERROR)
            self.count(slice_index, HIT if hit_way is not None else MISS)

        if hit_way is not None:
            code = line_code(unit.cache.data(line, hit_way), offset)
            outcome = self.outcome(code, entry, clear)
            outcome.lookup, outcome.hit, outcome.tag_error = True, True, bool(failed)
            return outcome

        outcome = Outcome(KIND_ERROR, 0, 0, lookup=True, hit=False, miss_line=line,
                          tag_error=bool(failed), entry=entry)
        if not commit:
            return outcome
        if line not in self.l2:
            raise ModelError("miss on line %07x that L2 does not hold" % line)
        way = unit.cache.victim(line, failed)
        unit.pending = PendingMiss(tap, entry, line, offset, line & (SETS - 1), way, False,
                                   self.l2[line], outcome)
        return outcome

    def outcome(self, code, entry, clear=None):
        kind, sectors, index = decode(code)
        if kind == KIND_CLEAR:
            table = clear if clear is not None else self.clear
            if table[index] is None:
                raise ModelError("clear entry %d read before it was written" % index)
            return Outcome(kind, 0, table[index], entry=entry)
        if kind == KIND_ERROR:
            return Outcome(kind, 0, CAUSE_RESERVED, entry=entry)
        return Outcome(kind, sectors, entry, entry=entry)

    def fill(self, slice_index, line, data=None):
        """A fill return for the slice; gives the waiting tap's outcome or None if dropped."""
        unit = self.slices[slice_index]
        pending = unit.pending
        if pending is None or pending.line != line:
            self.count(slice_index, FILL_DROP)
            return None
        data = pending.data if data is None else data
        code = line_code(data, pending.offset)
        result = self.outcome(code, pending.entry)
        outcome = pending.outcome
        outcome.kind, outcome.sectors, outcome.value = result.kind, result.sectors, result.value
        if not pending.stale:
            unit.cache.install(line, pending.way, data, self.mask)
        unit.pending = None
        return outcome

    def completion_error(self, slice_index):
        self.count(slice_index, CMP_ERROR)
