"""Reference model of the Fuengirola-LLR interface specification.

The model works beat by beat. Beats are Python integers of 256 bits, and
each endpoint is stepped once per core cycle.
"""

from collections import deque
from dataclasses import dataclass, field

SEQUENCE_MODULO = 4096
MAXIMUM_OUTSTANDING = 256

CODE_PREAMBLE = 0xFB
CODE_ORDERED_SET = 0x9C
CODE_IDLE = 0x07

ACK = 1
NACK = 2
INIT_REQUEST = 3
INIT_ANSWER = 4
PFC = 5

INIT_PATTERN = 0x9E3779B97F4A7C15

SLOT_CYCLES = 28
INVALID_PHASES = frozenset((3, 6, 10, 13, 17, 20, 24, 27))
QUANTA_PER_SLOT = 10

BLOCK_BEATS = 8
BUFFER_BLOCKS = 64

WORD_MASK = (1 << 64) - 1


# line format

def crc8(word):
    crc = 0
    for bit in range(56):
        feedback = ((crc >> 7) & 1) ^ ((word >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def seal(word):
    word &= (1 << 56) - 1
    return word | (crc8(word) << 56)


def preamble_word(sequence, priority, length):
    return seal(CODE_PREAMBLE | (sequence << 8) | (priority << 20) | (length << 24))


def ordered_set_word(kind, sequence=0, tag=0, classes=0):
    return seal(CODE_ORDERED_SET | (kind << 8) | (sequence << 12) | (tag << 24) | (classes << 40))


def idle_beat():
    return CODE_IDLE


def ack_beat(sequence):
    return ordered_set_word(ACK, sequence)


def nack_beat(sequence):
    return ordered_set_word(NACK, sequence)


def init_beat(kind, sequence, tag):
    beat = ordered_set_word(kind, sequence, tag)
    for word in range(1, 4):
        beat |= INIT_PATTERN << (64 * word)
    return beat


def pfc_beat(classes, pause_times):
    beat = ordered_set_word(PFC, classes=classes)
    for priority in range(8):
        beat |= (pause_times[priority] & 0xFFFF) << (64 + 16 * priority)
    return beat


def frame_beats(length):
    return (length + 31) // 32


def corrected_length(length):
    return min(max(length, 72), 4096)


@dataclass
class Control:
    code: int
    kind: int = 0
    sequence: int = 0
    priority: int = 0
    length: int = 0
    tag: int = 0
    classes: int = 0
    pause_times: tuple = ()


def parse_control(beat):
    """Returns the control word of a beat, or None when it is not well formed."""
    word = beat & WORD_MASK
    code = word & 0xFF
    if code == CODE_IDLE:
        return Control(code) if beat == CODE_IDLE else None
    if (word >> 56) != crc8(word & ((1 << 56) - 1)):
        return None
    if code == CODE_PREAMBLE:
        length = (word >> 24) & 0x1FFF
        if (word >> 23) & 1 or (word >> 37) & ((1 << 19) - 1) or not 72 <= length <= 4096:
            return None
        return Control(code, sequence=(word >> 8) & 0xFFF, priority=(word >> 20) & 7, length=length)
    if code == CODE_ORDERED_SET:
        kind = (word >> 8) & 0xF
        sequence = (word >> 12) & 0xFFF
        tag = (word >> 24) & 0xFFFF
        classes = (word >> 40) & 0xFF
        if not 1 <= kind <= 5 or (word >> 48) & 0xFF:
            return None
        upper = beat >> 64
        if kind in (ACK, NACK):
            if tag or classes or upper:
                return None
        elif kind in (INIT_REQUEST, INIT_ANSWER):
            if classes or any(((upper >> (64 * i)) & WORD_MASK) != INIT_PATTERN for i in range(3)):
                return None
        else:
            if sequence or tag or (beat >> 192):
                return None
            times = tuple((beat >> (64 + 16 * p)) & 0xFFFF for p in range(8))
            return Control(code, kind=kind, classes=classes, pause_times=times)
        return Control(code, kind=kind, sequence=sequence, tag=tag)
    return None


def is_init(beat):
    control = parse_control(beat)
    return control is not None and control.code == CODE_ORDERED_SET and control.kind in (INIT_REQUEST, INIT_ANSWER)


def below(a, b):
    return 1 <= (b - a) % SEQUENCE_MODULO <= SEQUENCE_MODULO // 2


def offset(a, b):
    return (a - b) % SEQUENCE_MODULO


@dataclass
class Config:
    replay_depth: int = 768
    ack_coalesce: int = 4
    ack_delay: int = 64
    replay_timeout: int = 896
    nack_repeat: int = 717
    pause_quanta: int = 4096
    pause_refresh: int = 5736
    init_interval: int = 256
    xoff_threshold: tuple = (24,) * 8
    xon_threshold: tuple = (12,) * 8


@dataclass
class Statistics:
    nack_sent: int = 0
    nack_received: int = 0
    frames_replayed: int = 0
    beats_replayed: int = 0
    uncorr_codewords: int = 0
    frames_dropped: int = 0
    acknack_ignored: int = 0
    replay_timeouts: int = 0
    host_length_errors: int = 0
    frames_sent: int = 0


# transmitter

@dataclass
class StoredFrame:
    beats: list
    priority: int


class Transmitter:
    def __init__(self, config, statistics):
        self.config = config
        self.statistics = statistics
        self.head = 0
        self.tail = 0
        self.frames = {}
        self.used_beats = 0
        self.next_send = 0
        self.highest_sent = 0
        self.line = deque()
        self.nack_replay = None
        self.timer = 0

    def outstanding(self):
        return offset(self.head, self.tail)

    def fits(self, beats):
        return (self.used_beats + beats <= self.config.replay_depth
                and self.outstanding() < MAXIMUM_OUTSTANDING)

    def take(self, beats, priority):
        """Takes a host frame whose first beat holds the length; returns its sequence."""
        length = corrected_length((beats[0] >> 24) & 0x1FFF)
        count = frame_beats(length)
        if len(beats) != count:
            self.statistics.host_length_errors += 1
            beats = (list(beats) + [0] * count)[:count]
        first = (beats[0] & ~WORD_MASK) | preamble_word(self.head, priority, length)
        sequence = self.head
        self.frames[sequence] = StoredFrame([first] + list(beats[1:]), priority)
        self.used_beats += count
        self.head = (self.head + 1) % SEQUENCE_MODULO
        return sequence

    def release_to(self, new_tail):
        while self.tail != new_tail:
            self.used_beats -= len(self.frames.pop(self.tail).beats)
            self.tail = (self.tail + 1) % SEQUENCE_MODULO
        if offset(self.next_send, self.tail) > self.outstanding():
            self.next_send = self.tail
        if self.nack_replay is not None and offset(self.nack_replay[1], self.tail) > self.outstanding():
            self.nack_replay = None
        self.timer = 0

    def take_ack(self, sequence):
        if offset(sequence, self.tail) < self.outstanding():
            self.release_to((sequence + 1) % SEQUENCE_MODULO)
        else:
            self.statistics.acknack_ignored += 1

    def take_nack(self, sequence):
        if offset(sequence, self.tail) > self.outstanding():
            self.statistics.acknack_ignored += 1
            return
        if self.nack_replay is not None and self.nack_replay[0] == sequence:
            self.statistics.acknack_ignored += 1
            return
        self.statistics.nack_received += 1
        self.release_to(sequence)
        if sequence != self.head:
            self.next_send = sequence
            self.nack_replay = (sequence, self.head)
            self.timer = 0

    def replay_from_tail(self):
        self.next_send = self.tail
        self.nack_replay = None
        self.timer = 0

    def tick(self):
        if self.tail == self.head:
            self.timer = 0
            return
        self.timer += 1
        if self.timer >= self.config.replay_timeout:
            self.statistics.replay_timeouts += 1
            self.replay_from_tail()

    def busy(self):
        return bool(self.line)

    def has_frame(self):
        return self.next_send != self.head

    def start_frame(self):
        sequence = self.next_send
        frame = self.frames[sequence]
        self.line.extend(frame.beats)
        if sequence == self.highest_sent:
            self.statistics.frames_sent += 1
            self.highest_sent = (sequence + 1) % SEQUENCE_MODULO
        else:
            self.statistics.frames_replayed += 1
            self.statistics.beats_replayed += len(frame.beats)
        self.next_send = (sequence + 1) % SEQUENCE_MODULO
        if self.nack_replay is not None and self.next_send == self.nack_replay[1]:
            self.nack_replay = None

    def frame_beat(self):
        return self.line.popleft()


# receiver

class Receiver:
    def __init__(self, config, statistics):
        self.config = config
        self.statistics = statistics
        self.expected = 0
        self.error = False
        self.last_nack = None
        self.mode = "lost"
        self.remaining = 0
        self.frame = None
        self.credit = BUFFER_BLOCKS
        self.accepted_since_ack = 0
        self.first_accept_cycle = None
        self.ack_pending = False
        self.nack_pending = False

    def error_event(self, cycle, active):
        if not active:
            return
        if not self.error:
            self.error = True
            self.nack_pending = True
            self.last_nack = cycle
        elif cycle - self.last_nack >= self.config.nack_repeat:
            self.nack_pending = True
            self.last_nack = cycle

    def accept(self, cycle):
        self.expected = (self.expected + 1) % SEQUENCE_MODULO
        self.error = False
        self.accepted_since_ack += 1
        if self.first_accept_cycle is None:
            self.first_accept_cycle = cycle
        if self.accepted_since_ack >= max(self.config.ack_coalesce, 1):
            self.ack_pending = True

    def ack_due(self, cycle):
        if self.first_accept_cycle is not None and cycle - self.first_accept_cycle >= self.config.ack_delay:
            self.ack_pending = True
        return self.ack_pending

    def ack_sent(self):
        self.ack_pending = False
        self.accepted_since_ack = 0
        self.first_accept_cycle = None

    def reset_after_init(self, expected):
        self.expected = expected
        self.error = False
        self.nack_pending = False
        self.ack_sent()


@dataclass
class Delivered:
    sequence: int
    priority: int
    beats: list


class Endpoint:
    """One channel: transmitter, receiver, link initialization and pause timers."""

    def __init__(self, config=None, tag=1, buffer=None):
        self.config = config or Config()
        self.tag = tag
        self.buffer = buffer
        self.cycle = 0
        self.host_queue = deque()
        self.delivered = []
        self.core_reset(tag)

    def core_reset(self, tag):
        self.tag = tag
        self.statistics = Statistics()
        self.transmitter = Transmitter(self.config, self.statistics)
        self.receiver = Receiver(self.config, self.statistics)
        self.link_up = False
        self.request_pending = True
        self.request_timer = 0
        self.answer_tag = None
        self.pause = [0] * 8
        self.pfc_pending = None
        self.phase = 0
        if self.buffer is not None:
            self.buffer.reset()

    # host side

    def offer(self, beats, priority):
        self.host_queue.append((list(beats), priority))

    def host_tx_pause(self):
        return [time > 0 for time in self.pause]

    # transmit

    def request_pfc(self, xoff, xon):
        classes = 0
        times = [0] * 8
        for priority in range(8):
            if xoff >> priority & 1:
                classes |= 1 << priority
                times[priority] = self.config.pause_quanta
            elif xon >> priority & 1:
                classes |= 1 << priority
        if classes:
            if self.pfc_pending is not None:
                old_classes, old_times = self.pfc_pending
                for priority in range(8):
                    if old_classes >> priority & 1 and not classes >> priority & 1:
                        times[priority] = old_times[priority]
                classes |= old_classes
            self.pfc_pending = (classes, times)

    def transmit(self):
        """Returns (valid, cw_start, beat) for this cycle."""
        phase = self.phase
        self.phase = (self.phase + 1) % SLOT_CYCLES
        if phase in INVALID_PHASES:
            return False, False, 0
        cw_start = phase == 0
        tx = self.transmitter
        rx = self.receiver
        if tx.busy():
            return True, cw_start, tx.frame_beat()

        if self.request_pending and not self.link_up:
            self.request_pending = False
            return True, cw_start, init_beat(INIT_REQUEST, tx.head, self.tag)
        if self.answer_tag is not None:
            tag = self.answer_tag
            self.answer_tag = None
            return True, cw_start, init_beat(INIT_ANSWER, tx.tail, tag)
        if self.pfc_pending is not None:
            classes, times = self.pfc_pending
            self.pfc_pending = None
            return True, cw_start, pfc_beat(classes, times)
        if rx.nack_pending and self.link_up:
            rx.nack_pending = False
            self.statistics.nack_sent += 1
            return True, cw_start, nack_beat(rx.expected)
        if self.link_up and rx.ack_due(self.cycle):
            rx.ack_sent()
            return True, cw_start, ack_beat((rx.expected - 1) % SEQUENCE_MODULO)
        if tx.has_frame():
            tx.start_frame()
            return True, cw_start, tx.frame_beat()
        return True, cw_start, idle_beat()

    # receive

    def receive(self, valid, flagged, beat, cw_start=False):
        if not valid:
            return
        rx = self.receiver
        if flagged and cw_start:
            self.statistics.uncorr_codewords += 1
        if not flagged and is_init(beat):
            if rx.mode == "frame":
                self.drop_frame()
            rx.mode = "between"
            self.take_init(parse_control(beat))
            return

        if rx.mode == "frame":
            self.frame_beat(beat, flagged)
            return
        control = None if flagged else parse_control(beat)
        if control is None:
            if rx.mode == "between":
                rx.mode = "lost"
                rx.error_event(self.cycle, self.link_up)
            return
        rx.mode = "between"
        if control.code == CODE_PREAMBLE:
            self.frame_start(control, beat)
        elif control.code == CODE_ORDERED_SET and not flagged:
            if control.kind == ACK and self.link_up:
                self.transmitter.take_ack(control.sequence)
            elif control.kind == NACK and self.link_up:
                self.transmitter.take_nack(control.sequence)
            elif control.kind == PFC:
                for priority in range(8):
                    if control.classes >> priority & 1:
                        self.pause[priority] = control.pause_times[priority]

    def frame_start(self, control, beat):
        rx = self.receiver
        rx.mode = "frame"
        count = frame_beats(control.length)
        rx.remaining = count
        admitted = False
        if self.link_up:
            if control.sequence == rx.expected:
                blocks = -(-count // BLOCK_BEATS)
                if rx.credit >= blocks:
                    rx.credit -= blocks
                    admitted = True
                else:
                    self.statistics.frames_dropped += 1
                    rx.error_event(self.cycle, True)
            elif below(control.sequence, rx.expected):
                self.statistics.frames_dropped += 1
                rx.ack_pending = True
            else:
                self.statistics.frames_dropped += 1
                if not rx.error:
                    rx.error_event(self.cycle, True)
        rx.frame = {"sequence": control.sequence, "priority": control.priority,
                    "admitted": admitted, "marked": False, "beats": []}
        self.frame_beat(beat, False, first=True)

    def frame_beat(self, beat, flagged, first=False):
        rx = self.receiver
        frame = rx.frame
        if flagged and not frame["marked"]:
            frame["marked"] = True
            rx.error_event(self.cycle, self.link_up)
        frame["beats"].append(beat)
        rx.remaining -= 1
        if rx.remaining:
            return
        rx.mode = "between"
        rx.frame = None
        if not frame["admitted"]:
            return
        if frame["marked"]:
            self.statistics.frames_dropped += 1
            self.to_buffer(frame, drop=True)
            return
        rx.accept(self.cycle)
        self.to_buffer(frame, drop=False)

    def to_buffer(self, frame, drop):
        # without a buffer slice the host takes every frame at once
        if self.buffer is not None:
            self.receiver.credit += self.buffer.write_frame(frame["beats"], frame["priority"], drop)
            return
        self.receiver.credit += -(-len(frame["beats"]) // BLOCK_BEATS)
        if not drop:
            self.delivered.append(Delivered(frame["sequence"], frame["priority"], frame["beats"]))

    def host_read(self, ready=True):
        beat = self.buffer.read_beat(ready)
        if beat is not None:
            self.receiver.credit += beat[3]
        return beat

    def drop_frame(self):
        rx = self.receiver
        frame = rx.frame
        rx.frame = None
        self.statistics.frames_dropped += 1
        if frame is not None and frame["admitted"]:
            self.to_buffer(frame, drop=True)

    def take_init(self, control):
        if control.kind == INIT_REQUEST:
            # every request is applied, because a tag seen before can come
            # again after the far end's tag counter is reset
            self.answer_tag = control.tag
            self.receiver.reset_after_init(control.sequence)
            self.transmitter.replay_from_tail()
        elif control.kind == INIT_ANSWER:
            if not self.link_up and control.tag == self.tag:
                self.link_up = True
                self.request_pending = False
                self.receiver.reset_after_init(control.sequence)

    # cycle

    def step(self, valid, flagged, beat, cw_start=False):
        """Receives one PCS beat and returns the beat sent in the same cycle."""
        self.receive(valid, flagged, beat, cw_start)
        self.timers()
        self.take_host_frame()
        sent = self.transmit()
        self.cycle += 1
        return sent

    def timers(self):
        if not self.link_up:
            self.request_timer += 1
            if self.request_timer >= self.config.init_interval:
                self.request_timer = 0
                self.request_pending = True
        else:
            self.transmitter.tick()
        if self.phase == 0:
            self.pause = [max(time - QUANTA_PER_SLOT, 0) for time in self.pause]
        if self.buffer is not None:
            xoff, xon = self.buffer.pfc_requests(self.cycle)
            self.request_pfc(xoff, xon)

    def take_host_frame(self):
        if not self.link_up or not self.host_queue:
            return
        beats, priority = self.host_queue[0]
        length = corrected_length((beats[0] >> 24) & 0x1FFF)
        if self.transmitter.fits(frame_beats(length)):
            self.host_queue.popleft()
            self.transmitter.take(beats, priority)


# receive buffer slice

class ReceiveBuffer:
    def __init__(self, config=None):
        self.config = config or Config()
        self.reset()

    def reset(self):
        self.free_blocks = BUFFER_BLOCKS
        self.queues = [deque() for _ in range(8)]
        self.occupancy = [0] * 8
        self.paused = [False] * 8
        self.refresh = [0] * 8
        self.pending_xoff = 0
        self.pending_xon = 0
        self.host = []
        self.reading = None

    def blocks(self, beats):
        return -(-beats // BLOCK_BEATS)

    def occupy(self, priority, delta):
        self.occupancy[priority] += delta
        level = self.occupancy[priority]
        if not self.paused[priority] and level >= self.config.xoff_threshold[priority]:
            self.paused[priority] = True
            self.refresh[priority] = 0
            self.pending_xoff |= 1 << priority
        elif self.paused[priority] and level <= self.config.xon_threshold[priority]:
            self.paused[priority] = False
            self.pending_xon |= 1 << priority

    def write_frame(self, beats, priority, drop):
        """Stores a whole frame; returns the blocks given back as credit now."""
        count = self.blocks(len(beats))
        assert count <= self.free_blocks, "buffer overflow: admission failed"
        self.free_blocks -= count
        for _ in range(count):
            self.occupy(priority, 1)
        if drop:
            self.free_blocks += count
            for _ in range(count):
                self.occupy(priority, -1)
            return count
        self.queues[priority].append(list(beats))
        return 0

    def pfc_requests(self, cycle):
        for priority in range(8):
            if self.paused[priority]:
                self.refresh[priority] += 1
                if self.refresh[priority] >= self.config.pause_refresh:
                    self.refresh[priority] = 0
                    self.pending_xoff |= 1 << priority
        xoff, xon = self.pending_xoff, self.pending_xon
        self.pending_xoff = self.pending_xon = 0
        return xoff, xon

    def read_beat(self, ready=True):
        """Presents one beat to the host; returns (beat, priority, last, blocks freed) or None."""
        if self.reading is None:
            for priority in range(7, -1, -1):
                if self.queues[priority]:
                    self.reading = [priority, self.queues[priority].popleft(), 0]
                    break
        if self.reading is None or not ready:
            return None
        priority, beats, index = self.reading
        beat = beats[index]
        self.reading[2] += 1
        returned = 0
        if index % BLOCK_BEATS == BLOCK_BEATS - 1 or index == len(beats) - 1:
            self.free_blocks += 1
            self.occupy(priority, -1)
            returned = 1
        last = index == len(beats) - 1
        if last:
            self.reading = None
        return beat, priority, last, returned


def host_frame(length, payload=0):
    """Host beats of a frame of length bytes, with payload in the upper bits of each beat."""
    count = frame_beats(corrected_length(length))
    beats = [((payload * 131 + index) << 64) for index in range(count)]
    beats[0] |= (length & 0x1FFF) << 24
    return beats
