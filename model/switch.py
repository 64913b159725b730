"""Transaction-level reference model of the Reims-TTS switch.

Time is counted in core cycles from power-up. Events (received words, slot
loads, claims, register writes) are processed in time order, and within one
cycle in a fixed order that gives the outcomes of the Reims-TTS interface,
section Concurrent requests: claims see only descriptors committed before the
cycle, commits never take a descriptor freed in the same cycle, and a
configuration write beats a rewrite of the same entry. Transmit start times
are the mover's own estimate, not the cycle at which TX_EN rises.
"""

import heapq

from . import constants as c
from .crc import fcs_ok
from .frames import build_reply, decode_entry, is_config, parse_config
from .ring import Ring

# Order of work inside one core cycle
PRIORITY_RESET = 0
PRIORITY_CLAIM = 1
PRIORITY_CONFIG = 2
PRIORITY_REWRITE = 3
PRIORITY_ENGINE = 4
PRIORITY_RECEIVE = 5
PRIORITY_TRANSFER = 6
PRIORITY_TRANSMIT = 7


def modular_due(value, now):
    return ((now - value) & c.TIME_MASK) < c.HALF_RANGE


def modular_later(first, second):
    return second if ((second - first) & c.TIME_MASK) < c.HALF_RANGE else first


def ports_of(mask):
    return [port for port in range(c.PORTS) if mask >> port & 1]


class Counters:
    def __init__(self):
        self.clear()

    def clear(self):
        self.ports = [dict.fromkeys(c.COUNTER_NAMES, 0) for _ in range(c.PORTS)]
        self.vote_repairs = 0

    def bump(self, port, name, amount=1):
        self.ports[port][name] = min(c.COUNTER_MAX, self.ports[port][name] + amount)

    def bump_vote(self):
        self.vote_repairs = min(c.COUNTER_MAX, self.vote_repairs + 1)


class Guardian:
    def __init__(self, open_time, length, loaded_at, local_now):
        self.open = open_time
        self.length = length
        elapsed = (local_now - open_time) & c.TIME_MASK
        # The valid bit drops once the window has closed, so an old window
        # can never match again after local time wraps.
        remaining = length - elapsed if elapsed < length else 0
        self.closes_at = loaded_at + remaining
        self.valid = True

    def is_valid(self, now):
        return self.valid and now < self.closes_at

    def is_open(self, now, local_now):
        return self.is_valid(now) and ((local_now - self.open) & c.TIME_MASK) < self.length

    def tx_allowed(self, now, local_now):
        limit = self.length - c.TX_CLOSE_MARGIN
        return self.is_valid(now) and ((local_now - self.open) & c.TIME_MASK) < limit


class Transfer:
    def __init__(self, index, entry, fields, open_time):
        self.index = index
        self.entry = entry
        self.source = fields["source"]
        self.mask = fields["mask"]
        self.frame_id = fields["frame_id"]
        self.open = open_time
        self.length = fields["length"]
        self.state = "claiming"
        self.descriptor = None
        self.last_write = None
        self.records = []
        self.windows = {}


class TransmitRecord:
    """One frame on a transmitter, with the model's estimate of its start."""

    def __init__(self, port, start, local_start, frame, source, frame_id, entry, window):
        self.port = port
        self.window = window
        self.start = start
        self.local_start = local_start
        self.frame = frame
        self.source = source
        self.frame_id = frame_id
        self.entry = entry
        fcs_good = fcs_ok(frame)
        self.fcs_good = fcs_good
        sent = len(frame) if fcs_good else len(frame) - 4
        self.sent_bytes = sent
        self.end = start + c.byte_cycles(8 + sent)
        self.outcome = "pending"

    @property
    def started(self):
        return self.outcome not in ("pending", "withdrawn", "discarded")

    def __repr__(self):
        return "TransmitRecord(port=%d, start=%d, length=%d, source=%d, id=%d, %s)" % (
            self.port, self.start, len(self.frame), self.source, self.frame_id, self.outcome)


class ReceiveFrame:
    def __init__(self, port, frame, at, rx_error, odd_dibits):
        self.port = port
        self.frame = bytes(frame)
        self.at = at
        self.end_on_wire = at + c.byte_cycles(8 + len(frame))
        self.rx_error = rx_error
        self.odd_dibits = odd_dibits
        self.config = is_config(frame)
        self.words = c.words_of(len(frame))
        self.state = "waiting"
        self.outcome = None
        self.lost = False
        self.written = 0

    def word_time(self, index):
        received = min(4 * index + 4, len(self.frame))
        return self.at + c.byte_cycles(8 + received) + c.RX_WORD_LATENCY

    def end_time(self):
        return self.word_time(self.words - 1) + 1


