#!/usr/bin/env python3
"""Writes the test cases in tests/cases from the reference model."""

import argparse
import copy
import itertools
import random
import sys
from pathlib import Path

from lsc_record import (CORES, HIGH_WATER, IDLE_BEATS, IDLE_WORD, PC_MASK,
                        Record, make_record)
from lsc_port import MismatchLog, Port, Receiver
from lsc_trace import Gap

# event operations in a trace case
OP_END = 0
OP_RECORD = 1
OP_DROP = 2
OP_BAD = 3
OP_RESET = 4

# events in a compare case
OP_LINK = 1
OP_REFERENCE = 2
OP_FIELD_MASK = 3
OP_CORE_ENABLE = 4

# idle records before a record that make the packer flush first: two idle
# records leave 40 clk_core cycles without a pop, one leaves only 27
FLUSH_IDLES = 2

LIMIT_BYTES = 200_000


def hex_line(value, digits):
    return f"{value:0{digits}x}"


# trace cases

def run_trace(events):
    """Beats of one partition and the records and gaps they must decode to."""
    port = Port()
    port.receiver.locked = True
    expected = []
    dropped = 0

    for op, idles, word in events:
        if idles >= FLUSH_IDLES:
            port.compressor.flush()
        if op in (OP_RECORD, OP_DROP):
            record = Record.unpack(word)
            drops_before = port.compressor.trace_drops
            if port.admit(record, egress_full=op == OP_DROP):
                if port.compressor.trace_drops > drops_before:
                    dropped += 1
                else:
                    if dropped:
                        expected.append(Gap(min(dropped, 65535)))
                        dropped = 0
                    expected.append(record)
        elif op == OP_BAD:
            port.compressor.flush()
            port.lock_lost()
            port.receiver.locked = True
        elif op == OP_RESET:
            port.compressor.flush()
            port.port_reset()
            port.receiver.locked = True
            dropped = 0

    port.compressor.flush()
    return port.compressor.beats, expected


def trace_counts(events):
    port = Port()
    port.receiver.locked = True
    admitted = 0
    totals = {"rec_drops": 0, "lock_losses": 0, "trace_drops": 0}
    for op, idles, word in events:
        if op in (OP_RECORD, OP_DROP):
            admitted += port.admit(Record.unpack(word), op == OP_DROP)
        elif op == OP_BAD:
            port.lock_lost()
            port.receiver.locked = True
        elif op == OP_RESET:
            for name in ("rec_drops", "lock_losses"):
                totals[name] += port.counters[name]
            totals["trace_drops"] += port.compressor.trace_drops
            port.port_reset()
            port.receiver.locked = True
    for name in ("rec_drops", "lock_losses"):
        totals[name] += port.counters[name]
    totals["trace_drops"] += port.compressor.trace_drops
    out_of_step = port.registers()["OUT_OF_STEP"]
    return [admitted, totals["rec_drops"], totals["trace_drops"],
            totals["lock_losses"], out_of_step]


class Walk:
    """Per-core program counters and instruction words for plausible traces."""

    def __init__(self, rng, cores=CORES, words=12):
        self.rng = rng
        self.pc = [rng.getrandbits(40) & ~3 for _ in range(cores)]
        self.words = [rng.getrandbits(32) for _ in range(words)]

    def record(self, core, jump=None, insn=None):
        rng = self.rng
        if jump is None:
            roll = rng.random()
            if roll < 0.7:
                jump = 4
            elif roll < 0.9:
                jump = 4 + 4 * rng.randrange(-2000, 2000)
            else:
                jump = rng.getrandbits(48) & ~3
        self.pc[core] = (self.pc[core] + jump) & PC_MASK
        return make_record(core=core, pc=self.pc[core],
                           insn=rng.choice(self.words) if insn is None else insn,
                           wdata=rng.getrandbits(64), rd=rng.randrange(64),
                           writes_rd=rng.random() < 0.6,
                           branch=jump != 4, trap=rng.random() < 0.02,
                           spare=rng.random() < 0.02)


def case_sequential(rng):
    walk = Walk(rng)
    events = []
    for _ in range(120):
        idles = rng.choice((0, 0, 0, 0, 1))
        events.append((OP_RECORD, idles, walk.record(rng.randrange(CORES)).pack()))
    return events


