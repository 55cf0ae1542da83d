"""Self-checks of the reference model."""

import os
import random
import unittest

import lsc_record
from lsc_record import (QUEUE_DEPTH, LOG_DEPTH, IDLE_BEATS, IDLE_WORD, PARITY,
                        Record, make_record, differing_fields, window_size)
from lsc_trace import (PAYLOAD_BITS, CODE_DELTA, CODE_FULL, CODE_SEQUENTIAL,
                       Beat, Compressor, Decoder, Gap, Packer, decode,
                       signed_delta)
from lsc_port import (FRAMING, PARITY_ERROR, CORE_RANGE, OVERFLOW,
                      REFERENCE_OUT_OF_STEP, Port, Receiver)
import lsc_cases

# The port checks run at the size that LSC_CORES gives (2 to 10).
CORES = int(os.environ.get("LSC_CORES", lsc_record.CORES))
WINDOW, HIGH_WATER = window_size(CORES)
ALL_CORES = (1 << CORES) - 1


def random_record(rng, core=None, pc=None, insns=None):
    return make_record(
        core=rng.randrange(CORES) if core is None else core,
        pc=rng.getrandbits(48) if pc is None else pc,
        insn=rng.choice(insns) if insns else rng.getrandbits(32),
        wdata=rng.getrandbits(64), rd=rng.randrange(64),
        writes_rd=rng.random() < 0.5, branch=rng.random() < 0.2,
        trap=rng.random() < 0.05, spare=rng.random() < 0.05)


def lock_words():
    return list(IDLE_BEATS) * 2


class RecordTest(unittest.TestCase):

    def test_parity_of_a_bare_record(self):
        # valid alone is one bit set, so parity (record bit 8) is set too
        self.assertEqual(make_record(core=0, pc=0, insn=0).pack(), 0x110)

    def test_pack_round_trip(self):
        rng = random.Random(1)
        for _ in range(200):
            record = random_record(rng)
            self.assertTrue(record.parity_ok())
            self.assertEqual(Record.unpack(record.pack()), record)

    def test_idle_record_is_not_valid(self):
        self.assertFalse(Record.unpack(IDLE_WORD).valid)

    def test_parity_and_core_never_compared(self):
        record = make_record(core=3, pc=0x40, insn=7)
        reference = Record.unpack(record.pack() ^ 1 << (4 + PARITY))
        self.assertEqual(differing_fields(record, reference, 0), 0)

    def test_masks(self):
        record = make_record(core=1, pc=0x40, insn=7, wdata=1, rd=2)
        reference = make_record(core=1, pc=0x44, insn=8, wdata=1, rd=3,
                                trap=True)
        self.assertEqual(differing_fields(record, reference, 0), 0b11011)
        self.assertEqual(differing_fields(record, reference, 0b01001), 0b10010)


