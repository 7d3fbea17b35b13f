#!/usr/bin/env python3
"""Bit-exact reference model of the Truss-POS event positioner."""

import argparse
import os
import sys
from collections import namedtuple

GRID = 32
DEPTHS = 4
CHANNELS = 16
BANKS = 4
SRAM_WORDS = 1024
COUNT_BITS = 10
LOG_MEAN_BITS = 7
SUM_TERM_BITS = 16
SCORE_BITS = 24
ENERGY_BITS = 12
TIMESTAMP_BITS = 16
FRAME_BYTES = 22
DROPS_BITS = 16
TABLE_WORD_BITS = 64
CORRECTION_BITS = 16
PRELOAD_BITS = 18
NO_CORRECTIONS = (0, 0, 0, 0)


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# Table addressing

def bit(value, index):
    return (value >> index) & 1


def bank_of(x, y, z):
    hash_value = ((bit(x, 1) ^ bit(x, 2)) << 1) | (bit(y, 1) ^ bit(y, 2))
    return hash_value ^ z


def depth_in_bank(x, y, bank):
    return bank_of(x, y, 0) ^ bank


def sram_address(x, y):
    return (y << 5) | x


def point_address(x, y, z):
    return (z << 10) | (y << 5) | x


def split_point_address(address):
    if address >> 12:
        raise ValueError("point address 0x%04x has bits above 11 set" % address)
    return address & 31, (address >> 5) & 31, (address >> 10) & 3


# Point words

def pack_point(logs, sum_term):
    if len(logs) != CHANNELS:
        raise ValueError("a point holds %d log-means" % CHANNELS)
    for value in logs:
        if not 0 <= value <= mask(LOG_MEAN_BITS):
            raise ValueError("log-mean %r out of range" % value)
    if not 0 <= sum_term <= mask(SUM_TERM_BITS):
        raise ValueError("sum term %r out of range" % sum_term)
    words = []
    for half in range(2):
        word = (sum_term >> (8 * half)) & 0xFF
        word <<= 56
        for channel in range(8):
            word |= logs[8 * half + channel] << (LOG_MEAN_BITS * channel)
        words.append(word)
    return words[0], words[1]


def unpack_point(word0, word1):
    logs = []
    for word in (word0, word1):
        for channel in range(8):
            logs.append((word >> (LOG_MEAN_BITS * channel)) & mask(LOG_MEAN_BITS))
    sum_term = ((word1 >> 56) << 8) | (word0 >> 56)
    return logs, sum_term


class ResponseTable:
    """Eight SRAM images, indexed as words[bank][word][address]."""

    def __init__(self):
        self.words = [[[0] * SRAM_WORDS for _ in range(2)] for _ in range(BANKS)]

    def copy(self):
        other = ResponseTable()
        other.words = [[list(image) for image in bank] for bank in self.words]
        return other

    def read_words(self, x, y, z):
        bank = self.words[bank_of(x, y, z)]
        address = sram_address(x, y)
        return bank[0][address], bank[1][address]

    def read_point(self, x, y, z):
        return unpack_point(*self.read_words(x, y, z))

    def write_words(self, x, y, z, word0, word1):
        bank = self.words[bank_of(x, y, z)]
        address = sram_address(x, y)
        bank[0][address] = word0 & mask(TABLE_WORD_BITS)
        bank[1][address] = word1 & mask(TABLE_WORD_BITS)

    def write_point(self, x, y, z, logs, sum_term):
        self.write_words(x, y, z, *pack_point(logs, sum_term))

    def table_write(self, address, word0, word1):
        """Apply one SPI table write frame."""
        self.write_words(*split_point_address(address), word0, word1)

    def image_path(self, directory, bank, word):
        return os.path.join(directory, "bank%d_word%d.hex" % (bank, word))

    def save(self, directory, header=None):
        os.makedirs(directory, exist_ok=True)
        for bank in range(BANKS):
            for word in range(2):
                lines = ["%016x" % value for value in self.words[bank][word]]
                write_hex_file(self.image_path(directory, bank, word), lines, header)

    @classmethod
    def load(cls, directory):
        table = cls()
        for bank in range(BANKS):
            for word in range(2):
                path = table.image_path(directory, bank, word)
                values = [int(line, 16) for line in read_hex_lines(path)]
                if len(values) != SRAM_WORDS:
                    raise ValueError("%s holds %d words, not %d" % (path, len(values), SRAM_WORDS))
                table.words[bank][word] = values
        return table