def case_branches(rng):
    walk = Walk(rng, words=40)
    events = []
    edges = (4 + 32767, 4 + 32768, 4 - 32768, 4 - 32769, 0, -(1 << 47))
    for jump in edges:
        events.append((OP_RECORD, 0, walk.record(1, jump=jump).pack()))
    walk.pc[2] = PC_MASK & ~3
    events.append((OP_RECORD, 0, walk.record(2, jump=0).pack()))
    events.append((OP_RECORD, 0, walk.record(2, jump=4).pack()))
    for _ in range(100):
        core = rng.randrange(CORES)
        events.append((OP_RECORD, 0, walk.record(core).pack()))
    return events


def case_flush(rng):
    """Flushes by silence at many fill levels, some with no room for the end."""
    walk = Walk(rng, words=4)
    events = []
    without_end = 0
    while len(events) < 90:
        count = rng.randrange(1, 5)
        for i in range(count):
            events.append((OP_RECORD, FLUSH_IDLES + 1 if i == 0 else 0,
                           walk.record(rng.randrange(CORES)).pack()))
        if without_end < 4:
            steered = steer_to_full_beat(events, walk, rng)
            if steered:
                events += steered
                without_end += 1
    return events


# pc jumps and dictionary hits that give the record lengths 85 to 161
RECORD_KINDS = [(jump, hit) for jump in ("sequential", "delta", "full")
                for hit in (True, False)]


def steer_to_full_beat(events, walk, rng):
    """One to three records of one core that leave 252 to 254 bits in the packer."""
    port = trace_port(events)
    core = rng.randrange(CORES)
    combinations = [combination for n in (1, 2, 3)
                    for combination in itertools.product(RECORD_KINDS, repeat=n)]
    rng.shuffle(combinations)
    for combination in combinations:
        trial_walk = copy.deepcopy(walk)
        trial_port = copy.deepcopy(port)
        records = []
        for jump_kind, hit in combination:
            tables = trial_port.compressor.tables.get(core)
            dictionary = tables.dictionary if tables else [0]
            insn = dictionary[0] if hit else rng.getrandbits(32)
            jump = {"sequential": 4, "delta": 4 + 4 * rng.randrange(1, 4000),
                    "full": 1 << 40}[jump_kind]
            record = trial_walk.record(core, jump=jump, insn=insn)
            trial_port.admit(record)
            records.append(record)
        if 252 <= trial_port.compressor.packer.length <= 254:
            walk.pc = trial_walk.pc
            return [(OP_RECORD, 0, record.pack()) for record in records]
    return []


def trace_port(events):
    port = Port()
    port.receiver.locked = True
    for op, idles, word in events:
        if idles >= FLUSH_IDLES:
            port.compressor.flush()
        port.admit(Record.unpack(word))
    return port


def case_stop(rng):
    """Core 5 runs past its high-water mark and overflows while core 2 runs on."""
    walk = Walk(rng)
    events = []
    for i in range(72):
        events.append((OP_RECORD, 0, walk.record(5).pack()))
        if i % 3 == 0:
            events.append((OP_RECORD, 0, walk.record(2).pack()))
    return events


def case_errors(rng):
    """Each receiver error drops the lock; a port reset brings the cores back."""
    walk = Walk(rng)
    good = walk.record(0)
    bad = [Record.unpack(good.pack() ^ 1 << 77).pack(),
           make_record(core=CORES + 3, pc=0x1000, insn=1).pack(),
           IDLE_WORD ^ 1 << 121]
    events = []
    for word in bad:
        for _ in range(6):
            events.append((OP_RECORD, 0, walk.record(rng.randrange(CORES)).pack()))
        events.append((OP_BAD, 0, word))
        for _ in range(3):
            events.append((OP_RECORD, 0, walk.record(rng.randrange(CORES)).pack()))
        events.append((OP_RESET, FLUSH_IDLES + 1, 0))
    for _ in range(6):
        events.append((OP_RECORD, 0, walk.record(rng.randrange(CORES)).pack()))
    return events


