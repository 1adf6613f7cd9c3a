# Donaghadee-PBUF reference model

import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
MARKER_BASE = 0xA5C35A3C96E10F00
LANES = 8
QUEUES = 256
SLICES = 4
SLICE_CELLS = 128
SLICE_SPREAD = 16
SEQ_MAX = (1 << 32) - 1
EPOCHS = 256


def marker(lane):
    return (MARKER_BASE + lane) & MASK64


# Scrambler x^58 + x^39 + 1, bit 0 first on the line

def scramble_word(prev, plain):
    """Return the scrambled word; prev is the last scrambled word of the lane."""
    low = (plain ^ (prev >> 25) ^ (prev >> 6)) & ((1 << 39) - 1)
    window = prev | (low << 64)
    high = ((plain >> 39) ^ (window >> 64) ^ (window >> 45)) & ((1 << 25) - 1)
    return low | (high << 39)


def descramble_word(prev, scrambled):
    window = prev | (scrambled << 64)
    return (scrambled ^ (window >> 25) ^ (window >> 6)) & MASK64


def scramble_bits(bits, history):
    """Bit-serial scrambler; history holds the last 58 line bits, oldest first."""
    line = list(history)
    for bit in bits:
        line.append(bit ^ line[-39] ^ line[-58])
    return line[len(history):]


class LaneTransmitter:
    def __init__(self, lane, prev=0):
        self.lane = lane
        self.prev = prev

    def data(self, plain):
        self.prev = scramble_word(self.prev, plain)
        return (0, self.prev)

    def idle(self, plain=0):
        self.prev = scramble_word(self.prev, plain)
        return (1, self.prev)

    def marker(self):
        return (1, marker(self.lane))


class LaneReceiver:
    def __init__(self, lane, prev=0):
        self.lane = lane
        self.prev = prev

    def receive(self, word):
        ctrl, value = word
        if ctrl and value == marker(self.lane):
            return ("marker", None)
        plain = descramble_word(self.prev, value)
        self.prev = value
        return ("idle" if ctrl else "data", plain)


# Cell formation

def merge_position(kinds, words):
    if all(kind == "data" for kind in kinds):
        cell = 0
        for lane, word in enumerate(words):
            cell |= word << (64 * lane)
        return ("cell", cell)
    if all(kind == "marker" for kind in kinds):
        return ("marker", None)
    if all(kind == "idle" for kind in kinds):
        return ("idle", None)
    return ("error", None)


def form_cells(streams):
    """Align eight lane streams at their markers and merge them.

    Each lane searches for its marker, the lanes are merged from there on,
    and an alignment error sends every lane back to search from the next word.
    Returns the merged events as (kind, cell) in order.
    """
    receivers = [LaneReceiver(lane) for lane in range(LANES)]
    decoded = [[receivers[lane].receive(word) for word in streams[lane]]
               for lane in range(LANES)]
    positions = [0] * LANES
    events = []
    while True:
        # search each lane for its marker
        for lane in range(LANES):
            while (positions[lane] < len(decoded[lane])
                   and decoded[lane][positions[lane]][0] != "marker"):
                positions[lane] += 1
        if any(positions[lane] >= len(decoded[lane]) for lane in range(LANES)):
            return events

        # merge in step until an error or the end of a stream
        while all(positions[lane] < len(decoded[lane]) for lane in range(LANES)):
            kinds = [decoded[lane][positions[lane]][0] for lane in range(LANES)]
            words = [decoded[lane][positions[lane]][1] for lane in range(LANES)]
            event = merge_position(kinds, words)
            events.append(event)
            for lane in range(LANES):
                positions[lane] += 1
            if event[0] == "error":
                break
        else:
            return events


# Header fields

def header(cell):
    word = cell & MASK64
    return {
        "queue": word & 0xFF,
        "epoch": (word >> 8) & 0xFF,
        "middle": (word >> 16) & 0xFFFF,
        "seq": (word >> 32) & 0xFFFFFFFF,
    }