# Scoring

def check_counts(counts):
    if len(counts) != CHANNELS:
        raise ValueError("an event holds %d sums" % CHANNELS)
    for value in counts:
        if not 0 <= value <= mask(COUNT_BITS):
            raise ValueError("sum %r does not fit %d bits" % (value, COUNT_BITS))


def score(counts, logs, sum_term, correction=0):
    total = sum(count * log for count, log in zip(counts, logs)) + preload(sum_term, correction)
    return to_signed(total, SCORE_BITS)


# Depth corrections (ECO revision)
#
# The lane's accumulator starts from the correction of the point's depth minus
# its sum term. corrections is one value per depth, and None means all zero,
# which is the frozen revision.

def check_corrections(corrections):
    if corrections is None:
        return NO_CORRECTIONS
    corrections = tuple(corrections)
    if len(corrections) != DEPTHS:
        raise ValueError("a correction set holds %d values" % DEPTHS)
    low = -(1 << (CORRECTION_BITS - 1))
    high = (1 << (CORRECTION_BITS - 1)) - 1
    for value in corrections:
        if not low <= value <= high:
            raise ValueError("correction %r does not fit %d bits signed" % (value, CORRECTION_BITS))
    return corrections


def preload(sum_term, correction=0):
    value = correction - sum_term
    if not -(1 << (PRELOAD_BITS - 1)) <= value < (1 << (PRELOAD_BITS - 1)):
        raise ValueError("preload %d does not fit %d bits signed" % (value, PRELOAD_BITS))
    return value


def correction_of_register(value):
    return to_signed(value, CORRECTION_BITS)


def register_of_correction(correction):
    return correction & mask(CORRECTION_BITS)


def parse_corrections(text):
    """Four comma-separated corrections, decimal or 0x register values."""
    values = []
    for item in text.split(","):
        item = item.strip()
        if item.lower().startswith("0x"):
            values.append(correction_of_register(int(item, 16)))
        else:
            values.append(int(item))
    return check_corrections(values)


def energy(counts):
    return (sum(counts) >> 2) & mask(ENERGY_BITS)


# Search levels
#
# Each level is a list of (x, y, z, order). The order is the point's place in
# the level's order, which breaks ties between points of one bank.

LEVEL2_LOW = 3
LEVEL2_HIGH = GRID - 4
LEVEL3_LOW = 1
LEVEL3_HIGH = GRID - 2


def level1_points():
    return [(2 + 4 * c, 2 + 4 * r, 2, 8 * r + c) for r in range(8) for c in range(8)]


def level2_points(x, y):
    cx = clamp(x, LEVEL2_LOW, LEVEL2_HIGH)
    cy = clamp(y, LEVEL2_LOW, LEVEL2_HIGH)
    return [(cx + 2 * k - 3, cy + 2 * j - 3, 2, 4 * j + k) for j in range(4) for k in range(4)]


def level3_points(x, y):
    cx = clamp(x, LEVEL3_LOW, LEVEL3_HIGH)
    cy = clamp(y, LEVEL3_LOW, LEVEL3_HIGH)
    points = []
    for bank in range(BANKS):
        for j in range(3):
            for k in range(3):
                px = cx + k - 1
                py = cy + j - 1
                points.append((px, py, depth_in_bank(px, py, bank), 3 * j + k))
    return points


def tie_key(point, point_score):
    x, y, z, order = point
    return (-point_score, bank_of(x, y, z), order)


def best_point(points, counts, table, trace=None, corrections=None):
    corrections = check_corrections(corrections)
    scored = []
    for point in points:
        x, y, z, order = point
        point_score = score(counts, *table.read_point(x, y, z), corrections[z])
        scored.append((tie_key(point, point_score), point, point_score))
    scored.sort()
    if trace is not None:
        trace.append([(point, point_score) for _, point, point_score in scored])
    _, point, point_score = scored[0]
    return point[0], point[1], point[2], point_score


