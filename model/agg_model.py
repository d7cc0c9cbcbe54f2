# ==================================================================
# agg_model.py : push aggregator reference model
# ==================================================================

from dataclasses import dataclass, field

import numpy as np

# ------------------------------------------------------------------
# Codes and sizes
# ------------------------------------------------------------------

SLOTS = 128
BEATS = 8
LANES_PER_BEAT = 8
ELEMENTS = BEATS * LANES_PER_BEAT
GROUPS = 256
SUBSCRIBERS = 64
HOST = 64

OPCODE_PUSH = 0x01
OPCODE_CONFIG = 0x02
OPCODE_STATUS = 0x03

REG_WORKER_COUNT = 0x00
REG_TIMEOUT_LIMIT = 0x01
REG_BITMAP = 0x02

TUSER_RESULT = 0
TUSER_FLUSH = 1
TUSER_COLLISION = 2
TUSER_STATUS = 3

WORKER_COUNT_RESET = 1
TIMEOUT_LIMIT_RESET = 1000

FP32_NEGATIVE_ZERO = 0x80000000
FP32_QUIET_NAN = 0x7FC00000
BF16_NEGATIVE_ZERO = 0x8000
BF16_QUIET_NAN = 0x7FC0

PAD_BEAT = int("8000" * LANES_PER_BEAT, 16)

# Status reply fields that a comparison may skip
MASK_NONE = 0
MASK_ERRORS = 1
ERRORS_FIELD = ((1 << 16) - 1) << 80


# ------------------------------------------------------------------
# Hash and fields
# ------------------------------------------------------------------

def slot_of(key):
    key &= 0xFFFFFFFF
    return ((key & 0x7F) ^ ((key >> 7) & 0x7F) ^ ((key >> 14) & 0x7F)
            ^ ((key >> 21) & 0x7F) ^ ((key >> 28) & 0x0F))


def key_for_slot(slot, upper):
    """Key whose bits [31:7] are taken from upper and whose hash is slot."""
    key = (upper << 7) & 0xFFFFFFFF
    return key | (slot_of(key) ^ slot)


def push_header(key, worker, group=0):
    return ((key & 0xFFFFFFFF) | ((worker & 0x3F) << 32)
            | (OPCODE_PUSH << 40) | ((group & 0xFF) << 48))


def config_header(address, data, group=0):
    return ((OPCODE_CONFIG << 40) | ((group & 0xFF) << 48)
            | ((address & 0xFF) << 56) | ((data & ((1 << 64) - 1)) << 64))


def status_header():
    return OPCODE_STATUS << 40


def egress_header(key, count, worker, group, slot):
    return ((key & 0xFFFFFFFF) | ((count & 0x7F) << 32) | ((worker & 0x3F) << 40)
            | ((group & 0xFF) << 48) | ((slot & 0x7F) << 56))


def pack_beat(lanes):
    word = 0
    for index, value in enumerate(lanes):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_beat(word):
    return [(word >> (16 * index)) & 0xFFFF for index in range(LANES_PER_BEAT)]


def row_to_beats(elements):
    return [pack_beat(elements[8 * j:8 * j + 8]) for j in range(BEATS)]


def beats_to_row(beats):
    row = []
    for word in beats:
        row.extend(unpack_beat(word))
    return row


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def bf16_to_fp32(values):
    return np.asarray(values, dtype=np.uint32) << np.uint32(16)


def fp32_add(a_bits, b_bits):
    """Binary32 addition, round to nearest even, NaNs made canonical."""
    a = np.asarray(a_bits, dtype=np.uint32)
    b = np.asarray(b_bits, dtype=np.uint32)
    with np.errstate(all="ignore"):
        total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    total = total.copy()
    total[np.isnan(total.view(np.float32))] = FP32_QUIET_NAN
    return total


def fp32_to_bf16(bits):
    """Round to nearest even on the low sixteen bits, NaN to 0x7FC0."""
    out = []
    for value in np.asarray(bits, dtype=np.uint32).tolist():
        if (value & 0x7F800000) == 0x7F800000 and (value & 0x007FFFFF):
            out.append(BF16_QUIET_NAN)
            continue
        odd = (value >> 16) & 1
        out.append(((value + 0x7FFF + odd) >> 16) & 0xFFFF)
    return out


# ------------------------------------------------------------------
# Packets
# ------------------------------------------------------------------

@dataclass
class Egress:
    tuser: int
    tdest: int
    beats: list
    mask: int = MASK_NONE

    def words(self):
        """(tdata, tlast, tdest, tuser, mask) for every beat."""
        last = len(self.beats) - 1
        return [(word, index == last, self.tdest, self.tuser, self.mask)
                for index, word in enumerate(self.beats)]


@dataclass
class Slot:
    live: bool = False
    key: int = 0
    count: int = 0
    group: int = 0
    total: np.ndarray = field(
        default_factory=lambda: np.full(ELEMENTS, FP32_NEGATIVE_ZERO, dtype=np.uint32))


@dataclass
class Flush:
    """Flush row for a slot that is expired at its directory access."""
    slot: int


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------

