import random
import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import llr_ref as ref  # noqa: E402


def polynomial_crc(word):
    # bit 0 is the first bit on the line, so it is the highest power
    message = 0
    for bit in range(56):
        message = (message << 1) | ((word >> bit) & 1)
    remainder = message << 8
    for power in range(63, 7, -1):
        if remainder >> power & 1:
            remainder ^= 0x107 << (power - 8)
    return remainder


# control words with their check bytes, bits 63 to 0
CRC_VECTORS = [
    (ref.preamble_word(0, 0, 72), 0xAE000000480000FB),
    (ref.preamble_word(5, 3, 1500), 0xCF000005DC3005FB),
    (ref.preamble_word(4095, 7, 4096), 0x40000010007FFFFB),
    (ref.ordered_set_word(ref.ACK, 0), 0xAB0000000000019C),
    (ref.ordered_set_word(ref.NACK, 100), 0xCF0000000006429C),
    (ref.ordered_set_word(ref.INIT_REQUEST, 0, 0xBEEF), 0x4A0000BEEF00039C),
    (ref.ordered_set_word(ref.PFC, classes=0x05), 0x880005000000059C),
]


@pytest.mark.parametrize("word, expected", CRC_VECTORS)
def test_crc_vectors(word, expected):
    assert word == expected


def test_crc_matches_polynomial_division():
    generator = random.Random(7)
    for _ in range(200):
        word = generator.getrandbits(56)
        assert ref.crc8(word) == polynomial_crc(word)


def test_crc_of_zero_and_single_bits():
    assert ref.crc8(0) == 0
    assert ref.crc8(1 << 55) == 0x07
    assert ref.crc8(1) == polynomial_crc(1)


def test_control_words_decode():
    control = ref.parse_control(ref.preamble_word(17, 5, 1000))
    assert (control.code, control.sequence, control.priority, control.length) == (0xFB, 17, 5, 1000)
    assert ref.parse_control(ref.ack_beat(4095)).sequence == 4095
    init = ref.parse_control(ref.init_beat(ref.INIT_ANSWER, 12, 0x1234))
    assert (init.kind, init.sequence, init.tag) == (ref.INIT_ANSWER, 12, 0x1234)
    pfc = ref.parse_control(ref.pfc_beat(0x81, [7, 0, 0, 0, 0, 0, 0, 65535]))
    assert pfc.classes == 0x81 and pfc.pause_times[7] == 65535
    assert ref.parse_control(ref.idle_beat()).code == ref.CODE_IDLE


@pytest.mark.parametrize("beat", [
    ref.preamble_word(1, 1, 72) ^ (1 << 60),
    ref.preamble_word(1, 1, 72) | (1 << 23),
    ref.seal(0xFB | (71 << 24)),
    ref.seal(0x9C | (6 << 8)),
    ref.ack_beat(3) | (1 << 100),
    ref.init_beat(ref.INIT_REQUEST, 0, 1) ^ (1 << 200),
    ref.idle_beat() | (1 << 8),
    ref.seal(0x55),
])
def test_malformed_control_words(beat):
    assert ref.parse_control(beat) is None


def test_sequence_order():
    assert ref.below(4095, 0)
    assert ref.below(0, 2048)
    assert not ref.below(0, 2049)
    assert not ref.below(5, 5)


# transmitter

def transmitter_with(frames):
    statistics = ref.Statistics()
    transmitter = ref.Transmitter(ref.Config(), statistics)
    for _ in range(frames):
        transmitter.take(ref.host_frame(96), 0)
    return transmitter, statistics


def test_ack_window():
    transmitter, statistics = transmitter_with(4)
    transmitter.take_ack(4)
    assert transmitter.tail == 0 and statistics.acknack_ignored == 1
    transmitter.take_ack(1)
    assert transmitter.tail == 2 and transmitter.used_beats == 6
    transmitter.take_ack(1)
    assert transmitter.tail == 2 and statistics.acknack_ignored == 2


def test_nack_window_and_replay():
    transmitter, statistics = transmitter_with(4)
    for _ in range(4):
        transmitter.start_frame()
        transmitter.line.clear()
    transmitter.take_nack(5)
    assert statistics.acknack_ignored == 1
    transmitter.take_nack(2)
    assert transmitter.tail == 2 and transmitter.next_send == 2
    transmitter.start_frame()
    transmitter.take_nack(2)
    assert statistics.acknack_ignored == 2 and transmitter.next_send == 3
    assert statistics.frames_replayed == 1 and statistics.frames_sent == 4