def search(counts, table, trace=None, corrections=None):
    """Return (x, y, z, score) of the level-3 best point.

    When trace is a list, each level appends its points with scores, best first.
    The whole search uses one set of corrections.
    """
    check_counts(counts)
    x, y, _, _ = best_point(level1_points(), counts, table, trace, corrections)
    x, y, _, _ = best_point(level2_points(x, y), counts, table, trace, corrections)
    return best_point(level3_points(x, y), counts, table, trace, corrections)


# Results

class Result(namedtuple("Result", "x y z energy score timestamp")):

    def pack(self):
        value = self.x & 31
        value = (value << 5) | (self.y & 31)
        value = (value << 2) | (self.z & 3)
        value = (value << ENERGY_BITS) | (self.energy & mask(ENERGY_BITS))
        value = (value << SCORE_BITS) | (self.score & mask(SCORE_BITS))
        value = (value << TIMESTAMP_BITS) | (self.timestamp & mask(TIMESTAMP_BITS))
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            x=(value >> 59) & 31,
            y=(value >> 54) & 31,
            z=(value >> 52) & 3,
            energy=(value >> 40) & mask(ENERGY_BITS),
            score=to_signed(value >> 16, SCORE_BITS),
            timestamp=value & mask(TIMESTAMP_BITS),
        )

    def line(self):
        return "%016x" % self.pack()

    def bytes(self):
        return self.pack().to_bytes(8, "big")


def position_event(counts, timestamp, table, corrections=None):
    x, y, z, best_score = search(counts, table, corrections=corrections)
    return Result(x, y, z, energy(counts), best_score, timestamp & mask(TIMESTAMP_BITS))


# Events and frames

def pack_counts(counts):
    check_counts(counts)
    word = 0
    for index, value in enumerate(counts):
        word |= value << (COUNT_BITS * index)
    return word


def unpack_counts(word):
    return [(word >> (COUNT_BITS * index)) & mask(COUNT_BITS) for index in range(CHANNELS)]


def event_line(counts, timestamp):
    return "%04x%040x" % (timestamp & mask(TIMESTAMP_BITS), pack_counts(counts))


def parse_event_line(line):
    value = int(line, 16)
    return unpack_counts(value & mask(CHANNELS * COUNT_BITS)), value >> (CHANNELS * COUNT_BITS)


def frame_bytes(counts, timestamp):
    return pack_counts(counts).to_bytes(20, "little") + (timestamp & 0xFFFF).to_bytes(2, "little")


def parse_frame(data):
    if len(data) != FRAME_BYTES:
        raise ValueError("a frame is %d bytes, not %d" % (FRAME_BYTES, len(data)))
    return unpack_counts(int.from_bytes(data[:20], "little")), int.from_bytes(data[20:], "little")


# One byte as captured by the event receiver. room is whether a frame starting
# at this byte meets the ev_ready rule; it is looked at on a frame's first byte
# only. reset marks a soft reset that ended just before this byte.
ByteSample = namedtuple("ByteSample", "frame data room reset", defaults=(True, False))


class FrameReceiver:
    """Frame accept and drop rules, byte by byte in capture order."""

    def __init__(self):
        self.events = []
        self.drops = 0
        self.ignoring = True
        self.frame = None
        self.room = False

    def push(self, sample):
        if sample.reset:
            self.ignoring = True
            self.frame = None

        if not sample.frame:
            if self.frame is not None:
                self.end_frame()
            self.ignoring = False
            return

        if self.ignoring:
            return
        if self.frame is None:
            self.frame = bytearray()
            self.room = sample.room
        self.frame.append(sample.data & 0xFF)

    def end_frame(self):
        if len(self.frame) == FRAME_BYTES and self.room:
            self.events.append(parse_frame(bytes(self.frame)))
        else:
            self.drops = (self.drops + 1) & mask(DROPS_BITS)
        self.frame = None


def receive_frames(samples):
    """Return the accepted (counts, timestamp) events and the DROPS count.

    A frame still open at the end of the samples is neither accepted nor counted.
    """
    receiver = FrameReceiver()
    for sample in samples:
        receiver.push(sample)
    return receiver.events, receiver.drops


