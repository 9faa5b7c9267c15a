"""Packet-level reference model of the Feodosia-ECA engine (eca_top)."""

from dataclasses import dataclass, field

BEATS = 8
SLOTS = 16
MAX_FRAGMENTS = 4
MACROS = 44
MACROS_PER_SLICE = 11

OP_UPDATE = 0x1
OP_COMMIT = 0x2
OP_CFG_WRITE = 0x4
OP_CFG_READ = 0x5

APPLIED = 0x0
STALE = 0x1
BEYOND_WINDOW = 0x2
OUTSIDE_WINDOW = 0x3
TABLE_FULL = 0x4
BUSY = 0x5
MALFORMED = 0x6
DUPLICATE = 0x7
BAD_REGISTER = 0x8
HELD = 0xF

REG_COEF_TABLE = 0x0000
REG_WINDOW_BASE = 0x0001
REG_WINDOW_DEPTH = 0x0002
REG_LOCAL_FRAGMENTS = 0x0003
REG_FRAG_BASE_LO = 0x0004
REG_FRAG_BASE_HI = 0x0008
REG_MBIST_START = 0x0010
REG_STATUS = 0x0011
REG_COEF_ROW = 0x0020
REG_WINDOW_ENTRY = 0x0100
REG_MBIST_RESULT = 0x0200

MASK64 = (1 << 64) - 1


def gf_multiply(a, b):
    product = 0
    for i in range(8):
        if (b >> i) & 1:
            product ^= a
        a = ((a << 1) ^ 0x11D) if a & 0x80 else (a << 1)
    return product


GF_PRODUCT = [bytes(gf_multiply(a, b) for b in range(256)) for a in range(256)]


def gf_scale(coef, beat):
    """Multiply every byte of a 64-byte beat (an int, byte i at bits 8i+7:8i) by coef."""
    row = GF_PRODUCT[coef]
    return int.from_bytes(bytes(row[x] for x in beat.to_bytes(64, "little")), "little")


def initial_beat(addr):
    """Content of a memory beat that was never written, the same hash the testbench uses."""
    value = 0
    for w in range(8):
        x = (addr + w * 0x9E3779B97F4A7C15) & MASK64
        x ^= x >> 31
        x = (x * 0xBF58476D1CE4E5B9) & MASK64
        x ^= x >> 29
        value |= x << (64 * w)
    return value


def update_header(tag, version, src, commit):
    return ((OP_COMMIT if commit else OP_UPDATE) << 60) | (src << 56) | (version << 40) | tag


def config_header(index, write):
    return ((OP_CFG_WRITE if write else OP_CFG_READ) << 60) | (index << 40)


@dataclass
class Packet:
    header: int
    beats: list
    lasts: list = None

    def __post_init__(self):
        if self.lasts is None:
            self.lasts = [i == len(self.beats) - 1 for i in range(len(self.beats))]

    @property
    def opcode(self):
        return self.header >> 60


@dataclass
class Slot:
    expected: int
    held: dict = field(default_factory=dict)
    acc: list = field(default_factory=lambda: [[0] * BEATS for _ in range(MAX_FRAGMENTS)])


