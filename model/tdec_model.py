# ====================================================================
# tdec_model.py      reference unpacker, walker and packet packer
# ====================================================================

from collections import deque
from dataclasses import dataclass, field

# ====================================================================
# Constants
# ====================================================================

IMAGE_BYTES      = 0x2000
IMAGE_HALFWORDS  = 0x1000
IMAGE_WORDS      = 0x800
WINDOW_WORDS     = 4
WALK_LIMIT       = 2048
COUNT_FULL       = 4095
RAS_DEPTH        = 48
FORMAT0_SPAN     = 77
COUNTER_MAX      = 0xFFFF

CAUSE_BRANCH     = 0
CAUSE_JUMP       = 1
CAUSE_INDIRECT   = 2
CAUSE_RETURN     = 3
CAUSE_SYNC       = 4
CAUSE_COUNT      = 5
CAUSE_ERROR      = 6

CAUSE_NAMES = ["branch", "jump", "indirect", "return", "sync", "count", "error"]

SEQUENTIAL = "sequential"
BRANCH     = "branch"
JUMP       = "jump"
RETURN     = "return"
INDIRECT   = "indirect"

LINK_REGISTERS = (1, 5)
MRET = 0x30200073
SRET = 0x10200073

MASK32 = 0xFFFFFFFF


def sign_extend(value, bits):
    sign = 1 << (bits - 1)
    return (value & (sign - 1)) - (value & sign)


# ====================================================================
# Packets
# ====================================================================

@dataclass
class Packet:
    format: int
    branches: int = 0
    map: int = 0
    address: int = 0
    discon: int = 0
    irreport: int = 0
    irdepth: int = 0
    subformat: int = 0

    def bits(self):
        """Return the packet as (value, width), first bit sent in bit 0."""
        fields = [(self.format, 2)]
        if self.format == 1:
            count = self.branches if self.branches else 31
            fields += [(self.branches, 5), (self.map, count)]
            if self.branches:
                fields += self.address_fields()
        elif self.format == 2:
            fields += self.address_fields()
        elif self.format == 3:
            fields += [(self.subformat, 2), (self.address >> 1, 31)]
        value = 0
        width = 0
        for field_value, field_width in fields:
            value |= (field_value & ((1 << field_width) - 1)) << width
            width += field_width
        return value, width

    def address_fields(self):
        return [(self.address >> 1, 31), (self.discon, 1),
                (self.irreport, 1), (self.irdepth, 6)]


def branch_packet(map_bits, address=None, discon=0, irreport=0, irdepth=0):
    """Format 1 or 2 from a list of map bits (0 taken) and an optional address."""
    value = 0
    for index, bit in enumerate(map_bits):
        value |= bit << index
    if address is None:
        assert len(map_bits) == 31
        return Packet(1, 0, value)
    if map_bits:
        assert 1 <= len(map_bits) <= 31
        return Packet(1, len(map_bits), value, address, discon, irreport, irdepth)
    return Packet(2, 0, 0, address, discon, irreport, irdepth)


def sync_packet(address, subformat=0):
    return Packet(3, address=address, subformat=subformat)


@dataclass
class Raw:
    value: int
    width: int


# ====================================================================
# Packer
# ====================================================================