def sample_word(sample):
    return (int(bool(sample.room)) << 9) | (int(bool(sample.frame)) << 8) | (sample.data & 0xFF)


def parse_sample_word(value):
    return ByteSample(frame=bool(value >> 8 & 1), data=value & 0xFF, room=bool(value >> 9 & 1))


# Files

def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                lines.append(line)
    return lines


def write_hex_file(path, lines, header=None):
    with open(path, "w", newline="\n") as handle:
        if header:
            handle.write("// %s\n" % header)
        for line in lines:
            handle.write(line + "\n")


def read_events(path):
    return [parse_event_line(line) for line in read_hex_lines(path)]


def read_table_writes(path):
    """Lines of {address[15:0], word0[63:0], word1[63:0]}, 36 hex digits."""
    writes = []
    for line in read_hex_lines(path):
        value = int(line, 16)
        writes.append((value >> 128, (value >> 64) & mask(64), value & mask(64)))
    return writes


def table_write_line(address, word0, word1):
    return "%04x%016x%016x" % (address, word0, word1)


def compare_results(expected, actual):
    """Compare result lines and return one message per difference."""
    messages = []
    for index in range(max(len(expected), len(actual))):
        if index >= len(expected):
            messages.append("result %d: unexpected %s" % (index, actual[index]))
            continue
        if index >= len(actual):
            messages.append("result %d: missing, expected %s" % (index, expected[index]))
            continue
        want = Result.unpack(int(expected[index], 16))
        got = Result.unpack(int(actual[index], 16))
        if want != got:
            fields = ["%s %d, expected %d" % (name, getattr(got, name), getattr(want, name))
                      for name in Result._fields if getattr(got, name) != getattr(want, name)]
            messages.append("result %d: %s" % (index, "; ".join(fields)))
    return messages


# Command line

def command_search(arguments):
    table = ResponseTable.load(arguments.tables)
    for path in arguments.writes or []:
        for write in read_table_writes(path):
            table.table_write(*write)
    corrections = parse_corrections(arguments.corrections) if arguments.corrections else None
    lines = [position_event(counts, timestamp, table, corrections).line()
             for counts, timestamp in read_events(arguments.events)]
    if arguments.output:
        write_hex_file(arguments.output, lines, "results from model/truss_model.py")
    else:
        print("\n".join(lines))
    return 0


def command_compare(arguments):
    messages = compare_results(read_hex_lines(arguments.expected), read_hex_lines(arguments.actual))
    for message in messages:
        print(message)
    print("%d difference%s" % (len(messages), "" if len(messages) == 1 else "s"))
    return 1 if messages else 0


def command_frames(arguments):
    samples = [parse_sample_word(int(line, 16)) for line in read_hex_lines(arguments.stream)]
    events, drops = receive_frames(samples)
    for counts, timestamp in events:
        print(event_line(counts, timestamp))
    print("drops %d" % drops)
    return 0


def command_decode(arguments):
    for line in read_hex_lines(arguments.results):
        print(Result.unpack(int(line, 16)))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    search_parser = commands.add_parser("search", help="position every event of an events file")
    search_parser.add_argument("--tables", required=True, help="folder of bank<b>_word<w>.hex")
    search_parser.add_argument("--events", required=True)
    search_parser.add_argument("--writes", action="append", help="table writes applied first")
    search_parser.add_argument("--corrections", help="DEPTH_CORR0 to DEPTH_CORR3, comma-separated")
    search_parser.add_argument("--output")
    search_parser.set_defaults(run=command_search)

    compare_parser = commands.add_parser("compare", help="compare two result files")
    compare_parser.add_argument("expected")
    compare_parser.add_argument("actual")
    compare_parser.set_defaults(run=command_compare)

    frames_parser = commands.add_parser("frames", help="apply the frame rules to a byte stream")
    frames_parser.add_argument("stream")
    frames_parser.set_defaults(run=command_frames)

    decode_parser = commands.add_parser("decode", help="print the fields of a result file")
    decode_parser.add_argument("results")
    decode_parser.set_defaults(run=command_decode)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