class EcaModel:
    """Completion records and memory writes for a packet stream.

    Replays are taken at once, which gives the outcome of every packet whose decision does not
    depend on when a replay or a fold write finishes inside the engine. Records come out in one
    order the interface allows; a commit's record follows its writes.
    """

    def __init__(self, memory=None):
        self.memory = dict(memory or {})
        self.records = []
        self.writes = []
        self.reset()

    def reset(self):
        self.coef = [[0] * MAX_FRAGMENTS for _ in range(16)]
        self.window_base = 0
        self.depth = 3
        self.frags = 4
        self.frag_base = [0] * MAX_FRAGMENTS
        self.window = [0] * 256
        self.mbist_result = [0] * MACROS
        self.slots = {}
        self.dead = False

    def read(self, addr):
        return self.memory.get(addr, initial_beat(addr))

    def expected_version(self, tag):
        if tag in self.slots:
            return self.slots[tag].expected
        return self.window[tag & 0xFF]

    def idle(self):
        return not self.slots

    # stream

    def send(self, packet):
        """Decide one packet; returns its status (HELD for a held version), None if not taken."""
        if self.dead:
            return None
        op = packet.opcode
        if op in (OP_UPDATE, OP_COMMIT):
            for i in range(min(len(packet.lasts), BEATS)):
                if packet.lasts[i] and i < BEATS - 1:
                    return self._malformed(packet)
            if len(packet.beats) < BEATS or not packet.lasts[BEATS - 1]:
                return self._malformed(packet)
            return self._update(packet)
        if op in (OP_CFG_WRITE, OP_CFG_READ):
            if not packet.lasts[0]:
                return self._malformed(packet)
            return self._config(packet)
        return self._malformed(packet)

    def _record(self, value):
        self.records.append(value)

    def _malformed(self, packet):
        op = packet.opcode
        if op in (OP_CFG_WRITE, OP_CFG_READ):
            self._record(self._config_record(MALFORMED, op, (packet.header >> 40) & 0xFFFF, 0))
        else:
            self._record((MALFORMED << 60) | (packet.header & ((1 << 60) - 1)))
        self.dead = True
        return MALFORMED

    def _reject(self, packet, status):
        self._record((status << 60) | (packet.header & ((1 << 60) - 1)))
        return status

    def _update(self, packet):
        tag = packet.header & ((1 << 40) - 1)
        version = (packet.header >> 40) & 0xFFFF
        if tag >> 8 != self.window_base:
            return self._reject(packet, OUTSIDE_WINDOW)
        slot = self.slots.get(tag)
        e = self.expected_version(tag)
        d = (version - e) & 0xFFFF
        if d >= 0x8000:
            return self._reject(packet, STALE)
        if d > self.depth:
            return self._reject(packet, BEYOND_WINDOW)
        if slot is not None and version in slot.held:
            return self._reject(packet, DUPLICATE)
        if slot is None and len(self.slots) >= SLOTS:
            return self._reject(packet, TABLE_FULL)
        if slot is None:
            slot = self.slots[tag] = Slot(e)
        if d:
            slot.held[version] = packet
            return HELD
        self._apply(packet)
        while tag in self.slots and self.slots[tag].expected in self.slots[tag].held:
            slot = self.slots[tag]
            self._apply(slot.held.pop(slot.expected))
        return APPLIED

    def _apply(self, packet):
        tag = packet.header & ((1 << 40) - 1)
        version = (packet.header >> 40) & 0xFFFF
        src = (packet.header >> 56) & 0xF
        slot = self.slots[tag]
        for j in range(self.frags):
            for b in range(BEATS):
                slot.acc[j][b] ^= gf_scale(self.coef[src][j], packet.beats[b])
        slot.expected = (version + 1) & 0xFFFF
        if packet.opcode == OP_COMMIT:
            for b in range(BEATS):
                for j in range(self.frags):
                    addr = (self.frag_base[j] + tag * 512 + b * 64) & MASK64
                    data = self.read(addr) ^ slot.acc[j][b]
                    self.memory[addr] = data
                    self.writes.append((addr, data))
                    slot.acc[j][b] = 0
            if not slot.held:
                self.window[tag & 0xFF] = slot.expected
                del self.slots[tag]
        self._record((APPLIED << 60) | (packet.header & ((1 << 60) - 1)))

    # configuration

    @staticmethod
    def _config_record(status, op, index, value):
        return (status << 60) | (op << 56) | (index << 32) | (value & 0xFFFFFFFF)

    @staticmethod
    def write_is_bad(index, data):
        if index in (REG_COEF_TABLE, REG_WINDOW_BASE):
            return False
        if index == REG_WINDOW_DEPTH:
            return data & 0x3 == 0
        if index == REG_LOCAL_FRAGMENTS:
            return not 1 <= data & 0x7 <= 4
        if REG_FRAG_BASE_LO <= index < REG_FRAG_BASE_LO + 4:
            return False
        if index == REG_MBIST_START:
            return data & ((1 << MACROS) - 1) == 0
        return index >> 8 != 0x01

    def read_register(self, index):
        if index == REG_WINDOW_BASE:
            return self.window_base
        if index == REG_WINDOW_DEPTH:
            return self.depth
        if index == REG_LOCAL_FRAGMENTS:
            return self.frags
        if REG_FRAG_BASE_LO <= index < REG_FRAG_BASE_LO + 4:
            return self.frag_base[index - REG_FRAG_BASE_LO] & 0xFFFFFFFF
        if REG_FRAG_BASE_HI <= index < REG_FRAG_BASE_HI + 4:
            return self.frag_base[index - REG_FRAG_BASE_HI] >> 32
        if index == REG_STATUS:
            return 2 if self.idle() else 0
        if REG_COEF_ROW <= index < REG_COEF_ROW + 16:
            row = self.coef[index - REG_COEF_ROW]
            return sum(row[c] << (8 * c) for c in range(MAX_FRAGMENTS))
        if index >> 8 == 0x01:
            return self.window[index & 0xFF]
        if REG_MBIST_RESULT <= index < REG_MBIST_RESULT + MACROS:
            return self.mbist_result[index - REG_MBIST_RESULT]
        return None

    def _config(self, packet):
        op = packet.opcode
        index = (packet.header >> 40) & 0xFFFF
        data = packet.beats[0]
        if op == OP_CFG_READ:
            value = self.read_register(index)
            if value is None:
                self._record(self._config_record(BAD_REGISTER, op, index, 0))
                return BAD_REGISTER
            self._record(self._config_record(APPLIED, op, index, value))
            return APPLIED
        if self.write_is_bad(index, data):
            self._record(self._config_record(BAD_REGISTER, op, index, 0))
            return BAD_REGISTER
        if not self.idle():
            self._record(self._config_record(BUSY, op, index, 0))
            return BUSY
        if index == REG_COEF_TABLE:
            for r in range(16):
                for c in range(MAX_FRAGMENTS):
                    self.coef[r][c] = (data >> (32 * r + 8 * c)) & 0xFF
        elif index == REG_WINDOW_BASE:
            self.window_base = data & 0xFFFFFFFF
        elif index == REG_WINDOW_DEPTH:
            self.depth = data & 0x3
        elif index == REG_LOCAL_FRAGMENTS:
            self.frags = data & 0x7
        elif REG_FRAG_BASE_LO <= index < REG_FRAG_BASE_LO + 4:
            self.frag_base[index - REG_FRAG_BASE_LO] = data & MASK64
        elif index == REG_MBIST_START:
            selected = [m for m in range(MACROS) if (data >> m) & 1]
            for m in selected:
                self.mbist_result[m] = 1
            if any(m % MACROS_PER_SLICE == 0 for m in selected):
                self.window = [0] * 256
        else:
            self.window[index & 0xFF] = data & 0xFFFF
        self._record(self._config_record(APPLIED, op, index, 0))
        return APPLIED