def test_nack_of_head_releases_everything():
    transmitter, _ = transmitter_with(3)
    for _ in range(3):
        transmitter.start_frame()
    transmitter.take_nack(3)
    assert transmitter.tail == 3 and transmitter.used_beats == 0 and not transmitter.has_frame()


def test_replay_timer():
    transmitter, statistics = transmitter_with(2)
    for _ in range(2):
        transmitter.start_frame()
    for _ in range(ref.Config().replay_timeout):
        transmitter.tick()
    assert statistics.replay_timeouts == 1 and transmitter.next_send == 0


def test_admission_counts_replay_space_and_ring():
    transmitter, _ = transmitter_with(0)
    assert transmitter.fits(768)
    transmitter.take(ref.host_frame(4096), 0)
    assert transmitter.used_beats == 128
    assert not transmitter.fits(768 - 127)


def test_host_length_is_corrected():
    transmitter, statistics = transmitter_with(0)
    transmitter.take(ref.host_frame(10), 0)
    control = ref.parse_control(transmitter.frames[0].beats[0])
    assert control.length == 72 and len(transmitter.frames[0].beats) == 3
    transmitter.take(ref.host_frame(100)[:2], 0)
    assert statistics.host_length_errors == 1


# receiver

def linked_endpoint(config=None):
    endpoint = ref.Endpoint(config or ref.Config(ack_coalesce=1, ack_delay=1000))
    endpoint.link_up = True
    endpoint.request_pending = False
    endpoint.receiver.mode = "between"
    return endpoint


def frame_on_line(sequence, length=96, priority=0):
    beats = ref.host_frame(length)
    beats[0] = (beats[0] & ~ref.WORD_MASK) | ref.preamble_word(sequence, priority, length)
    return beats


def feed(endpoint, beats, flagged=()):
    for index, beat in enumerate(beats):
        endpoint.receive(True, index in flagged, beat)
        endpoint.cycle += 1


def test_in_sequence_frame_is_accepted_at_last_beat():
    endpoint = linked_endpoint()
    beats = frame_on_line(0)
    feed(endpoint, beats[:-1])
    assert endpoint.receiver.expected == 0
    feed(endpoint, beats[-1:])
    assert endpoint.receiver.expected == 1 and len(endpoint.delivered) == 1
    assert endpoint.receiver.ack_pending


def test_marked_frame_is_dropped_and_nacked():
    endpoint = linked_endpoint()
    feed(endpoint, frame_on_line(0), flagged={2})
    assert endpoint.receiver.expected == 0 and endpoint.receiver.error
    assert endpoint.receiver.nack_pending and endpoint.statistics.frames_dropped == 1


def test_out_of_sequence_nack_once_then_repeat_after_interval():
    endpoint = linked_endpoint()
    feed(endpoint, frame_on_line(1))
    assert endpoint.receiver.nack_pending
    endpoint.receiver.nack_pending = False
    feed(endpoint, frame_on_line(2), flagged={1})
    assert not endpoint.receiver.nack_pending
    endpoint.cycle += ref.Config().nack_repeat
    feed(endpoint, frame_on_line(3), flagged={1})
    assert endpoint.receiver.nack_pending


def test_duplicate_is_acknowledged():
    endpoint = linked_endpoint(ref.Config(ack_coalesce=8, ack_delay=1000))
    feed(endpoint, frame_on_line(0))
    assert not endpoint.receiver.ack_pending
    feed(endpoint, frame_on_line(0))
    assert endpoint.receiver.ack_pending and len(endpoint.delivered) == 1


def test_ack_coalescing_and_delay():
    endpoint = linked_endpoint(ref.Config(ack_coalesce=2, ack_delay=50))
    feed(endpoint, frame_on_line(0))
    assert not endpoint.receiver.ack_due(endpoint.cycle)
    feed(endpoint, frame_on_line(1))
    assert endpoint.receiver.ack_due(endpoint.cycle)
    endpoint.receiver.ack_sent()
    feed(endpoint, frame_on_line(2))
    assert not endpoint.receiver.ack_due(endpoint.cycle)
    assert endpoint.receiver.ack_due(endpoint.cycle + 50)


