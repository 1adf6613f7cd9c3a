# Reference model tests

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pbuf_model as m  # noqa: E402


def word_bits(word):
    return [(word >> i) & 1 for i in range(64)]


def bits_word(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def make_cell(words):
    return sum(word << (64 * lane) for lane, word in enumerate(words))


def cell_for(queue, epoch, seq, body=0):
    return m.stamp(make_cell([queue | (body << 16)] + [body] * 7), epoch, seq)


# Scrambler and markers

def test_marker_values():
    assert m.marker(0) == 0xA5C35A3C96E10F00
    assert m.marker(7) == 0xA5C35A3C96E10F07


def test_scrambler_taps_by_hand():
    # one set bit comes back 39 and 58 bits later, and bit 58 again from bit 19's zero
    assert m.scramble_word(0, 1) == (1 | 1 << 39 | 1 << 58)
    assert m.descramble_word(0, 1 | 1 << 39 | 1 << 58) == 1


def test_scrambler_matches_bit_serial():
    rng = random.Random(3)
    prev = rng.getrandbits(64)
    history = word_bits(prev)[6:]
    for _ in range(200):
        plain = rng.getrandbits(64)
        line = m.scramble_bits(word_bits(plain), history)
        assert m.scramble_word(prev, plain) == bits_word(line)
        prev = bits_word(line)
        history = (history + line)[-58:]


def test_descrambler_inverts_and_resynchronizes():
    rng = random.Random(4)
    transmitter = m.LaneTransmitter(2, rng.getrandbits(64))
    receiver = m.LaneReceiver(2, prev=0)
    plains = [rng.getrandbits(64) for _ in range(50)]
    decoded = [receiver.receive(transmitter.data(plain))[1] for plain in plains]
    assert decoded[0] != plains[0]
    assert decoded[1:] == plains[1:]


def test_marker_neither_scrambled_nor_advancing():
    rng = random.Random(5)
    transmitter = m.LaneTransmitter(5, 0)
    receiver = m.LaneReceiver(5, 0)
    first = rng.getrandbits(64)
    second = rng.getrandbits(64)
    words = [transmitter.data(first), transmitter.marker(), transmitter.data(second)]
    assert words[1] == (1, m.marker(5))
    kinds = [receiver.receive(word) for word in words]
    assert kinds == [("data", first), ("marker", None), ("data", second)]


def test_data_word_equal_to_marker_is_data():
    receiver = m.LaneReceiver(0, 0)
    assert receiver.receive((0, m.marker(0)))[0] == "data"


# Cell formation

def lane_streams(rng, skew, positions, cells):
    streams = []
    for lane in range(m.LANES):
        transmitter = m.LaneTransmitter(lane, rng.getrandbits(64))
        stream = [transmitter.idle() for _ in range(skew[lane])]
        for kind in positions:
            if kind == "marker":
                stream.append(transmitter.marker())
            elif kind == "idle":
                stream.append(transmitter.idle(rng.getrandbits(64)))
            elif kind == "foreign":
                stream.append(transmitter.idle() if lane == 3 else transmitter.marker())
            else:
                stream.append(transmitter.data((cells[kind] >> (64 * lane)) & m.MASK64))
        streams.append(stream)
    return streams


def test_cells_formed_across_skew():
    rng = random.Random(6)
    cells = [rng.getrandbits(512) for _ in range(20)]
    positions = ["idle", "idle", "marker", "idle"] + list(range(20)) + ["idle"]
    streams = lane_streams(rng, [0, 24, 3, 17, 9, 1, 24, 12], positions, cells)
    events = m.form_cells(streams)
    assert events[0] == ("marker", None)
    assert events[1] == ("idle", None)
    assert [cell for kind, cell in events if kind == "cell"] == cells


def test_lane_word_order_in_cell():
    rng = random.Random(7)
    words = [0x1111111111111111 * (lane + 1) for lane in range(m.LANES)]
    cell = make_cell(words)
    streams = lane_streams(rng, [0] * 8, ["idle", "marker", "idle", 0], [cell])
    formed = [cell for kind, cell in m.form_cells(streams) if kind == "cell"]
    assert formed == [cell]
    assert formed[0] & m.MASK64 == words[0]
    assert formed[0] >> 448 == words[7]


def test_mixed_position_is_alignment_error():
    rng = random.Random(8)
    cells = [rng.getrandbits(512) for _ in range(4)]
    positions = ["idle", "marker", "idle", 0, 1, "foreign", 2, 3]
    events = m.form_cells(lane_streams(rng, [0] * 8, positions, cells))
    kinds = [kind for kind, _ in events]
    assert kinds[:5] == ["marker", "idle", "cell", "cell", "error"]
    assert "cell" not in kinds[5:]


# Numbering and epoch

def test_numbers_start_at_zero_and_count():
    dispatcher = m.Dispatcher()
    dispatcher.power_up()
    numbers = [m.header(dispatcher.stamp(cell_for(9, 0x55, 0xDEAD)))["seq"] for _ in range(4)]
    assert numbers == [0, 1, 2, 3]
    assert m.header(dispatcher.stamp(cell_for(10, 0, 0)))["seq"] == 0


def test_number_wraps_to_one():
    table = m.QueueTable()
    table.entries[4] = m.SEQ_MAX - 1
    assert [table.take(4) for _ in range(4)] == [m.SEQ_MAX - 1, m.SEQ_MAX, 1, 2]


def test_clearing_restarts_at_zero():
    dispatcher = m.Dispatcher()
    dispatcher.power_up()
    for _ in range(5):
        dispatcher.stamp(cell_for(3, 0, 0))
    dispatcher.core_reset()
    assert m.header(dispatcher.stamp(cell_for(3, 0, 0)))["seq"] == 0


def test_stamp_keeps_queue_and_middle():
    cell = make_cell([0x12345678_9ABC_77_05] + [0xFEED] * 7)
    fields = m.header(m.stamp(cell, 0x21, 0xCAFEF00D))
    assert fields == {"queue": 0x05, "epoch": 0x21, "middle": 0x9ABC, "seq": 0xCAFEF00D}
    assert m.stamp(cell, 0x21, 0xCAFEF00D) >> 64 == cell >> 64


def test_epoch_rules():
    epoch = m.Epoch()
    epoch.power_up()
    assert epoch.value == 0
    epoch.core_reset()
    epoch.core_reset()
    assert epoch.value == 2
    epoch.value = 255
    epoch.core_reset()
    assert epoch.value == 0
    epoch.value = 17
    epoch.core_reset(all_lanes_in_reset=True)
    assert epoch.value == 0


# Slice choice

@pytest.mark.parametrize("occupancy, can_take, chosen", [
    ([0, 0, 0, 0], [True] * 4, 0),
    ([3, 1, 1, 2], [True] * 4, 1),
    ([3, 1, 1, 2], [True, False, True, True], 2),
    ([5, 5, 5, 5], [False] * 4, None),
    ([128, 128, 128, 128], [True] * 4, None),
    ([127, 128, 128, 128], [True] * 4, 0),
    ([16, 0, 0, 0], [True, False, False, False], None),
    ([15, 0, 0, 0], [True, False, False, False], 0),
    ([20, 4, 30, 19], [True, False, True, True], 3),
])
def test_choose_slice(occupancy, can_take, chosen):
    assert m.choose_slice(occupancy, can_take) == chosen


def test_choice_keeps_spread_and_fills_to_128():
    occupancy = [0, 0, 0, 0]
    while True:
        chosen = m.choose_slice(occupancy, [True] * 4)
        if chosen is None:
            break
        occupancy[chosen] += 1
        assert max(occupancy) - min(occupancy) <= m.SLICE_SPREAD
    assert occupancy == [128] * 4


# Read-side order checker

def test_order_restored_across_channels():
    checker = m.OrderChecker()
    cells = [cell_for(1, 0, seq, body=seq) for seq in range(6)]
    released = []
    for index in [1, 0, 3, 2, 5, 4]:
        released += checker.deliver(cells[index])
    assert released == cells
    assert checker.outstanding() == 0


def test_order_across_wrap():
    checker = m.OrderChecker()
    checker.deliver(cell_for(2, 0, 0))
    checker.queues[2].expected = m.SEQ_MAX
    assert len(checker.deliver(cell_for(2, 0, 1))) == 0
    assert len(checker.deliver(cell_for(2, 0, m.SEQ_MAX))) == 2


def test_new_epoch_with_cell_zero_held():
    # cell 0 of the new epoch is stalled in one slice while later cells pass
    checker = m.OrderChecker()
    for seq in range(3):
        checker.deliver(cell_for(7, 4, seq))
    checker.deliver(cell_for(7, 4, 4))
    assert checker.deliver(cell_for(7, 5, 1)) == []
    assert checker.deliver(cell_for(7, 5, 2)) == []
    assert checker.discarded == 1
    assert len(checker.deliver(cell_for(7, 5, 0))) == 3
    assert checker.outstanding() == 0


def test_epoch_wraps_to_zero():
    checker = m.OrderChecker()
    checker.deliver(cell_for(0, 255, 0))
    assert len(checker.deliver(cell_for(0, 0, 0))) == 1


@pytest.mark.parametrize("sequence, reason", [
    ([(0, 0), (0, 1), (0, 1)], "late or repeated"),
    ([(0, 0), (0, 2), (0, 2)], "twice"),
    ([(0, 0), (0, 1), (0, 0)], "number 0 inside"),
    ([(3, 0), (2, 0)], "older epoch"),
])
def test_order_checker_refuses(sequence, reason):
    checker = m.OrderChecker()
    with pytest.raises(m.OrderError):
        for epoch, seq in sequence:
            checker.deliver(cell_for(6, epoch, seq))


def test_gap_stays_outstanding():
    checker = m.OrderChecker()
    for seq in [0, 1, 3, 4]:
        checker.deliver(cell_for(8, 0, seq))
    assert checker.outstanding() == 2
    assert checker.outstanding(epoch=1) == 0


# Generated vectors

def test_cases_match_the_model(tmp_path):
    folder = os.path.join(ROOT, "tests", "cases")
    m.generate(str(tmp_path), seed=1)
    for name in ["descrambler_kat.hex", "skew_lanes.hex", "skew_cells.hex"]:
        with open(os.path.join(folder, name)) as kept, open(tmp_path / name) as made:
            kept_lines = kept.read().splitlines()
            assert kept_lines[0] == "// python3 model/pbuf_model.py cases tests/cases --seed 1"
            assert kept_lines[1:] == made.read().splitlines()[1:]


def test_case_cells_count():
    _, count = m.case_positions()
    assert count == m.CASE_BLOCKS * (m.CASE_MARKER_SPACING - 2)
    with open(os.path.join(ROOT, "tests", "cases", "skew_cells.hex")) as cells:
        assert len(cells.read().splitlines()) == count + 1