def stamp(cell, epoch, seq):
    keep = ~((0xFF << 8) | (0xFFFFFFFF << 32)) & ((1 << 512) - 1)
    return (cell & keep) | ((epoch & 0xFF) << 8) | ((seq & 0xFFFFFFFF) << 32)


def next_number(number):
    return 1 if number == SEQ_MAX else number + 1


class QueueTable:
    def __init__(self):
        self.entries = [0] * QUEUES

    def clear(self):
        self.entries = [0] * QUEUES

    def take(self, queue):
        number = self.entries[queue]
        self.entries[queue] = next_number(number)
        return number


class Epoch:
    def __init__(self):
        self.value = 0

    def power_up(self):
        self.value = 0

    def core_reset(self, all_lanes_in_reset=False):
        if all_lanes_in_reset:
            self.value = 0
        else:
            self.value = (self.value + 1) % EPOCHS


class Dispatcher:
    """Header stamping; a core reset clears the table and moves the epoch."""

    def __init__(self):
        self.table = QueueTable()
        self.epoch = Epoch()

    def power_up(self):
        self.table.clear()
        self.epoch.power_up()

    def core_reset(self, all_lanes_in_reset=False):
        self.table.clear()
        self.epoch.core_reset(all_lanes_in_reset)

    def stamp(self, cell):
        queue = header(cell)["queue"]
        return stamp(cell, self.epoch.value, self.table.take(queue))


# Slice choice

def eligible(occupancy, can_take):
    least = min(occupancy)
    return [can_take[s] and occupancy[s] < SLICE_CELLS
            and occupancy[s] < least + SLICE_SPREAD
            for s in range(SLICES)]


def choose_slice(occupancy, can_take):
    """Least-occupied eligible slice, lowest number on a tie, or None."""
    chosen = None
    for s, ok in enumerate(eligible(occupancy, can_take)):
        if ok and (chosen is None or occupancy[s] < occupancy[chosen]):
            chosen = s
    return chosen


# Read-side order checker

class OrderError(Exception):
    pass


def epoch_is_newer(epoch, current):
    return 0 < (epoch - current) % EPOCHS < EPOCHS // 2


def seq_ahead(seq, expected):
    """Forward distance from expected to seq on the ring 1 .. 2^32-1."""
    return (seq - expected) % SEQ_MAX


class QueueOrder:
    def __init__(self, epoch):
        self.epoch = epoch
        self.expected = 0
        self.pending = {}


class OrderChecker:
    """Restores per-queue order across channels from epoch and number.

    deliver() returns the cells released in order by this delivery.
    """

    def __init__(self):
        self.queues = {}
        self.discarded = 0

    def deliver(self, cell):
        fields = header(cell)
        queue, epoch, seq = fields["queue"], fields["epoch"], fields["seq"]
        state = self.queues.get(queue)

        # start or restart the queue on a new epoch
        if state is None:
            state = self.queues[queue] = QueueOrder(epoch)
        elif epoch != state.epoch:
            if not epoch_is_newer(epoch, state.epoch):
                raise OrderError(
                    f"queue {queue}: epoch {epoch} after epoch {state.epoch}")
            self.discarded += len(state.pending)
            state = self.queues[queue] = QueueOrder(epoch)

        # hold a number that is early, refuse one that is late or repeated
        if seq != state.expected:
            if seq == 0:
                raise OrderError(f"queue {queue}: number 0 inside epoch {epoch}")
            if state.expected != 0 and seq_ahead(seq, state.expected) >= SEQ_MAX // 2:
                raise OrderError(
                    f"queue {queue}: number {seq} after {state.expected - 1}")
            if seq in state.pending:
                raise OrderError(f"queue {queue}: number {seq} twice")
            state.pending[seq] = cell
            return []

        # release the expected number and whatever follows it
        released = [cell]
        state.expected = next_number(seq)
        while state.expected in state.pending:
            released.append(state.pending.pop(state.expected))
            state.expected = next_number(state.expected)
        return released

    def outstanding(self, epoch=None):
        """Held cells; with epoch, only those of queues in that epoch."""
        return sum(len(state.pending) for state in self.queues.values()
                   if epoch is None or state.epoch == epoch)