class EngineState:
    def __init__(self):
        self.phase = "stopped"
        self.start = 0
        self.index = 0
        self.value = 0
        self.ready = 0
        self.last_load = -1
        self.pending_load = None
        self.generation = 0


class Rewrite:
    def __init__(self, entry, copy_mask, value):
        self.entry = entry
        self.copy_mask = copy_mask
        self.value = value
        self.cancelled = False
        self.done = False


class Switch:
    def __init__(self, desc_per_port=c.DESC_PER_PORT, table_fill=0):
        if not 1 <= desc_per_port <= 4:
            raise ValueError("DESC_PER_PORT must be 1 to 4")
        self.desc_per_port = desc_per_port
        self.now = 0
        self.queue = []
        self.sequence = 0
        self.table = [[table_fill] * c.TABLE_ENTRIES for _ in range(3)]
        self.records = []
        self.received = []
        self.trace = []
        self.loads = []
        self.reads = []
        self.cycle_starts = []
        self.applied = []
        self.rx_busy_until = [0] * c.PORTS
        self.core_generation = 0
        self.core_reset_until = -1
        self.core_reset_spans = []
        self.ref_reset_spans = []
        self.lt_base_abs = 0
        self.lt_base_value = 0
        self.reset_core_state()

    # Time

    def local_time(self, at=None):
        at = self.now if at is None else at
        return (self.lt_base_value + at - self.lt_base_abs) & c.TIME_MASK

    def set_local_time(self, at, value):
        self.lt_base_abs = at
        self.lt_base_value = value & c.TIME_MASK

    def cycle_of_local(self, value):
        """The next cycle, from now on, at which local time equals `value`."""
        return self.now + ((value - self.local_time()) & c.TIME_MASK)

    def due_time(self, value, at):
        """First cycle, from `at` on, in which `value` is due."""
        local_now = self.local_time(at)
        if modular_due(value, local_now):
            return at
        return at + ((value - local_now) & c.TIME_MASK)

    def log(self, at, text):
        self.trace.append((at, text))

    # Event queue

    def push(self, at, priority, kind, payload=None, core=True):
        tag = self.core_generation if core else None
        self.sequence += 1
        heapq.heappush(self.queue, (at, priority, self.sequence, kind, payload, tag))

    def run(self, until):
        """Process every event up to and including cycle `until`."""
        while self.queue and self.queue[0][0] <= until:
            at, _, _, kind, payload, tag = heapq.heappop(self.queue)
            self.now = at
            if tag is not None and (tag != self.core_generation or at < self.core_reset_until):
                continue
            getattr(self, "on_" + kind)(at, payload)
        self.now = max(self.now, until)

    # State after a core reset

    def reset_core_state(self):
        self.running = False
        self.cycle_length = c.CYCLE_LENGTH_RESET
        self.cycle_start_register = 0
        self.port_test = 0
        self.alarm_enable = c.ALARM_ENABLE_RESET
        self.alarm = 0
        self.counters = Counters()
        self.engine = EngineState()
        self.guardians = [None] * c.PORTS
        self.transfers = {}
        self.next_free = [None] * c.PORTS
        self.rings = [Ring(self.desc_per_port) for _ in range(c.PORTS)]
        self.writing = [None] * c.PORTS
        self.pending_replies = [[] for _ in range(c.PORTS)]
        self.config_waiting = [False] * c.PORTS
        self.config_busy = False
        self.config_last_port = c.PORTS - 1
        self.rewrites = []

    # Stimulus

    def receive(self, port, frame, at, rx_error=False, odd_dibits=False):
        """A frame (DA to FCS) whose preamble starts on `port` at cycle `at`."""
        if at < self.rx_busy_until[port]:
            raise ValueError("frames overlap on port %d at %d" % (port, at))
        received = ReceiveFrame(port, frame, at, rx_error, odd_dibits)
        self.rx_busy_until[port] = received.end_on_wire
        self.received.append(received)
        if not frame:
            # A frame without a whole byte delivers nothing and counts nowhere
            received.state = "ignored"
            received.outcome = "no whole byte"
            return received
        self.push(received.word_time(0), PRIORITY_RECEIVE, "word", (received, 0), core=False)
        return received

    def core_reset(self, at, cycles=c.MIN_RESET_CYCLES):
        self.push(at, PRIORITY_RESET, "core_reset", cycles, core=False)

    def ref_reset(self, at, cycles=c.MIN_RESET_CYCLES):
        self.push(at, PRIORITY_RESET, "ref_reset", cycles, core=False)

    # Queries

    def guardian_open(self, port, at=None):
        at = self.now if at is None else at
        guardian = self.guardians[port]
        return guardian is not None and guardian.is_open(at, self.local_time(at))

    def tx_allowed(self, port, at=None):
        at = self.now if at is None else at
        guardian = self.guardians[port]
        return guardian is not None and guardian.tx_allowed(at, self.local_time(at))

    def transmitted(self, port=None):
        """Frames that started on a transmitter, in order of start."""
        chosen = [record for record in self.records if record.started]
        if port is not None:
            chosen = [record for record in chosen if record.port == port]
        return sorted(chosen, key=lambda record: (record.start, record.port))

    @property
    def alarm_pad(self):
        return bool(self.alarm & self.alarm_enable)

    def descriptors(self, port):
        return self.rings[port].valid_data()

    # Receive path

    def on_word(self, at, payload):
        received, index = payload
        if received.lost or received.state == "dropped":
            return
        if index == 0:
            self.begin_receive(at, received)
        if received.lost:
            return
        if index == 1:
            self.admit(at, received)
        if received.state == "writing":
            received.written = index + 1
            self.check_room(at, received)
        following = index + 1
        if following < c.delivered_words(len(received.frame), received.config):
            self.push(received.word_time(following), PRIORITY_RECEIVE, "word", (received, following), core=False)
        else:
            self.push(received.end_time(), PRIORITY_RECEIVE, "end", received, core=False)

    def begin_receive(self, at, received):
        if self.lost_in_reset(received, at):
            received.lost = True
            received.outcome = "lost in reset"
            return
        received.state = "writing"
        self.writing[received.port] = received

    def admit(self, at, received):
        # The destination address is complete with the second word, so the
        # frame's kind is known here. A data frame's descriptor and the
        # schedule are checked only at its end.
        ring = self.rings[received.port]
        if received.config and ring.config.valid:
            self.drop_receive(at, received, "config descriptor busy")

    def check_room(self, at, received):
        # A word is written only while the ring has room for it, so no live
        # word is ever overwritten. The kind's own limit applies from the
        # second word on.
        span = self.rings[received.port].span() + received.written
        kind_known = received.written >= 2
        if span > c.RING_WORDS:
            self.drop_receive(at, received, "ring full")
        elif kind_known and received.config and received.written > c.CONFIG_WORD_LIMIT:
            self.drop_receive(at, received, "configuration frame too long")
        elif kind_known and not received.config and span > c.DATA_SPAN_LIMIT:
            self.drop_receive(at, received, "span")

    def drop_receive(self, at, received, reason):
        received.state = "dropped"
        received.outcome = "dropped: " + reason
        self.counters.bump(received.port, "rx_drops")
        self.log(at, "port %d drops a received frame (%s)" % (received.port, reason))
        if self.writing[received.port] is received:
            self.writing[received.port] = None
            self.writer_idle(at, received.port)

    def on_end(self, at, received):
        if received.lost or received.state != "writing":
            return
        port = received.port
        ring = self.rings[port]
        self.writing[port] = None
        length = len(received.frame)
        limit = c.MAX_CONFIG_FRAME if received.config else c.MAX_DATA_FRAME
        error = received.rx_error or received.odd_dibits or length < c.MIN_FRAME or length > limit
        good = fcs_ok(received.frame)
        keep_bad = not received.config and bool(self.port_test >> port & 1)
        if error or (not good and not keep_bad):
            received.state = "rejected"
            received.outcome = "error"
            self.counters.bump(port, "rx_errors")
        elif received.config:
            ring.commit(ring.config, "config", received.frame, at)
            received.state = "stored"
            received.outcome = "stored"
            self.counters.bump(port, "rx_frames")
            self.config_waiting[port] = True
            self.config_kick(at)
        else:
            descriptor = ring.free_data_descriptor(at)
            if not self.running or descriptor is None:
                reason = "schedule stopped" if not self.running else "no descriptor"
                self.drop_receive(at, received, reason)
                self.writer_idle(at, port)
                return
            ring.commit(descriptor, "data", received.frame, at)
            received.state = "stored"
            received.outcome = "stored"
            self.counters.bump(port, "rx_frames")
            if not good:
                self.counters.bump(port, "rx_errors")
        self.writer_idle(at, port)

    def writer_idle(self, at, port):
        ring = self.rings[port]
        if ring.move_head_back():
            self.log(at, "port %d head moves back to %d" % (port, ring.head))
        while self.pending_replies[port] and self.writing[port] is None:
            self.store_reply(at, port, self.pending_replies[port].pop(0))

    def store_reply(self, at, port, frame):
        if self.writing[port] is not None:
            self.pending_replies[port].append(frame)
            return
        ring = self.rings[port]
        descriptor = ring.free_data_descriptor(at)
        words = c.words_of(len(frame))
        if not self.running or descriptor is None or ring.span() + words > c.DATA_SPAN_LIMIT:
            self.counters.bump(port, "rx_drops")
            self.log(at, "port %d drops its reply" % port)
            return
        ring.commit(descriptor, "data", frame, at)
        self.log(at, "port %d stores a reply" % port)

    def free_descriptor(self, at, port, descriptor):
        ring = self.rings[port]
        ring.free(descriptor, at)
        if self.writing[port] is None:
            self.writer_idle(at, port)

    # Configuration engine

    def config_kick(self, at):
        if self.config_busy:
            return
        for step in range(1, c.PORTS + 1):
            port = (self.config_last_port + step) % c.PORTS
            if self.config_waiting[port]:
                break
        else:
            return
        self.config_busy = True
        self.config_waiting[port] = False
        frame = self.rings[port].config.frame
        parsed = parse_config(frame)
        first = at + c.words_of(len(frame)) + c.CONFIG_READ_OVERHEAD
        for number, record in enumerate(parsed["records"]):
            self.push(first + number, PRIORITY_CONFIG, "config_record", record)
        done = first + len(parsed["records"])
        self.push(done, PRIORITY_CONFIG, "config_done", (port, parsed))

    def on_config_record(self, at, record):
        if record["kind"] == c.RECORD_ENTRY:
            self.on_table_write(at, (record["address"], record["data"], record["copy_mask"]))
        elif record["kind"] == c.RECORD_REGISTER:
            self.on_register(at, (record["address"], record["data"]))

    def on_config_done(self, at, payload):
        port, parsed = payload
        ring = self.rings[port]
        self.free_descriptor(at, port, ring.config)
        self.applied.append((at, port))
        self.log(at, "port %d configuration frame applied (%d records)" % (port, len(parsed["records"])))
        if parsed["reply"]:
            self.store_reply(at, port, self.build_reply(at, parsed["sa"]))
        self.config_busy = False
        self.config_last_port = port
        self.config_kick(at)

    def build_reply(self, at, request_sa):
        words = [
            (1 if self.running else 0) | (self.alarm << 8),
            self.local_time(at),
            self.cycle_length,
            self.counters.vote_repairs | (self.port_test << 16),
        ]
        for port in range(c.PORTS):
            counts = self.counters.ports[port]
            words.append(counts["rx_frames"] | counts["rx_errors"] << 16)
            words.append(counts["rx_drops"] | counts["tx_frames"] << 16)
            words.append(counts["tx_aborts"])
        return build_reply(request_sa, words)

    # Registers

    def on_register(self, at, payload):
        address, data = payload
        low = data & c.TIME_MASK
        if address == c.CONTROL:
            run = bool(low & 1)
            if run and not self.running:
                self.start_schedule(at)
            elif not run and self.running:
                self.stop_schedule(at)
        elif address == c.CYCLE_LENGTH:
            self.cycle_length = low
            self.engine_wake(at)
        elif address == c.TIME_LOAD:
            value = (low, (data >> 32) & c.TIME_MASK)
            if self.running:
                self.engine.pending_load = value
                self.log(at, "time load held for the cycle start")
            else:
                self.apply_time_load(at, value)
        elif address == c.PORT_TEST:
            self.port_test = low & 0xFF
        elif address == c.ALARM_ENABLE:
            self.alarm_enable = low & 0x1FF
        elif address == c.ALARM_CLEAR:
            self.alarm &= ~(low & 0x1FF)
        elif address == c.COUNTER_CLEAR:
            if low & 1:
                self.counters.clear()

    def apply_time_load(self, at, value):
        local_value, next_start = value
        self.set_local_time(at, local_value)
        self.cycle_start_register = next_start
        self.close_all(at, "time load")
        self.next_free = [None] * c.PORTS
        self.log(at, "local time loaded with %d, next cycle start %d" % (local_value, next_start))

    def start_schedule(self, at):
        self.running = True
        engine = self.engine
        engine.phase = "wait_start"
        engine.start = self.cycle_start_register
        engine.last_load = at - 1
        self.prefetch(at, 0)
        self.log(at, "schedule starts, first cycle at %d" % engine.start)
        self.engine_wake(at)

    def stop_schedule(self, at):
        self.running = False
        self.engine.phase = "stopped"
        self.engine.generation += 1
        self.close_all(at, "stop")
        for port in range(c.PORTS):
            for descriptor in self.rings[port].valid_data():
                if not descriptor.claimed:
                    self.counters.bump(port, "rx_drops")
                    self.free_descriptor(at, port, descriptor)
        pending = self.engine.pending_load
        self.engine.pending_load = None
        self.log(at, "schedule stops")
        if pending is not None:
            self.apply_time_load(at, pending)

    # Slot table and vote

    def on_table_write(self, at, payload):
        index, value, copy_mask = payload
        if index >= c.TABLE_ENTRIES:
            return
        copies = copy_mask or 0b111
        for copy in range(3):
            if copies >> copy & 1:
                self.table[copy][index] = value & ((1 << 64) - 1)
        for rewrite in self.rewrites:
            if rewrite.entry == index and not rewrite.done:
                rewrite.cancelled = True
                self.log(at, "write to entry %d cancels its rewrite" % index)

    def prefetch(self, at, index):
        copies = [self.table[copy][index] for copy in range(3)]
        first, second, third = copies
        voted = (first & second) | (first & third) | (second & third)
        wrong = 0
        for copy in range(3):
            if copies[copy] != voted:
                wrong |= 1 << copy
        engine = self.engine
        engine.index = index
        engine.value = voted
        engine.ready = at + c.VOTE_LATENCY
        self.reads.append((at, index, wrong))
        if wrong:
            self.counters.bump_vote()
            self.alarm |= 1 << 8
            rewrite = Rewrite(index, wrong, voted)
            self.rewrites.append(rewrite)
            self.push(at + c.REWRITE_DELAY, PRIORITY_REWRITE, "rewrite", rewrite)
            self.log(at, "entry %d copies disagree (mask %d)" % (index, wrong))

    def on_rewrite(self, at, rewrite):
        self.rewrites.remove(rewrite)
        rewrite.done = True
        if rewrite.cancelled:
            return
        for copy in range(3):
            if rewrite.copy_mask >> copy & 1:
                self.table[copy][rewrite.entry] = rewrite.value

    # Schedule engine

    def engine_wake(self, at):
        self.engine.generation += 1
        if self.running:
            self.push(at, PRIORITY_ENGINE, "engine", self.engine.generation)

    def engine_at(self, at):
        self.push(at, PRIORITY_ENGINE, "engine", self.engine.generation)

    def on_engine(self, at, generation):
        engine = self.engine
        if generation != engine.generation or not self.running:
            return
        local_now = self.local_time(at)

        if engine.phase == "wait_start":
            if not modular_due(engine.start, local_now):
                self.engine_at(self.due_time(engine.start, at))
                return
            self.begin_cycle(at)
            self.engine_at(max(at + 1, engine.ready))
            return

        if engine.phase == "entries":
            earliest = max(engine.ready, engine.last_load + 1)
            if at < earliest:
                self.engine_at(earliest)
                return
            fields = decode_entry(engine.value)
            open_time = (engine.start + fields["offset"]) & c.TIME_MASK
            if not modular_due(open_time, local_now):
                self.engine_at(self.due_time(open_time, at))
                return
            self.load_entry(at, engine.index, fields, open_time)
            engine.last_load = at
            if fields["last"] or engine.index == c.TABLE_ENTRIES - 1:
                engine.phase = "wait_end"
                self.prefetch(at, 0)
            else:
                self.prefetch(at, engine.index + 1)
            self.engine_at(at + 1)
            return

        if engine.phase == "wait_end":
            end = (engine.start + self.cycle_length) & c.TIME_MASK
            if not modular_due(end, local_now):
                self.engine_at(self.due_time(end, at))
                return
            if engine.pending_load is not None:
                value = engine.pending_load
                engine.pending_load = None
                self.apply_time_load(at, value)
                engine.start = value[1]
                engine.phase = "wait_start"
                self.engine_at(at + 1)
                return
            engine.start = end
            self.begin_cycle(at)
            self.engine_at(max(at + 1, engine.ready))

    def begin_cycle(self, at):
        engine = self.engine
        engine.phase = "entries"
        self.cycle_starts.append((at, engine.start))
        self.log(at, "cycle starts at local time %d" % engine.start)
        for port in range(c.PORTS):
            for descriptor in self.rings[port].valid_data():
                if descriptor.claimed:
                    continue
                if descriptor.aged:
                    self.counters.bump(port, "rx_drops")
                    self.log(at, "port %d frame %d aged out" % (port, descriptor.frame_id))
                    self.free_descriptor(at, port, descriptor)
                else:
                    descriptor.aged = True

    def load_entry(self, at, index, fields, open_time):
        self.loads.append((at, index, open_time, fields))
        mask = fields["mask"]
        if mask == 0:
            return
        for transfer in list(self.transfers.values()):
            if transfer.mask & mask:
                self.cut_transfer(at, transfer, "reload")
        local_now = self.local_time(at)
        for port in ports_of(mask):
            # A reload ends whatever the transmitter is sending, even a frame
            # whose transfer is done, because a frame never runs on into the
            # next window.
            self.guardians[port] = Guardian(open_time, fields["length"], at, local_now)
            self.cut_wire(at, port, "reload")
        transfer = Transfer(ports_of(mask)[0], index, fields, open_time)
        transfer.windows = {port: self.guardians[port] for port in ports_of(mask)}
        self.transfers[transfer.index] = transfer
        self.push(at + 1, PRIORITY_CLAIM, "claim", transfer)

    # Mover

    def on_claim(self, at, transfer):
        if self.transfers.get(transfer.index) is not transfer:
            return
        ring = self.rings[transfer.source]
        descriptor = ring.oldest_claimable(transfer.frame_id, at)
        if descriptor is None:
            del self.transfers[transfer.index]
            return
        descriptor.claimed = True
        descriptor.aged = False
        length = descriptor.length
        wire = c.wire_cycles(length)
        local_now = self.local_time(at)
        estimate = (local_now + c.START_LATENCY) & c.TIME_MASK
        for port in ports_of(transfer.mask):
            free = self.next_free[port]
            if free is not None and at < free[1]:
                estimate = modular_later(estimate, free[0])
        into_window = (estimate - transfer.open) & c.TIME_MASK
        usable = transfer.length - c.TX_CLOSE_MARGIN

        if into_window + wire <= usable:
            transfer.state = "streaming"
            transfer.descriptor = descriptor
            start = at + ((estimate - local_now) & c.TIME_MASK)
            busy_until = (estimate + wire + c.IFG) & c.TIME_MASK
            for port in ports_of(transfer.mask):
                self.next_free[port] = (busy_until, at + ((busy_until - local_now) & c.TIME_MASK))
                record = TransmitRecord(port, start, estimate, descriptor.frame, transfer.source,
                                        transfer.frame_id, transfer.entry, transfer.windows[port])
                transfer.records.append(record)
                self.records.append(record)
                self.push(start, PRIORITY_TRANSMIT, "tx_start", record)
                self.push(record.end, PRIORITY_TRANSMIT, "tx_end", record)
            transfer.last_write = self.last_write_time(at, start, descriptor.length)
            self.push(transfer.last_write, PRIORITY_TRANSFER, "transfer_done", transfer)
            return

        del self.transfers[transfer.index]
        if c.START_LATENCY + wire > usable:
            self.counters.bump(transfer.source, "rx_drops")
            self.log(at, "entry %d frame of %d bytes never fits its window" % (transfer.entry, length))
            self.free_descriptor(at, transfer.source, descriptor)
        else:
            descriptor.claimed = False
            self.log(at, "entry %d frame does not fit what is left, it waits" % transfer.entry)

    @staticmethod
    def last_write_time(claimed_at, start, length):
        # The transmit FIFO holds eight words, so the mover writes word k only
        # after the transmitter has taken word k - 8.
        words = c.words_of(length)
        earliest = claimed_at + c.FIFO_WRITE_LATENCY + words
        if words <= c.TX_FIFO_WORDS:
            return earliest
        taken = start + c.byte_cycles(8 + 4 * (words - 1 - c.TX_FIFO_WORDS))
        return max(earliest, taken)

    def on_transfer_done(self, at, transfer):
        if self.transfers.get(transfer.index) is not transfer:
            return
        del self.transfers[transfer.index]
        for port in ports_of(transfer.mask):
            self.counters.bump(port, "tx_frames")
        self.free_descriptor(at, transfer.source, transfer.descriptor)

    def cut_transfer(self, at, transfer, reason):
        del self.transfers[transfer.index]
        if transfer.state != "streaming":
            return
        self.log(at, "transfer of entry %d cut (%s)" % (transfer.entry, reason))
        self.counters.bump(transfer.source, "rx_drops")
        self.free_descriptor(at, transfer.source, transfer.descriptor)
        # A frame that has not started stays in the transmit FIFO, where the
        # transmitter discards it by its window tag.
        for record in transfer.records:
            if record.outcome == "sending":
                self.end_record(at, record, "cut")
                self.alarm |= 1 << record.port

    def cut_wire(self, at, port, reason):
        """The guardian drops the transmitter enable under a frame."""
        for record in self.records:
            if record.port == port and record.outcome == "sending":
                self.end_record(at, record, "cut")
                self.alarm |= 1 << port
                self.log(at, "port %d transmitter cut (%s)" % (port, reason))

    def end_record(self, at, record, outcome):
        record.outcome = outcome
        record.end = at
        record.sent_bytes = max(0, min(record.sent_bytes, (at - record.start) * 5 // 46 - 8))
        if outcome in ("cut", "fcs abort"):
            self.counters.bump(record.port, "tx_aborts")

    def on_tx_start(self, at, record):
        if record.outcome != "pending":
            return
        # Window tag: a frame starts only in the window that its transfer was
        # loaded in, and only while that window allows the transmitter.
        if self.guardians[record.port] is record.window and self.tx_allowed(record.port, at):
            record.outcome = "sending"
        else:
            record.outcome = "discarded"
            self.log(at, "port %d discards a frame of a closed window" % record.port)

    def on_tx_end(self, at, record):
        if record.outcome != "sending":
            return
        if record.fcs_good:
            record.outcome = "sent"
        else:
            record.outcome = "fcs abort"
            self.counters.bump(record.port, "tx_aborts")

    def close_all(self, at, reason):
        for guardian in self.guardians:
            if guardian is not None:
                guardian.valid = False
        for transfer in list(self.transfers.values()):
            self.cut_transfer(at, transfer, reason)
        for port in range(c.PORTS):
            self.cut_wire(at, port, reason)

    # Resets

    def on_core_reset(self, at, cycles):
        self.core_generation += 1
        release = at + cycles
        self.core_reset_until = release
        self.core_reset_spans.append((at, release + c.CROSSING_REOPEN))
        self.lose_receives(at)
        for record in self.records:
            if record.outcome == "sending":
                record.outcome = "reset"
                record.end = at
            elif record.outcome == "pending":
                record.outcome = "withdrawn"
        self.reset_core_state()
        self.set_local_time(release, 0)
        self.log(at, "core reset until %d" % release)

    def on_ref_reset(self, at, cycles):
        release = at + cycles
        self.ref_reset_spans.append((at, release + c.RX_WAKE_CYCLES))
        self.lose_receives(at)
        for record in self.records:
            if record.outcome == "sending" or (record.outcome == "pending" and record.start < release):
                record.outcome = "reset" if record.outcome == "sending" else "withdrawn"
                record.end = at
        self.log(at, "reference reset until %d" % release)

    def lost_in_reset(self, received, first_word_at):
        # A core reset loses a frame whose first word reaches the core before
        # the crossing has opened again. A reference reset loses every frame
        # on the line while the receive MAC is in reset or waiting for CRS_DV low.
        for start, reopen in self.core_reset_spans:
            if start <= first_word_at < reopen:
                return True
        for start, wake in self.ref_reset_spans:
            if received.at < wake and received.end_on_wire > start:
                return True
        return False

    def lose_receives(self, at):
        for received in self.received:
            if received.lost or received.state in ("stored", "rejected", "dropped", "ignored"):
                continue
            if received.state == "writing" or self.lost_in_reset(received, received.word_time(0)):
                received.lost = True
                received.outcome = "lost in reset"
                if self.writing[received.port] is received:
                    self.writing[received.port] = None
                    self.writer_idle(at, received.port)
