"""Receiver, admission, window, compare and the mismatch log of one port."""

from collections import deque

from lsc_record import (CORES, QUEUE_DEPTH, LOG_DEPTH, IDLE_BEATS, IDLE_WORD,
                        Record, differing_fields, window_size)
from lsc_trace import Compressor

# FIRST_ERROR causes
OVERFLOW = 1
RECORD_DISABLED = 2
LOCK_LOSS = 3
REFERENCE_RANGE = 4
REFERENCE_DISABLED = 5
REFERENCE_OUT_OF_STEP = 6

# receiver errors
FRAMING = "framing"
PARITY_ERROR = "parity"
CORE_RANGE = "core range"


class Receiver:
    """Beat assembly and framing lock, one 40-bit word per rx_clk cycle."""

    def __init__(self, cores=CORES):
        self.cores = cores
        self.locked = False
        self.history = []
        self.assembly = []

    def word(self, word):
        """Returns ("lock",), ("record", Record) or ("error", kind, word)."""
        if not self.locked:
            self.history = (self.history + [word])[-8:]
            if self.history == list(IDLE_BEATS) * 2:
                self.locked = True
                self.assembly = []
                return ("lock",)
            return None

        self.assembly.append(word)
        if len(self.assembly) < 4:
            return None
        packed = sum(beat << (40 * k) for k, beat in enumerate(self.assembly))
        self.assembly = []
        record = Record.unpack(packed)

        if not record.valid:
            if packed == IDLE_WORD:
                return None
            return self._error(FRAMING, packed)
        if not record.parity_ok():
            return self._error(PARITY_ERROR, packed)
        if record.core >= self.cores:
            return self._error(CORE_RANGE, packed)
        return ("record", record)

    def _error(self, kind, packed):
        # the search starts afresh after the bad record
        self.locked = False
        self.history = []
        return ("error", kind, packed)


class MismatchLog:
    def __init__(self):
        self.entries = deque()
        self.lost = 0

    def report(self, entry):
        if len(self.entries) == LOG_DEPTH:
            self.lost = min(self.lost + 1, 0xFFFF)
            return False
        self.entries.append(entry)
        return True

    def pop(self):
        if self.entries:
            self.entries.popleft()

    def data_words(self):
        """LOG_DATA0 to LOG_DATA10 for the oldest report, zeros when empty."""
        if not self.entries:
            return [0] * 11
        port, core, fields, record, reference = self.entries[0]
        words = [port | core << 4 | fields << 8]
        words += [record.pack() >> (32 * i) & 0xFFFFFFFF for i in range(5)]
        words += [reference.pack() >> (32 * i) & 0xFFFFFFFF for i in range(5)]
        return words


def saturate(value):
    return min(value, 0xFFFF)


