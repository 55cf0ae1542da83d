"""Trace egress: compressor, packer and the host's decoder."""

from dataclasses import dataclass, field

from lsc_record import (PC_MASK, VALID, WRITES_RD, BRANCH, TRAP, SPARE,
                        Record)

PAYLOAD_BITS = 255
DICTIONARY_SIZE = 16
GAP_LIMIT = 65535

CODE_SEQUENTIAL = 0
CODE_DELTA = 1
CODE_FULL = 2
CODE_CONTROL = 3
KIND_END = 0
KIND_GAP = 1


def signed_delta(pc, last_pc):
    """pc - (last_pc + 4) as a signed number, modulo the 48-bit PC."""
    difference = (pc - last_pc - 4) & PC_MASK
    if difference >> 47:
        difference -= 1 << 48
    return difference


def short_flags(record):
    return (record.flag(WRITES_RD) | record.flag(BRANCH) << 1
            | record.flag(TRAP) << 2 | record.flag(SPARE) << 3)


def long_flags(value):
    return (1 << VALID | (value & 1) << WRITES_RD | (value >> 1 & 1) << BRANCH
            | (value >> 2 & 1) << TRAP | (value >> 3 & 1) << SPARE)


class CoreTables:
    def __init__(self):
        self.last_pc = 0
        self.dictionary = [0] * DICTIONARY_SIZE
        self.refill = 0

    def lookup(self, insn):
        """Dictionary index of insn, or None after refilling on a miss."""
        if insn in self.dictionary:
            return self.dictionary.index(insn)
        self.refill_with(insn)
        return None

    def refill_with(self, insn):
        self.dictionary[self.refill] = insn
        self.refill = (self.refill + 1) % DICTIONARY_SIZE


def encode_record(tables, record):
    """Fields of one record item as (value, width) pairs; updates tables."""
    delta = signed_delta(record.pc, tables.last_pc)
    if delta == 0:
        fields = [(CODE_SEQUENTIAL, 2), (record.core, 4)]
    elif -32768 <= delta <= 32767:
        fields = [(CODE_DELTA, 2), (record.core, 4), (delta & 0xFFFF, 16)]
    else:
        fields = [(CODE_FULL, 2), (record.core, 4), (record.pc, 48)]

    index = tables.lookup(record.insn)
    if index is None:
        fields += [(0, 1), (record.insn, 32)]
    else:
        fields += [(1, 1), (index, 4)]

    fields += [(record.rd, 6), (short_flags(record), 4), (record.wdata, 64)]
    tables.last_pc = record.pc
    return fields


@dataclass
class Beat:
    payload: int
    restart: bool = False
    last: bool = False

    @property
    def data(self):
        return self.payload | int(self.restart) << PAYLOAD_BITS


class Packer:
    """Packs items bit by bit into 255-bit beats, least significant bit first."""

    def __init__(self):
        self.beats = []
        self.bits = 0
        self.length = 0
        self.restart_pending = True

    def put(self, fields):
        for value, width in fields:
            self.bits |= (value & (1 << width) - 1) << self.length
            self.length += width
            while self.length >= PAYLOAD_BITS:
                self._emit(self.bits & (1 << PAYLOAD_BITS) - 1, last=False)
                self.bits >>= PAYLOAD_BITS
                self.length -= PAYLOAD_BITS

    def flush(self):
        if self.length == 0:
            return
        if PAYLOAD_BITS - self.length >= 4:
            self.put([(CODE_CONTROL, 2), (KIND_END, 2)])
        self._emit(self.bits, last=True)
        self.bits = 0
        self.length = 0

    def restart(self):
        self.bits = 0
        self.length = 0
        self.restart_pending = True

    def _emit(self, payload, last):
        self.beats.append(Beat(payload, self.restart_pending, last))
        self.restart_pending = False


class Compressor:
    """One port's compressor in front of its packer."""

    def __init__(self):
        self.packer = Packer()
        self.tables = {}
        self.gap = 0
        self.trace_drops = 0

    def offer(self, record, egress_full=False):
        """Pack an admitted record, or drop it while the egress is full."""
        if egress_full:
            self.trace_drops += 1
            self.gap = min(self.gap + 1, GAP_LIMIT)
            return False
        if self.gap:
            self.packer.put([(CODE_CONTROL, 2), (KIND_GAP, 2), (self.gap, 16)])
            self.gap = 0
        tables = self.tables.setdefault(record.core, CoreTables())
        self.packer.put(encode_record(tables, record))
        return True

    def flush(self):
        self.packer.flush()

    def restart(self):
        """Port reset, core reset or host reset: tables, gap and partial beat go."""
        self.tables = {}
        self.gap = 0
        self.packer.restart()

    @property
    def beats(self):
        return self.packer.beats


@dataclass
class Gap:
    count: int


@dataclass
class DecodedRecord:
    record: Record
    code: int
    hit: bool


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, bits, length):
        self.bits = bits
        self.length = length
        self.position = 0

    def remaining(self):
        return self.length - self.position

    def take(self, width):
        if self.position + width > self.length:
            raise IndexError
        value = self.bits >> self.position & (1 << width) - 1
        self.position += width
        return value


class Decoder:
    """The host's side: one port's beats back into records and gaps."""

    def __init__(self):
        self.tables = {}
        self.bits = 0
        self.length = 0
        self.items = []

    def beat(self, beat):
        if beat.restart:
            self.tables = {}
            self.bits = 0
            self.length = 0
        self.bits |= (beat.payload & (1 << PAYLOAD_BITS) - 1) << self.length
        self.length += PAYLOAD_BITS

        while True:
            if beat.last and self.length < 4:
                break
            reader = BitReader(self.bits, self.length)
            try:
                item = self._item(reader)
            except IndexError:
                if beat.last:
                    raise DecodeError("item cut short in a flushed beat")
                break
            self.bits >>= reader.position
            self.length -= reader.position
            if item == "end":
                if not beat.last:
                    raise DecodeError("end item in a beat without TLAST")
                break
            self.items.append(item)

        if beat.last:
            self.bits = 0
            self.length = 0

    def _item(self, reader):
        code = reader.take(2)
        if code == CODE_CONTROL:
            kind = reader.take(2)
            if kind == KIND_END:
                return "end"
            if kind == KIND_GAP:
                return Gap(reader.take(16))
            raise DecodeError(f"unused control kind {kind}")

        core = reader.take(4)
        tables = self.tables.setdefault(core, CoreTables())
        if code == CODE_SEQUENTIAL:
            pc = (tables.last_pc + 4) & PC_MASK
        elif code == CODE_DELTA:
            delta = reader.take(16)
            if delta >> 15:
                delta -= 1 << 16
            pc = (tables.last_pc + 4 + delta) & PC_MASK
        else:
            pc = reader.take(48)

        hit = bool(reader.take(1))
        if hit:
            insn = tables.dictionary[reader.take(4)]
        else:
            insn = reader.take(32)
        rd = reader.take(6)
        flags = long_flags(reader.take(4))
        wdata = reader.take(64)

        # the tables change only once the whole item is known
        if not hit:
            tables.refill_with(insn)
        tables.last_pc = pc
        record = Record(pc=pc, insn=insn, wdata=wdata, rd=rd, flags=flags,
                        core=core).with_parity()
        return DecodedRecord(record, code, hit)


def decode(beats):
    decoder = Decoder()
    for beat in beats:
        decoder.beat(beat)
    return decoder.items