def case_gaps(rng):
    """Records refused by a full egress, for a bench that can force it."""
    walk = Walk(rng)
    events = []
    for i in range(100):
        op = OP_DROP if rng.random() < 0.3 else OP_RECORD
        events.append((op, 0, walk.record(rng.randrange(CORES)).pack()))
    return events


TRACE_CASES = {
    "sequential": case_sequential,
    "branches": case_branches,
    "flush": case_flush,
    "stop": case_stop,
    "errors": case_errors,
    "gaps": case_gaps,
}


def write_trace(name, out, command):
    events = TRACE_CASES[name](random.Random(name))
    beats, _ = run_trace(events)
    header = f"// made by {command}"
    stem = out / f"trace_{name}"

    lines = [header, "// [175:172] op, [171:160] idle records before, [159:0] record"]
    for op, idles, word in events:
        lines.append(hex_line(op << 172 | idles << 160 | word, 44))
    lines.append(hex_line(0, 44))
    write(stem.with_suffix(".events.hex"), lines)

    lines = [header, "// [257] beat, [256] tlast, [255] restart, [254:0] payload"]
    for beat in beats:
        lines.append(hex_line(1 << 257 | int(beat.last) << 256 | beat.data, 65))
    lines.append(hex_line(0, 65))
    write(stem.with_suffix(".beats.hex"), lines)

    lines = [header, "// admitted, record drops, trace drops, lock losses, out of step"]
    lines += [hex_line(value, 8) for value in trace_counts(events)]
    write(stem.with_suffix(".counts.hex"), lines)


# receiver case

def rx_words(rng):
    """Words on one port's lanes, one per rx_clk cycle, with a slip and noise."""
    walk = Walk(rng)
    words = [rng.getrandbits(40) for _ in range(5)]
    words += list(IDLE_BEATS) + [rng.getrandbits(40)]
    words += list(IDLE_BEATS) * 2
    for _ in range(4):
        words += walk.record(rng.randrange(CORES)).beats()
    words += list(IDLE_BEATS)
    words += walk.record(3).beats()[:3]
    words += list(IDLE_BEATS) * 3
    for _ in range(3):
        words += walk.record(rng.randrange(CORES)).beats()
    words += make_record(core=1, pc=0x40, insn=1).beats()
    words[-1] ^= 1 << 9
    words += list(IDLE_BEATS) * 2
    words += walk.record(6).beats()
    return words


def write_rx(out, command):
    words = rx_words(random.Random("rx"))
    receiver = Receiver()
    header = f"// made by {command}"

    lines = [header, "// [40] word, [39:20] falling-edge lanes, [19:0] rising-edge lanes"]
    lines += [hex_line(1 << 40 | word, 11) for word in words]
    lines.append(hex_line(0, 11))
    write(out / "rx_lock.words.hex", lines)

    lines = [header, "// [163:160] 1 record, 2 lock loss, 3 lock; [159:0] record"]
    for word in words:
        event = receiver.word(word)
        if event is None:
            continue
        if event[0] == "record":
            lines.append(hex_line(1 << 160 | event[1].pack(), 41))
        elif event[0] == "error":
            lines.append(hex_line(2 << 160 | event[2], 41))
        else:
            lines.append(hex_line(3 << 160, 41))
    lines.append(hex_line(0, 41))
    write(out / "rx_lock.events.hex", lines)


# compare case