class Port:
    """Record-level model of one port: retires reach the count at once."""

    COUNTERS = ("rec_drops", "ref_discards", "mismatches", "lock_losses")

    def __init__(self, number=0, log=None, cores=CORES):
        self.number = number
        self.cores = cores
        self.window, self.high_water = window_size(cores)
        self.log = log if log is not None else MismatchLog()
        self.core_enable = (1 << cores) - 1
        self.field_mask = 0
        self.compressor = Compressor()
        self.receiver = Receiver(cores)
        self.clear()

    def clear(self):
        self.ready = True
        self.counts = [0] * self.cores
        self.out_of_step = [False] * self.cores
        self.windows = [deque() for _ in range(self.cores)]
        self.queue = deque()
        self.counters = dict.fromkeys(self.COUNTERS, 0)
        self.compares = 0
        self.first_error = None
        self.results = []

    # stops and errors

    def stops(self):
        if not self.receiver.locked:
            return (1 << self.cores) - 1
        return sum(1 << c for c in range(self.cores)
                   if self.counts[c] >= self.high_water)

    def _count(self, name):
        self.counters[name] = saturate(self.counters[name] + 1)

    def _error(self, cause, core):
        if self.first_error is None:
            self.first_error = (cause, core)

    # receiver side

    def rx_word(self, word, egress_full=False):
        stops_before = self.stops()
        event = self.receiver.word(word)
        if event is not None and event[0] == "record":
            self.admit(event[1], egress_full)
        elif event is not None and event[0] == "error":
            self.lock_lost()
        if self.stops() & ~stops_before:
            self.compressor.flush()
        return event

    def lock_lost(self):
        self._count("lock_losses")
        self._error(LOCK_LOSS, 0)
        self.out_of_step = [True] * self.cores
        self.receiver.locked = False

    def admit(self, record, egress_full=False):
        """A record leaving the rx FIFO. Returns True when admitted."""
        core = record.core
        stops_before = self.stops()
        if not self.core_enable >> core & 1:
            self._count("rec_drops")
            self._error(RECORD_DISABLED, core)
            return False
        if self.out_of_step[core]:
            self._count("rec_drops")
            return False
        if self.counts[core] == self.window:
            self._count("rec_drops")
            self._error(OVERFLOW, core)
            self.out_of_step[core] = True
            return False

        self.counts[core] += 1
        self.windows[core].append(record)
        self.compressor.offer(record, egress_full)
        if self.stops() & ~stops_before:
            self.compressor.flush()
        return True

    # host side

    def reference(self, reference):
        """A reference from the router. False when the queue is full."""
        core = reference.core
        if not self.ready:
            self._count("ref_discards")
            return True
        if core >= self.cores:
            cause = REFERENCE_RANGE
        elif not self.core_enable >> core & 1:
            cause = REFERENCE_DISABLED
        elif self.out_of_step[core]:
            cause = REFERENCE_OUT_OF_STEP
        else:
            cause = None
        if cause is not None:
            self._count("ref_discards")
            self._error(cause, core)
            return True
        if len(self.queue) == QUEUE_DEPTH:
            return False
        self.queue.append(reference)
        return True

    def compare(self):
        """Issue one compare, if any reference is ready. Returns its result."""
        for reference in list(self.queue):
            if self.out_of_step[reference.core]:
                # a reference queued before its core went out of step
                self.queue.remove(reference)
                self._count("ref_discards")
                self._error(REFERENCE_OUT_OF_STEP, reference.core)

        for reference in self.queue:
            if self.windows[reference.core]:
                break
        else:
            return None

        self.queue.remove(reference)
        core = reference.core
        record = self.windows[core].popleft()
        self.counts[core] -= 1
        self.compares = (self.compares + 1) & 0xFFFFFFFF
        fields = differing_fields(record, reference, self.field_mask)
        if fields:
            self._count("mismatches")
            self.log.report((self.number, core, fields, record, reference))
        result = (core, fields, record, reference)
        self.results.append(result)
        return result

    def compare_all(self):
        while self.compare() is not None:
            pass

    # resets

    def port_reset(self):
        self.clear()
        self.compressor.restart()
        self.compressor.trace_drops = 0
        self.receiver = Receiver(self.cores)

    def host_reset(self):
        self.out_of_step = [True] * self.cores
        self.compressor.restart()

    # registers

    def registers(self):
        first = 0
        if self.first_error is not None:
            cause, core = self.first_error
            first = 1 | cause << 1 | core << 8
        return {
            "CORE_ENABLE": self.core_enable,
            "FIELD_MASK": self.field_mask,
            "OUT_OF_STEP": sum(int(bit) << c
                               for c, bit in enumerate(self.out_of_step)),
            "FIRST_ERROR": first,
            "REC_DROPS": self.counters["rec_drops"],
            "REF_DISCARDS": self.counters["ref_discards"],
            "TRACE_DROPS": saturate(self.compressor.trace_drops),
            "MISMATCHES": self.counters["mismatches"],
            "LOCK_LOSSES": self.counters["lock_losses"],
            "COMPARES": self.compares,
        }