def test_flagged_control_word_loses_boundaries_until_resync():
    endpoint = linked_endpoint()
    first = frame_on_line(0)
    feed(endpoint, first, flagged={0})
    assert endpoint.receiver.mode == "lost" and endpoint.receiver.nack_pending
    feed(endpoint, frame_on_line(0))
    assert endpoint.receiver.expected == 1


def test_refused_frame_without_credit():
    endpoint = linked_endpoint()
    endpoint.receiver.credit = 1
    feed(endpoint, frame_on_line(0, length=1000))
    assert endpoint.receiver.expected == 0 and endpoint.receiver.nack_pending
    assert not endpoint.delivered


def test_init_inside_frame_cuts_it():
    endpoint = linked_endpoint()
    beats = frame_on_line(0)
    feed(endpoint, beats[:1])
    feed(endpoint, [ref.init_beat(ref.INIT_REQUEST, 0, 9)])
    assert endpoint.receiver.mode == "between" and endpoint.answer_tag == 9
    assert not endpoint.delivered and endpoint.statistics.frames_dropped == 1


def test_pfc_sets_pause_and_timers_count_down():
    endpoint = linked_endpoint()
    feed(endpoint, [ref.pfc_beat(0x04, [0, 0, 25, 0, 0, 0, 0, 0])])
    assert endpoint.host_tx_pause()[2]
    for _ in range(3 * ref.SLOT_CYCLES):
        endpoint.step(False, False, 0)
    assert not endpoint.host_tx_pause()[2]


# link initialization

def test_request_repeat_and_answer_with_tag():
    endpoint = ref.Endpoint(ref.Config(init_interval=40), tag=5)
    sent = [endpoint.step(False, False, 0) for _ in range(100)]
    requests = [beat for valid, _, beat in sent if valid and ref.is_init(beat)]
    assert len(requests) == 3
    assert ref.parse_control(requests[0]).tag == 5
    endpoint.receive(True, False, ref.init_beat(ref.INIT_ANSWER, 7, 4))
    assert not endpoint.link_up
    endpoint.receive(True, False, ref.init_beat(ref.INIT_ANSWER, 7, 5))
    assert endpoint.link_up and endpoint.receiver.expected == 7


def test_request_with_a_tag_seen_before_is_applied():
    endpoint = linked_endpoint()
    feed(endpoint, [ref.init_beat(ref.INIT_REQUEST, 0, 3)])
    feed(endpoint, frame_on_line(0) + frame_on_line(1))
    assert endpoint.receiver.expected == 2
    feed(endpoint, [ref.init_beat(ref.INIT_REQUEST, 0, 3)])
    assert endpoint.receiver.expected == 0 and endpoint.answer_tag == 3


def test_receiver_in_init_sends_no_nack():
    endpoint = ref.Endpoint(ref.Config(), tag=2)
    endpoint.receive(True, True, ref.ack_beat(0))
    feed(endpoint, frame_on_line(3))
    assert not endpoint.receiver.nack_pending and not endpoint.receiver.ack_pending


def test_applied_request_cancels_pending_nack():
    endpoint = linked_endpoint()
    feed(endpoint, frame_on_line(1))
    assert endpoint.receiver.nack_pending
    feed(endpoint, [ref.init_beat(ref.INIT_REQUEST, 0, 8)])
    assert not endpoint.receiver.nack_pending and endpoint.receiver.expected == 0


# receive buffer

def test_buffer_blocks_occupancy_and_pfc():
    config = ref.Config(xoff_threshold=(4,) * 8, xon_threshold=(1,) * 8)
    buffer = ref.ReceiveBuffer(config)
    assert buffer.write_frame(frame_on_line(0, 1000), 3, drop=False) == 0
    assert buffer.occupancy[3] == 4 and buffer.free_blocks == 60
    xoff, xon = buffer.pfc_requests(0)
    assert xoff == 1 << 3 and xon == 0
    assert buffer.write_frame(frame_on_line(1, 300), 3, drop=True) == 2
    assert buffer.occupancy[3] == 4
    freed = 0
    while True:
        beat = buffer.read_beat()
        freed += beat[3]
        if beat[2]:
            break
    assert freed == 4 and buffer.occupancy[3] == 0
    assert buffer.pfc_requests(1) == (0, 1 << 3)


def test_pause_refresh():
    config = ref.Config(xoff_threshold=(1,) * 8, pause_refresh=10)
    buffer = ref.ReceiveBuffer(config)
    buffer.write_frame(frame_on_line(0), 6, drop=False)
    requests = [buffer.pfc_requests(cycle)[0] for cycle in range(25)]
    assert requests.count(1 << 6) == 3


