"""Retire record layout, parity and the idle pattern."""

from dataclasses import dataclass, replace

CORES = 8
WINDOW_ENTRIES = 512
STOP_MARGIN = 12


def window_size(cores):
    """WINDOW and HIGH_WATER for a port of the given number of cores."""
    window = WINDOW_ENTRIES // cores
    return window, window - STOP_MARGIN


WINDOW, HIGH_WATER = window_size(CORES)
QUEUE_DEPTH = 8
LOG_DEPTH = 16
RX_FIFO_DEPTH = 8

RECORD_BITS = 160
BEAT_BITS = 40
PC_BITS = 48
PC_MASK = (1 << PC_BITS) - 1

# flag bits, counted from record bit 4
VALID = 0
WRITES_RD = 1
BRANCH = 2
TRAP = 3
PARITY = 4
SPARE = 5

IDLE_BEATS = (0x963CA50000, 0x5AF00FC369, 0xA5F00F3C69, 0x693CC35AA5)
IDLE_WORD = sum(beat << (40 * k) for k, beat in enumerate(IDLE_BEATS))

# compare fields, in FIELD_MASK and report order
FIELDS = ("pc", "insn", "wdata", "rd", "flags")

# flags that take part in a compare: all but parity
COMPARED_FLAGS = 0x3F & ~(1 << PARITY)


@dataclass(frozen=True)
class Record:
    pc: int = 0
    insn: int = 0
    wdata: int = 0
    rd: int = 0
    flags: int = 0
    core: int = 0

    def pack(self):
        return ((self.pc & PC_MASK) << 112
                | (self.insn & 0xFFFFFFFF) << 80
                | (self.wdata & (1 << 64) - 1) << 16
                | (self.rd & 0x3F) << 10
                | (self.flags & 0x3F) << 4
                | (self.core & 0xF))

    @classmethod
    def unpack(cls, word):
        return cls(pc=word >> 112 & PC_MASK,
                   insn=word >> 80 & 0xFFFFFFFF,
                   wdata=word >> 16 & (1 << 64) - 1,
                   rd=word >> 10 & 0x3F,
                   flags=word >> 4 & 0x3F,
                   core=word & 0xF)

    @property
    def valid(self):
        return bool(self.flags >> VALID & 1)

    def flag(self, bit):
        return self.flags >> bit & 1

    def with_parity(self):
        """The same record with its parity bit set for even parity."""
        cleared = replace(self, flags=self.flags & ~(1 << PARITY))
        bit = bin(cleared.pack()).count("1") & 1
        return replace(cleared, flags=cleared.flags | bit << PARITY)

    def parity_ok(self):
        return bin(self.pack()).count("1") % 2 == 0

    def beats(self):
        word = self.pack()
        return [word >> (40 * k) & (1 << 40) - 1 for k in range(4)]


def make_record(core, pc, insn, wdata=0, rd=0, writes_rd=False, branch=False,
                trap=False, spare=False):
    flags = (1 << VALID | int(writes_rd) << WRITES_RD | int(branch) << BRANCH
             | int(trap) << TRAP | int(spare) << SPARE)
    return Record(pc=pc, insn=insn, wdata=wdata, rd=rd, flags=flags,
                  core=core).with_parity()


def field_values(record):
    return (record.pc, record.insn, record.wdata, record.rd,
            record.flags & COMPARED_FLAGS)


def differing_fields(record, reference, field_mask):
    """Bit i set when field i differs and FIELD_MASK does not ignore it."""
    result = 0
    pairs = zip(field_values(record), field_values(reference))
    for i, (ours, theirs) in enumerate(pairs):
        if ours != theirs and not field_mask >> i & 1:
            result |= 1 << i
    return result