def pack(items, padding=None):
    """Pack packets into (sync, word) pairs.

    A format 3 packet is moved to bit 0 of a new flagged word. The padding
    callable gets the number of bits to fill and returns their value.
    """
    words = []
    value = 0
    width = 0
    flagged = set()

    def align():
        nonlocal value, width
        gap = (-width) % 32
        if gap:
            fill = padding(gap) if padding else 0
            value |= (fill & ((1 << gap) - 1)) << width
            width += gap
        flagged.add(width // 32)

    for item in items:
        if isinstance(item, Packet):
            if item.format == 3:
                align()
            item_value, item_width = item.bits()
        else:
            item_value, item_width = item.value, item.width
        value |= (item_value & ((1 << item_width) - 1)) << width
        width += item_width

    width += (-width) % 32
    for index in range(width // 32):
        words.append((1 if index in flagged else 0, (value >> (32 * index)) & MASK32))
    return words


# ====================================================================
# Unpacker
# ====================================================================

@dataclass
class Entry:
    kind: str
    map_bits: list = field(default_factory=list)
    has_address: bool = False
    address: int = 0
    in_image: bool = False
    discon: int = 0
    irreport: int = 0
    irdepth: int = 0
    subformat: int = 0


def in_image(address, base):
    return (address >> 13) == (base >> 13)


class Unpacker:
    def __init__(self, base):
        self.base = base
        self.buffer = 0
        self.held = 0
        self.discarding = True
        self.format_errors = 0
        self.entries = []

    def push(self, sync, word):
        if sync:
            self.buffer = word
            self.held = 32
            self.discarding = False
        elif self.discarding:
            return
        else:
            self.buffer |= word << self.held
            self.held += 32
        self.parse()

    def field(self, offset, width):
        return (self.buffer >> offset) & ((1 << width) - 1)

    def consume(self, width):
        self.buffer >>= width
        self.held -= width

    def error(self):
        self.format_errors = min(self.format_errors + 1, COUNTER_MAX)
        self.entries.append(Entry("error"))
        self.buffer = 0
        self.held = 0
        self.discarding = True

    def address_entry(self, entry, offset):
        entry.has_address = True
        entry.address = self.field(offset, 31) << 1
        entry.in_image = in_image(entry.address, self.base)
        entry.discon = self.field(offset + 31, 1)
        entry.irreport = self.field(offset + 32, 1)
        entry.irdepth = self.field(offset + 33, 6)

    def parse(self):
        while self.held >= 2:
            packet_format = self.field(0, 2)

            # format 0: padding only when a flagged word cuts it short
            if packet_format == 0:
                if self.held < FORMAT0_SPAN:
                    return
                self.error()
                return

            if packet_format == 1:
                if self.held < 7:
                    return
                branches = self.field(2, 5)
                length = 38 if branches == 0 else 46 + branches
                if self.held < length:
                    return
                count = branches if branches else 31
                map_value = self.field(7, count)
                entry = Entry("branch", [(map_value >> i) & 1 for i in range(count)])
                if branches:
                    self.address_entry(entry, 7 + count)
                self.consume(length)
                self.entries.append(entry)
                continue

            if packet_format == 2:
                if self.held < 41:
                    return
                entry = Entry("branch")
                self.address_entry(entry, 2)
                self.consume(41)
                self.entries.append(entry)
                continue

            if self.held < 35:
                return
            subformat = self.field(2, 2)
            if subformat >= 2:
                self.error()
                return
            address = self.field(4, 31) << 1
            entry = Entry("sync", has_address=True, address=address,
                          in_image=in_image(address, self.base), subformat=subformat)
            self.consume(35)
            self.entries.append(entry)


# ====================================================================
# Instruction classes
# ====================================================================

def classify(instruction, wide):
    """Return (class, offset or None, call) of an RV32IC instruction."""
    if wide:
        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 31
        rs1 = (instruction >> 15) & 31
        if opcode == 0x63:
            offset = (((instruction >> 31) & 1) << 12) | (((instruction >> 7) & 1) << 11) \
                | (((instruction >> 25) & 0x3F) << 5) | (((instruction >> 8) & 0xF) << 1)
            return BRANCH, sign_extend(offset, 13), False
        if opcode == 0x6F:
            offset = (((instruction >> 31) & 1) << 20) | (((instruction >> 12) & 0xFF) << 12) \
                | (((instruction >> 20) & 1) << 11) | (((instruction >> 21) & 0x3FF) << 1)
            return JUMP, sign_extend(offset, 21), rd in LINK_REGISTERS
        if opcode == 0x67:
            if rd == 0 and rs1 in LINK_REGISTERS:
                return RETURN, None, False
            return INDIRECT, None, rd in LINK_REGISTERS
        if instruction in (MRET, SRET):
            return INDIRECT, None, False
        return SEQUENTIAL, None, False

    quadrant = instruction & 3
    funct3 = (instruction >> 13) & 7
    bit = lambda n: (instruction >> n) & 1
    if quadrant == 1 and funct3 in (1, 5):
        offset = (bit(12) << 11) | (bit(11) << 4) | (bit(10) << 9) | (bit(9) << 8) \
            | (bit(8) << 10) | (bit(7) << 6) | (bit(6) << 7) | (bit(5) << 3) \
            | (bit(4) << 2) | (bit(3) << 1) | (bit(2) << 5)
        return JUMP, sign_extend(offset, 12), funct3 == 1
    if quadrant == 1 and funct3 in (6, 7):
        offset = (bit(12) << 8) | (bit(11) << 4) | (bit(10) << 3) | (bit(6) << 7) \
            | (bit(5) << 6) | (bit(4) << 2) | (bit(3) << 1) | (bit(2) << 5)
        return BRANCH, sign_extend(offset, 9), False
    if quadrant == 2 and funct3 == 4:
        rs1 = (instruction >> 7) & 31
        rs2 = (instruction >> 2) & 31
        if rs2 == 0 and rs1 != 0:
            if bit(12) == 0:
                return (RETURN if rs1 in LINK_REGISTERS else INDIRECT), None, False
            return INDIRECT, None, True
    return SEQUENTIAL, None, False


# ====================================================================
# Walker
# ====================================================================

UNSYNC = "unsync"
WALK   = "walk"
STOP   = "stop"

# step outcomes
NEXT    = 0
END     = 1
RETIRED = 2
FAILED  = 3


class Walker:
    def __init__(self, image, base, depth):
        assert 1 <= depth <= RAS_DEPTH
        self.image = image
        self.base = base
        self.depth = depth
        self.state = UNSYNC
        self.stack = []
        self.records = []
        self.walk_errors = 0
        self.windows = 0
        self.highest_word = -1
        self.pc = 0
        self.start = 0
        self.count = 0
        self.last = 0
        self.stop_address = 0
        self.stalled = 0
        self.entry = None
        self.bits = deque()

    # records
    def record(self, cause, end):
        self.records.append((cause, self.count, end & MASK32, self.start & MASK32))

    def fail(self, counted=True):
        if self.state == WALK:
            self.record(CAUSE_ERROR, self.pc)
        elif self.state == STOP:
            self.records.append((CAUSE_ERROR, 0, self.stop_address, self.stop_address))
        if counted:
            self.walk_errors = min(self.walk_errors + 1, COUNTER_MAX)
        self.state = UNSYNC
        return FAILED

    # image
    def inside(self, address):
        return in_image(address, self.base)

    def halfword(self, address):
        index = ((address - self.base) & (IMAGE_BYTES - 1)) >> 1
        word = self.image[index >> 1]
        return (word >> (16 * (index & 1))) & 0xFFFF

    def push(self, address):
        self.stack.append(address & MASK32)
        if len(self.stack) > self.depth:
            self.stack.pop(0)

    # entries
    def take(self, entry):
        if entry.kind == "error":
            if self.state != UNSYNC:
                self.fail(counted=False)
            return

        if entry.kind == "sync":
            if not entry.in_image:
                self.fail()
                return
            if self.state == WALK and self.count:
                self.record(CAUSE_SYNC, self.last)
            self.stack.clear()
            self.pc = self.start = entry.address
            self.count = 0
            self.stalled = 0
            self.state = WALK
            return

        if self.state == UNSYNC:
            return
        if self.state == STOP:
            self.fail()
            return

        self.entry = entry
        self.bits = deque(entry.map_bits)
        while True:
            if self.stalled == WALK_LIMIT:
                self.fail()
                return
            outcome, progress = self.window()
            self.stalled = 0 if progress else self.stalled + 1
            if outcome in (RETIRED, FAILED):
                if outcome == RETIRED:
                    self.stalled = 0
                return

    def window(self):
        self.windows += 1
        first_word = ((self.pc - self.base) & (IMAGE_BYTES - 1)) >> 2
        last_word = first_word + WINDOW_WORDS - 1
        self.highest_word = max(self.highest_word, min(last_word, IMAGE_WORDS - 1))
        window_end = self.base + 4 * (last_word + 1)
        progress = False
        while True:
            outcome, took_bit = self.step(window_end)
            progress = progress or took_bit
            if outcome != NEXT:
                return outcome, progress

    def step(self, window_end):
        entry = self.entry
        pc = self.pc

        # window fit, judged from the first halfword, comes first
        low = self.halfword(pc)
        wide = (low & 3) == 3
        length = 4 if wide else 2
        if pc + length > window_end:
            return END, False

        # reported stop point, tested before the instruction is sorted
        if entry.has_address and not entry.discon and not self.bits \
                and entry.in_image and pc == entry.address:
            self.count += 1
            self.record(CAUSE_SYNC, pc)
            self.stop_address = pc
            self.state = STOP
            return RETIRED, False

        if wide and pc - self.base == IMAGE_BYTES - 2:
            return self.fail(), False
        instruction = low | (self.halfword(pc + 2) << 16) if wide else low
        kind, offset, call = classify(instruction, wide)
        following = (pc + length) & MASK32
        took_bit = False
        ended = False
        retired = False

        if kind == BRANCH:
            if not self.bits:
                return self.fail(), False
            taken = self.bits.popleft() == 0
            took_bit = True
            target = (pc + offset) & MASK32 if taken else following
            if not self.inside(target):
                return self.fail(), True
            self.count += 1
            if taken:
                self.record(CAUSE_BRANCH, pc)
                self.start = target
                self.count = 0
                ended = True
            self.pc = target
            if not self.bits and not entry.has_address:
                retired = True

        elif kind == JUMP:
            target = (pc + offset) & MASK32
            if not self.inside(target):
                return self.fail(), False
            if call:
                self.push(following)
            self.count += 1
            self.record(CAUSE_JUMP, pc)
            self.pc = self.start = target
            self.count = 0
            ended = True

        elif kind == RETURN:
            allowed = entry.has_address and entry.discon and not self.bits
            reported = allowed and entry.irreport and len(self.stack) == entry.irdepth
            if self.stack and not reported:
                target = self.stack.pop()
                if not self.inside(target):
                    return self.fail(), False
            else:
                if not allowed:
                    return self.fail(), False
                if not entry.in_image:
                    return self.fail(), False
                if self.stack:
                    self.stack.pop()
                target = entry.address
                retired = True
            self.count += 1
            self.record(CAUSE_RETURN, pc)
            self.pc = self.start = target
            self.count = 0
            ended = True

        elif kind == INDIRECT:
            if not (entry.has_address and entry.discon and not self.bits):
                return self.fail(), False
            if not entry.in_image:
                return self.fail(), False
            if call:
                self.push(following)
            self.count += 1
            self.record(CAUSE_INDIRECT, pc)
            self.pc = self.start = entry.address
            self.count = 0
            ended = True
            retired = True

        else:
            if not self.inside(following):
                return self.fail(), False
            self.count += 1
            self.pc = following

        self.last = pc
        if not ended and self.count == COUNT_FULL:
            self.record(CAUSE_COUNT, pc)
            self.start = self.pc
            self.count = 0
            ended = True
        if retired:
            return RETIRED, True
        if ended or (took_bit and not self.bits):
            return END, took_bit
        return NEXT, took_bit


# ====================================================================
# Channel
# ====================================================================

@dataclass
class ChannelResult:
    records: list
    format_errors: int
    walk_errors: int
    windows: int
    highest_word: int
    entries: list


def decode_channel(image_words, stream, base, depth=RAS_DEPTH):
    """Decode one channel: image words by index, stream of (sync, word)."""
    image = [0] * IMAGE_WORDS
    for index, word in image_words.items():
        image[index] = word & MASK32
    unpacker = Unpacker(base)
    walker = Walker(image, base, depth)
    entries = []
    for sync, word in stream:
        unpacker.push(sync, word)
        while unpacker.entries:
            entry = unpacker.entries.pop(0)
            entries.append(entry)
            walker.take(entry)
    return ChannelResult(walker.records, unpacker.format_errors, walker.walk_errors,
                         walker.windows, walker.highest_word, entries)


# ====================================================================
# Record link stall counter (release 1.2) and its hold (release 1.7)
# ====================================================================

class StallCounter:
    """RECSTALL, one clk_core rising edge at a time."""

    def __init__(self):
        self.value = 0
        self.pending = False

    def edge(self, rec_valid, rec_ready, clear=False, reset=False, hold=False):
        """Value after this edge, given the link at the edge and CTRL bit 2
        after it (release 1.7; left False, the count of release 1.6)."""
        if reset:
            self.value = 0
            self.pending = False
            return self.value
        # The stall is registered first, so it counts one edge later, and a
        # write in the cycle of an increment wins, held or not
        if clear:
            self.value = 0
        elif self.pending:
            self.value = (self.value + 1) & MASK32
        self.pending = bool(rec_valid) and not rec_ready and not hold
        return self.value