# Test vectors

KAT_WORDS = 256
CASE_LANE_WORDS = 1024
CASE_LEAD_IDLES = 40
CASE_MARKER_SPACING = 128
CASE_BLOCKS = 7
CASE_SKEW = [0, 24, 7, 13, 3, 19, 11, 24]
CASE_QUEUES = [0, 1, 2, 3, 7, 128, 254, 255]


def case_positions():
    """Position kinds shared by every lane: idle, marker or a cell number."""
    positions = ["idle"] * CASE_LEAD_IDLES
    cell = 0
    for _ in range(CASE_BLOCKS):
        positions += ["marker", "idle"]
        for _ in range(CASE_MARKER_SPACING - 2):
            positions.append(cell)
            cell += 1
    return positions, cell


def case_cells(rng, count):
    cells = []
    for index in range(count):
        words = [rng.getrandbits(64) for _ in range(LANES)]
        queue = rng.choice(CASE_QUEUES)
        words[0] = (words[0] & ~0xFFFFFFFF) | (index << 16) | (words[0] & 0xFF00) | queue
        cells.append(sum(word << (64 * lane) for lane, word in enumerate(words)))
    return cells


def case_streams(rng, cells):
    positions, _ = case_positions()
    streams = []
    for lane in range(LANES):
        transmitter = LaneTransmitter(lane, rng.getrandbits(64))
        stream = [transmitter.idle(rng.getrandbits(64)) for _ in range(CASE_SKEW[lane])]
        for kind in positions:
            if kind == "marker":
                stream.append(transmitter.marker())
            elif kind == "idle":
                stream.append(transmitter.idle(rng.getrandbits(64)))
            else:
                stream.append(transmitter.data((cells[kind] >> (64 * lane)) & MASK64))
        while len(stream) < CASE_LANE_WORDS:
            stream.append(transmitter.idle(rng.getrandbits(64)))
        streams.append(stream[:CASE_LANE_WORDS])
    return streams


def write_hex(path, command, entries, digits):
    with open(path, "w") as out:
        out.write(f"// {command}\n")
        for entry in entries:
            out.write(f"{entry:0{digits}x}\n")


def generate(folder, seed):
    command = f"python3 model/pbuf_model.py cases {folder} --seed {seed}"
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)

    # descrambler known answers: {plain, scrambled}, scrambler state 0 at the start
    prev = 0
    kat = []
    for index in range(KAT_WORDS):
        plain = rng.getrandbits(64) if index % 16 else (MASK64 if index % 32 else 0)
        prev = scramble_word(prev, plain)
        kat.append((plain << 64) | prev)
    write_hex(os.path.join(folder, "descrambler_kat.hex"), command, kat, 32)

    # lane streams with skew, {ctrl, data} per word, lane after lane
    _, count = case_positions()
    cells = case_cells(rng, count)
    streams = case_streams(rng, cells)
    lane_words = [(ctrl << 64) | data for stream in streams for ctrl, data in stream]
    write_hex(os.path.join(folder, "skew_lanes.hex"), command, lane_words, 17)

    # expected cells after merging and stamping at power-up (epoch 0)
    events = form_cells(streams)
    formed = [cell for kind, cell in events if kind == "cell"]
    if formed != cells or any(kind == "error" for kind, _ in events):
        raise RuntimeError("merged lane streams do not give back the cells")
    dispatcher = Dispatcher()
    dispatcher.power_up()
    stamped = [dispatcher.stamp(cell) for cell in formed]
    write_hex(os.path.join(folder, "skew_cells.hex"), command, stamped, 128)

    print(f"wrote {KAT_WORDS} known answers, {LANES} x {CASE_LANE_WORDS} lane words "
          f"and {len(stamped)} cells to {folder}")


def main(argv):
    parser = argparse.ArgumentParser(description="Donaghadee-PBUF reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    cases = sub.add_parser("cases", help="write the test vectors")
    cases.add_argument("folder")
    cases.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    if args.command == "cases":
        generate(args.folder, args.seed)


if __name__ == "__main__":
    main(sys.argv[1:])