class Aggregator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.worker_count = WORKER_COUNT_RESET
        self.timeout_limit = TIMEOUT_LIMIT_RESET
        self.bitmaps = [0] * GROUPS
        self.pushes = 0
        self.completed = 0
        self.collisions = 0
        self.flushes = 0
        self.errors = 0

    # stream framing
    def run(self, events):
        """Events are ingress beats (tdata, tlast) and Flush items, in order."""
        egress = []
        packet = []
        for event in events:
            if isinstance(event, Flush):
                if packet:
                    raise ValueError("flush row inside an ingress packet")
                egress.extend(self.flush(event.slot))
                continue
            packet.append(event)
            if event[1]:
                egress.extend(self.packet([word for word, _ in packet]))
                packet = []
        return egress

    def packet(self, words):
        """One ingress packet, header first, TLAST on its last word."""
        header = words[0]
        extra = words[1:]
        opcode = (header >> 40) & 0xFF
        if opcode == OPCODE_PUSH:
            return self.push(header, extra)
        if opcode == OPCODE_CONFIG:
            if extra:
                self.errors += 1
            self.configure(header)
            return []
        if opcode == OPCODE_STATUS:
            malformed = bool(extra)
            reply = self.status(MASK_ERRORS if malformed else MASK_NONE)
            if malformed:
                self.errors += 1
            return [reply]
        self.errors += 1
        return []

    # registers
    def configure(self, header):
        address = (header >> 56) & 0xFF
        data = header >> 64
        group = (header >> 48) & 0xFF
        if address == REG_WORKER_COUNT:
            value = data & 0x7F
            self.worker_count = min(max(value, 1), 64)
        elif address == REG_TIMEOUT_LIMIT:
            self.timeout_limit = data & 0xFFFF
        elif address == REG_BITMAP:
            self.bitmaps[group] = data & ((1 << 64) - 1)
        else:
            self.errors += 1

    def status(self, mask=MASK_NONE):
        word = ((self.pushes & 0xFFFFFFFF)
                | ((self.completed & 0xFFFF) << 32)
                | ((self.collisions & 0xFFFF) << 48)
                | ((self.flushes & 0xFFFF) << 64)
                | ((self.errors & 0xFFFF) << 80)
                | ((self.worker_count & 0x7F) << 96)
                | ((self.timeout_limit & 0xFFFF) << 104))
        return Egress(TUSER_STATUS, HOST, [word], mask)

    # rows
    def push(self, header, data):
        self.pushes += 1
        if len(data) != BEATS:
            self.errors += 1
        data = (list(data) + [PAD_BEAT] * BEATS)[:BEATS]
        key = header & 0xFFFFFFFF
        worker = (header >> 32) & 0x3F
        group = (header >> 48) & 0xFF
        index = slot_of(key)
        slot = self.slots[index]
        values = bf16_to_fp32(beats_to_row(data))

        if slot.live and slot.key != key:
            self.collisions += 1
            head = egress_header(key, 0, worker, group, index)
            return [Egress(TUSER_COLLISION, HOST, [head] + data)]

        if not slot.live:
            slot.live = True
            slot.key = key
            slot.group = group
            slot.count = 1
            slot.total = fp32_add(np.full(ELEMENTS, FP32_NEGATIVE_ZERO, dtype=np.uint32), values)
        else:
            slot.count += 1
            slot.total = fp32_add(slot.total, values)

        if slot.count < self.worker_count:
            return []
        self.completed += 1
        return self.send(index, TUSER_RESULT, worker)

    def flush(self, index):
        slot = self.slots[index]
        if not slot.live:
            return []
        slot.total = fp32_add(slot.total, np.full(ELEMENTS, FP32_NEGATIVE_ZERO, dtype=np.uint32))
        self.flushes += 1
        return self.send(index, TUSER_FLUSH, 0)

    def send(self, index, tuser, worker):
        slot = self.slots[index]
        slot.live = False
        head = egress_header(slot.key, slot.count, worker, slot.group, index)
        body = row_to_beats(fp32_to_bf16(slot.total))
        bitmap = self.bitmaps[slot.group]
        return [Egress(tuser, bit, [head] + body)
                for bit in range(SUBSCRIBERS) if (bitmap >> bit) & 1]

    def live_slots(self):
        return [index for index, slot in enumerate(self.slots) if slot.live]


# ------------------------------------------------------------------
# Packet builders
# ------------------------------------------------------------------

def push_packet(key, worker, group, elements, data_beats=BEATS):
    """Ingress beats of a push; data_beats other than eight gives a malformed one."""
    body = row_to_beats(elements)
    while len(body) < data_beats:
        body.append(body[len(body) % BEATS] ^ 0x0001)
    body = body[:data_beats]
    words = [push_header(key, worker, group)] + body
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def config_packet(address, data, group=0, extra_beats=0):
    words = [config_header(address, data, group)] + [0x5A5A << 16 * (i % 8) for i in range(extra_beats)]
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def status_packet(extra_beats=0):
    words = [status_header()] + [0xA5A5 << 16 * (i % 8) for i in range(extra_beats)]
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def raw_packet(opcode, beats):
    words = [opcode << 40] + [0x1234 * (i + 1) for i in range(beats)]
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]