def compare_events(rng):
    """Two ports, every field mismatched once, masks, discards and drops."""
    walks = {2: Walk(rng), 5: Walk(rng)}
    events = []
    mismatch_kinds = [("pc", 112, 48), ("insn", 80, 32), ("wdata", 16, 64),
                      ("rd", 10, 6), ("flags", 5, 3), ("spare", 9, 1)]

    def pair(port, core, flip=None):
        record = walks[port].record(core)
        reference = record.pack()
        if flip is not None:
            lsb, width = flip
            reference ^= 1 << (lsb + rng.randrange(width))
        events.append((OP_LINK, port, record.pack()))
        events.append((OP_REFERENCE, port, reference))

    for port in walks:
        for _ in range(12):
            pair(port, rng.randrange(CORES))
        for _, lsb, width in mismatch_kinds:
            pair(port, rng.randrange(CORES), (lsb, width))
        # parity is never compared
        pair(port, rng.randrange(CORES), (8, 1))

    # masked fields: pc and wdata ignored on port 2
    events.append((OP_FIELD_MASK, 2, 0b00101))
    pair(2, 1, (112, 48))
    pair(2, 1, (16, 64))
    pair(2, 1, (80, 32))
    events.append((OP_FIELD_MASK, 2, 0))

    # references overtaking across cores: all references first
    records = [walks[5].record(core) for core in (0, 1, 2, 3, 0, 1)]
    for record in reversed(records[:4]):
        events.append((OP_REFERENCE, 5, record.pack()))
    for record in records[:4]:
        events.append((OP_LINK, 5, record.pack()))
    for record in records[4:]:
        events.append((OP_LINK, 5, record.pack()))
        events.append((OP_REFERENCE, 5, record.pack()))

    # core 6 of port 5 disabled: its record is dropped, its reference discarded
    events.append((OP_CORE_ENABLE, 5, 0xFF & ~(1 << 6)))
    pair(5, 6)
    pair(5, 4)
    events.append((OP_CORE_ENABLE, 5, 0xFF))

    # a reference for a core above CORES
    events.append((OP_REFERENCE, 2, make_record(core=CORES + 1, pc=4, insn=0).pack()))
    for _ in range(4):
        pair(2, rng.randrange(CORES))
    return events


def run_compare(events):
    log = MismatchLog()
    ports = {}
    for op, number, word in events:
        port = ports.setdefault(number, Port(number, log))
        port.receiver.locked = True
        if op == OP_LINK:
            port.admit(Record.unpack(word))
        elif op == OP_REFERENCE:
            assert port.reference(Record.unpack(word))
        elif op == OP_FIELD_MASK:
            port.field_mask = word
        elif op == OP_CORE_ENABLE:
            port.core_enable = word
        port.compare_all()
    return ports, log


def write_compare(out, command):
    events = compare_events(random.Random("compare"))
    ports, log = run_compare(events)
    header = f"// made by {command}"

    lines = [header, "// [175:172] op, [171:168] port, [159:0] record, reference or setting"]
    lines += [hex_line(op << 172 | port << 168 | word, 44)
              for op, port, word in events]
    lines.append(hex_line(0, 44))
    write(out / "compare_ports.events.hex", lines)

    lines = [header, "// [332] report, then {port, core, fields, record, reference} as LOG_DATA holds them"]
    for port, core, fields, record, reference in log.entries:
        value = (1 << 332 | port << 329 | core << 325 | fields << 320
                 | record.pack() << 160 | reference.pack())
        lines.append(hex_line(value, 84))
    lines.append(hex_line(0, 84))
    write(out / "compare_ports.reports.hex", lines)

    lines = [header, "// per port in order: port, REC_DROPS, REF_DISCARDS, MISMATCHES, COMPARES, OUT_OF_STEP, FIRST_ERROR"]
    for number in sorted(ports):
        registers = ports[number].registers()
        values = [number] + [registers[name] for name in
                             ("REC_DROPS", "REF_DISCARDS", "MISMATCHES",
                              "COMPARES", "OUT_OF_STEP", "FIRST_ERROR")]
        lines += [hex_line(value, 8) for value in values]
    write(out / "compare_ports.counts.hex", lines)


def write(path, lines):
    text = "\n".join(lines) + "\n"
    if len(text) > LIMIT_BYTES:
        sys.exit(f"{path}: {len(text)} bytes is over the case size limit")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("cases", nargs="*",
                        help="trace case names, rx, compare; all when empty")
    args = parser.parse_args()
    names = args.cases or list(TRACE_CASES) + ["rx", "compare"]
    command = " ".join(["python3 model/lsc_cases.py"] + args.cases)
    args.out.mkdir(parents=True, exist_ok=True)

    for name in names:
        if name in TRACE_CASES:
            write_trace(name, args.out, command)
        elif name == "rx":
            write_rx(args.out, command)
        elif name == "compare":
            write_compare(args.out, command)
        else:
            sys.exit(f"unknown case {name}")


if __name__ == "__main__":
    main()