class CompressorVectorTest(unittest.TestCase):
    """Small streams worked out by hand."""

    def test_delta_and_miss(self):
        # code 01, core 1, delta 0x1000 - 4, miss with word 0x13, then end at bit 129
        compressor = Compressor()
        compressor.offer(make_record(core=1, pc=0x1000, insn=0x13))
        compressor.flush()
        self.assertEqual(len(compressor.beats), 1)
        beat = compressor.beats[0]
        self.assertEqual(beat.payload, 0x983FF05 | 3 << 129)
        self.assertTrue(beat.restart)
        self.assertTrue(beat.last)

    def test_sequential_hit(self):
        # second record: code 00, core 1, hit index 0, rd 5, writes_rd, wdata
        compressor = Compressor()
        compressor.offer(make_record(core=1, pc=0x1000, insn=0x13))
        compressor.offer(make_record(core=1, pc=0x1004, insn=0x13,
                                     wdata=0xDEADBEEF, rd=5, writes_rd=True))
        compressor.flush()
        payload = compressor.beats[0].payload
        second = payload >> 129 & (1 << 85) - 1
        self.assertEqual(second, 0x1BD5B7DDE22844)
        self.assertEqual(payload >> (129 + 85), 3)

    def test_three_short_records_fill_one_beat(self):
        compressor = Compressor()
        compressor.offer(make_record(core=0, pc=4, insn=0))
        compressor.offer(make_record(core=0, pc=8, insn=0))
        compressor.offer(make_record(core=0, pc=12, insn=0))
        compressor.flush()
        self.assertEqual(len(compressor.beats), 1)
        self.assertFalse(compressor.beats[0].last)
        self.assertEqual(len(decode(compressor.beats)), 3)

    def test_delta_limits(self):
        self.assertEqual(signed_delta(4 + 32767, 0), 32767)
        self.assertEqual(signed_delta(0, 0), -4)
        self.assertEqual(signed_delta(0, (1 << 48) - 4), 0)
        codes = []
        for pc in (4 + 32767, 4 + 32768, 4 - 32768, 4 - 32769 + (1 << 48),
                   4):
            compressor = Compressor()
            compressor.offer(make_record(core=0, pc=pc, insn=1))
            codes.append(decode_first_code(compressor))
        self.assertEqual(codes, [CODE_DELTA, CODE_FULL, CODE_DELTA, CODE_FULL,
                                 CODE_SEQUENTIAL])

    def test_pc_wraps_to_sequential(self):
        compressor = Compressor()
        compressor.offer(make_record(core=2, pc=(1 << 48) - 4, insn=1))
        compressor.offer(make_record(core=2, pc=0, insn=1))
        compressor.flush()
        items = decode(compressor.beats)
        self.assertEqual([item.code for item in items],
                         [CODE_DELTA, CODE_SEQUENTIAL])
        self.assertEqual(items[1].record.pc, 0)

    def test_round_robin_refill(self):
        compressor = Compressor()
        words = list(range(100, 117))
        for i, word in enumerate(words):
            compressor.offer(make_record(core=0, pc=4 * (i + 1), insn=word))
        tables = compressor.tables[0]
        self.assertEqual(tables.dictionary[0], 116)
        self.assertEqual(tables.dictionary[1:], words[1:16])
        self.assertEqual(tables.refill, 1)

    def test_gap_before_next_record(self):
        compressor = Compressor()
        compressor.offer(make_record(core=0, pc=4, insn=0), egress_full=True)
        compressor.offer(make_record(core=0, pc=8, insn=0), egress_full=True)
        compressor.offer(make_record(core=0, pc=12, insn=0))
        compressor.flush()
        payload = compressor.beats[0].payload
        # code 11, kind 01, count 2
        self.assertEqual(payload & 0xFFFFF, 0b11 | 0b01 << 2 | 2 << 4)
        items = decode(compressor.beats)
        self.assertEqual(items[0], Gap(2))
        self.assertEqual(items[1].record.pc, 12)
        self.assertEqual(items[1].code, CODE_DELTA)
        self.assertEqual(compressor.trace_drops, 2)

    def test_gap_saturates(self):
        compressor = Compressor()
        record = make_record(core=0, pc=4, insn=0)
        for _ in range(70000):
            compressor.offer(record, egress_full=True)
        compressor.offer(record)
        compressor.flush()
        self.assertEqual(decode(compressor.beats)[0], Gap(65535))

    def test_flush_without_room_for_end(self):
        packer = Packer()
        packer.put([(1, 253)])
        packer.flush()
        self.assertEqual(packer.beats[0].payload, 1)
        self.assertTrue(packer.beats[0].last)
        packer.put([(1, 251)])
        packer.flush()
        self.assertEqual(packer.beats[1].payload, 1 | 3 << 251)
        self.assertFalse(packer.beats[1].restart)

    def test_flush_of_empty_packer_sends_nothing(self):
        compressor = Compressor()
        compressor.flush()
        self.assertEqual(compressor.beats, [])

    def test_restart_drops_partial_beat_and_tables(self):
        compressor = Compressor()
        compressor.offer(make_record(core=0, pc=0x100, insn=9))
        compressor.restart()
        compressor.offer(make_record(core=0, pc=0x104, insn=9))
        compressor.flush()
        self.assertEqual(len(compressor.beats), 1)
        self.assertTrue(compressor.beats[0].restart)
        item = decode(compressor.beats)[0]
        self.assertEqual(item.code, CODE_DELTA)
        self.assertFalse(item.hit)


def decode_first_code(compressor):
    compressor.flush()
    return decode(compressor.beats)[0].code