def test_strict_priority_read():
    buffer = ref.ReceiveBuffer()
    buffer.write_frame(frame_on_line(0), 1, drop=False)
    buffer.write_frame(frame_on_line(1), 6, drop=False)
    buffer.write_frame(frame_on_line(2), 4, drop=False)
    order = []
    while True:
        beat = buffer.read_beat()
        if beat is None:
            break
        if beat[2]:
            order.append(beat[1])
    assert order == [6, 4, 1]


def test_read_waits_for_host_ready():
    buffer = ref.ReceiveBuffer()
    buffer.write_frame(frame_on_line(0), 0, drop=False)
    assert buffer.read_beat(ready=False) is None
    assert buffer.read_beat(ready=True) is not None


# two endpoints over a lossy link

class LossyLink:
    def __init__(self, delay, flag_rate, seed):
        self.pipes = [deque([(False, False, 0)] * delay) for _ in range(2)]
        self.flag_rate = flag_rate
        self.generator = random.Random(seed)
        self.flagging = [False, False]

    def carry(self, side, sent):
        valid, cw_start, beat = sent
        if valid and cw_start:
            self.flagging[side] = self.generator.random() < self.flag_rate
        self.pipes[side].append((valid, cw_start, beat))
        valid, cw_start, beat = self.pipes[side].popleft()
        return valid, valid and self.flagging_at(side, cw_start), beat, cw_start

    def flagging_at(self, side, cw_start):
        return self.flagging[side]


def run_loop(cycles, flag_rate, seed, frames=60, reset_at=None):
    generator = random.Random(seed)
    config = ref.Config(replay_timeout=400, nack_repeat=300, ack_delay=32)
    ends = [ref.Endpoint(config, tag=1), ref.Endpoint(config, tag=1)]
    offered = [[], []]
    for side in range(2):
        for number in range(frames):
            length = generator.choice([72, 100, 256, 700, 1500])
            beats = ref.host_frame(length, payload=side * 1000 + number)
            ends[side].offer(beats, generator.randrange(8))
            offered[side].append(beats[1:])
    link = LossyLink(delay=40, flag_rate=flag_rate, seed=seed)
    incoming = [(False, False, 0, False), (False, False, 0, False)]
    for cycle in range(cycles):
        if reset_at is not None and cycle == reset_at:
            ends[1].core_reset(tag=2)
        sent = []
        for side in range(2):
            valid, flagged, beat, cw_start = incoming[side]
            sent.append(ends[side].step(valid, flagged, beat, cw_start))
        incoming = [link.carry(1, sent[1]), link.carry(0, sent[0])]
    return ends, offered


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_lossy_loop_delivers_every_frame_once_in_order(seed):
    ends, offered = run_loop(cycles=60000, flag_rate=0.08, seed=seed)
    for side in range(2):
        receiver = ends[1 - side]
        bodies = [frame.beats[1:] for frame in receiver.delivered]
        assert bodies == offered[side]
        assert ends[side].transmitter.tail == ends[side].transmitter.head
    assert sum(end.statistics.nack_sent for end in ends) > 0
    assert sum(end.statistics.frames_replayed for end in ends) > 0


def test_clean_loop_needs_no_replay():
    ends, offered = run_loop(cycles=30000, flag_rate=0.0, seed=4)
    for side in range(2):
        assert [frame.beats[1:] for frame in ends[1 - side].delivered] == offered[side]
        assert ends[side].statistics.frames_replayed == 0


def test_one_sided_reset_keeps_order():
    ends, offered = run_loop(cycles=80000, flag_rate=0.02, seed=5, reset_at=800)
    assert all(end.link_up for end in ends)
    # frames from side 0 to the reset side may come again, never out of order
    payloads = [frame.beats[1] >> 64 for frame in ends[1].delivered]
    numbers = [payload // 131 for payload in payloads]
    for earlier, later in zip(numbers, numbers[1:]):
        assert later == earlier + 1 or later <= earlier
    assert numbers[-1] == len(offered[0]) - 1
    # frames the reset side had taken were lost with it, later ones come in order
    received = [frame.beats[1] >> 64 for frame in ends[0].delivered]
    tail = [payload // 131 - 1000 for payload in received]
    assert tail == sorted(tail) and len(set(tail)) == len(tail)