class RoundTripTest(unittest.TestCase):

    def run_stream(self, seed, drop_rate, flush_rate, restart_rate):
        rng = random.Random(seed)
        compressor = Compressor()
        decoder = Decoder()
        expected = []
        sent = 0
        dropped = 0
        last_pc = [rng.getrandbits(48) for _ in range(CORES)]
        insns = [rng.getrandbits(32) for _ in range(24)]

        for _ in range(400):
            core = rng.randrange(CORES)
            step = rng.random()
            if step < 0.6:
                pc = last_pc[core] + 4
            elif step < 0.85:
                pc = last_pc[core] + 4 + rng.randrange(-40000, 40000)
            else:
                pc = rng.getrandbits(48)
            pc &= (1 << 48) - 1
            record = random_record(rng, core=core, pc=pc, insns=insns)
            if rng.random() < drop_rate:
                compressor.offer(record, egress_full=True)
                dropped += 1
            else:
                compressor.offer(record)
                last_pc[core] = pc
                if dropped:
                    expected.append(Gap(dropped))
                    dropped = 0
                expected.append(record)
            if rng.random() < flush_rate:
                compressor.flush()
            if rng.random() < restart_rate:
                compressor.flush()
                compressor.restart()
                dropped = 0
                last_pc = [0] * CORES
            sent += 1
        compressor.flush()

        for beat in compressor.beats:
            decoder.beat(beat)
        got = [item if isinstance(item, Gap) else item.record
               for item in decoder.items]
        self.assertEqual(got, expected)

    def test_plain(self):
        self.run_stream(2, 0.0, 0.0, 0.0)

    def test_flushes(self):
        self.run_stream(3, 0.0, 0.1, 0.0)

    def test_drops_and_flushes(self):
        self.run_stream(4, 0.2, 0.05, 0.0)

    def test_restarts(self):
        self.run_stream(5, 0.1, 0.05, 0.02)

    def test_end_cut_at_bit_252(self):
        # add records until a flush finds 252 to 254 bits used
        rng = random.Random(6)
        compressor = Compressor()
        records = []
        for _ in range(2000):
            record = random_record(rng, insns=[1, 2, 3])
            compressor.offer(record)
            records.append(record)
            if compressor.packer.length >= 252:
                compressor.flush()
                self.assertTrue(compressor.beats[-1].last)
                got = [item.record for item in decode(compressor.beats)]
                self.assertEqual(got, records)
                return
        self.fail("no stream ended between bits 252 and 254")


class ReceiverTest(unittest.TestCase):

    def feed(self, receiver, words):
        return [event for event in map(receiver.word, words) if event]

    def test_lock_after_two_idle_records(self):
        receiver = Receiver(CORES)
        record = make_record(core=1, pc=0x80, insn=5)
        events = self.feed(receiver, [0x1234] + lock_words() + record.beats())
        self.assertEqual(events, [("lock",), ("record", record)])

    def test_one_idle_record_is_not_enough(self):
        receiver = Receiver(CORES)
        record = make_record(core=1, pc=0x80, insn=5)
        events = self.feed(receiver, list(IDLE_BEATS) + record.beats() * 3)
        self.assertEqual(events, [])

    def test_idle_records_are_skipped(self):
        receiver = Receiver(CORES)
        record = make_record(core=1, pc=0x80, insn=5)
        events = self.feed(receiver, lock_words() + list(IDLE_BEATS)
                           + record.beats())
        self.assertEqual(events, [("lock",), ("record", record)])

    def test_errors_drop_lock(self):
        good = make_record(core=1, pc=0x80, insn=5)
        bad_parity = Record.unpack(good.pack() ^ 1 << 100)
        high_core = make_record(core=CORES, pc=0x80, insn=5)
        framing = Record.unpack(IDLE_WORD ^ 1 << 50)
        for bad, kind in ((bad_parity, PARITY_ERROR), (high_core, CORE_RANGE),
                          (framing, FRAMING)):
            receiver = Receiver(CORES)
            events = self.feed(receiver, lock_words() + bad.beats()
                               + good.beats() + lock_words() + good.beats())
            self.assertEqual(events, [("lock",), ("error", kind, bad.pack()),
                                      ("lock",), ("record", good)])

    def test_beat_slip_shows_by_next_idle(self):
        # the misframed record itself may pass every check
        receiver = Receiver(CORES)
        good = make_record(core=1, pc=0x80, insn=5)
        words = lock_words() + good.beats()[:3] + list(IDLE_BEATS) * 3
        events = self.feed(receiver, words)
        kinds = [event[0] for event in events]
        self.assertEqual(kinds[0], "lock")
        self.assertIn(kinds[1:3], (["error", "lock"], ["record", "error"]))


class PortTest(unittest.TestCase):

    def test_match_and_mismatch(self):
        port = Port(cores=CORES)
        record = make_record(core=0, pc=0x40, insn=1)
        other = make_record(core=0, pc=0x40, insn=2)
        port.admit(record)
        port.admit(record)
        port.reference(record)
        port.reference(other)
        port.compare_all()
        self.assertEqual([result[1] for result in port.results], [0, 0b10])
        self.assertEqual(port.registers()["MISMATCHES"], 1)
        self.assertEqual(port.log.data_words()[0], 0b10 << 8)
        self.assertEqual(port.counts[0], 0)

    def test_cores_overtake(self):
        port = Port(cores=CORES)
        first = make_record(core=0, pc=0x40, insn=1)
        second = make_record(core=1, pc=0x80, insn=1)
        port.reference(first)
        port.reference(second)
        port.admit(second)
        port.compare()
        port.admit(first)
        port.compare()
        self.assertEqual([result[0] for result in port.results], [1, 0])

    def test_stop_and_overflow(self):
        port = Port(cores=CORES)
        port.receiver.locked = True
        core = min(3, CORES - 1)
        record = make_record(core=core, pc=0x40, insn=1)
        for _ in range(HIGH_WATER - 1):
            port.admit(record)
        self.assertEqual(port.stops(), 0)
        port.admit(record)
        self.assertEqual(port.stops(), 1 << core)
        for _ in range(WINDOW - HIGH_WATER):
            self.assertTrue(port.admit(record))
        self.assertFalse(port.admit(record))
        registers = port.registers()
        self.assertEqual(registers["OUT_OF_STEP"], 1 << core)
        self.assertEqual(registers["FIRST_ERROR"], 1 | OVERFLOW << 1 | core << 8)
        self.assertFalse(port.admit(record))
        self.assertEqual(registers["REC_DROPS"], 1)
        self.assertEqual(port.registers()["REC_DROPS"], 2)

    def test_queued_reference_of_out_of_step_core_is_discarded(self):
        port = Port(cores=CORES)
        record = make_record(core=0, pc=0x40, insn=1)
        for _ in range(WINDOW):
            port.admit(record)
        port.reference(make_record(core=1, pc=0, insn=0))
        port.out_of_step[1] = True
        port.compare()
        self.assertEqual(len(port.queue), 0)
        self.assertEqual(port.registers()["FIRST_ERROR"],
                         1 | REFERENCE_OUT_OF_STEP << 1 | 1 << 8)

    def test_queue_full(self):
        port = Port(cores=CORES)
        record = make_record(core=0, pc=0x40, insn=1)
        for _ in range(QUEUE_DEPTH):
            self.assertTrue(port.reference(record))
        self.assertFalse(port.reference(record))

    def test_log_full(self):
        port = Port(cores=CORES)
        record = make_record(core=0, pc=0x40, insn=1)
        other = make_record(core=0, pc=0x44, insn=1)
        for _ in range(LOG_DEPTH + 2):
            port.admit(record)
            port.reference(other)
            port.compare()
        self.assertEqual(len(port.log.entries), LOG_DEPTH)
        self.assertEqual(port.log.lost, 2)
        self.assertEqual(port.registers()["MISMATCHES"], LOG_DEPTH + 2)

    def test_lock_loss_marks_every_core(self):
        port = Port(cores=CORES)
        for word in lock_words():
            port.rx_word(word)
        for word in make_record(core=12, pc=0, insn=0).beats():
            port.rx_word(word)
        registers = port.registers()
        self.assertEqual(registers["OUT_OF_STEP"], ALL_CORES)
        self.assertEqual(registers["LOCK_LOSSES"], 1)


class CasesTest(unittest.TestCase):
    """Generated cases decode back to the records that made them."""

    def test_every_trace_case(self):
        for name in lsc_cases.TRACE_CASES:
            events = lsc_cases.TRACE_CASES[name](random.Random(name))
            beats, expected = lsc_cases.run_trace(events)
            got = []
            for item in decode(beats):
                got.append(item if isinstance(item, Gap) else item.record)
            self.assertEqual(got, expected, name)

    def test_flush_case_fills_beats_to_the_end(self):
        events = lsc_cases.TRACE_CASES["flush"](random.Random("flush"))
        port = lsc_cases.trace_port([])
        used = []
        for op, idles, word in events:
            if idles >= lsc_cases.FLUSH_IDLES:
                used.append(port.compressor.packer.length)
                port.compressor.flush()
            port.admit(Record.unpack(word))
        self.assertEqual(len([bits for bits in used if bits >= 252]), 4)

    def test_bad_input_is_seen(self):
        beats, _ = lsc_cases.run_trace(
            lsc_cases.TRACE_CASES["sequential"](random.Random(0)))
        broken = [Beat(beats[0].payload ^ 1 << 3, beats[0].restart,
                       beats[0].last)] + beats[1:]
        records = [item.record for item in decode(beats)]
        with self.assertRaises(AssertionError):
            self.assertEqual([item.record for item in decode(broken)
                              if not isinstance(item, Gap)], records)


if __name__ == "__main__":
    unittest.main()
