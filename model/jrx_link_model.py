#!/usr/bin/env python3
# ============================================================================
# jrx_link_model.py  Reference model of one two-lane link
# ============================================================================

import argparse
import random
import sys
from collections import deque
from pathlib import Path

# ============================================================================
# Link constants
# ============================================================================

FRAMES_PER_MULTIFRAME = 32
BUFFER_FRAMES = 256
COUNTER_CYCLES = 2 * BUFFER_FRAMES
ILAS_FRAMES = 4 * FRAMES_PER_MULTIFRAME
WINDOW_MARGIN = 4
SYSREF_TO_COUNTER = 4
WORD_MASK = 0xFFFFF

# JESD204B recognizes a resynchronization request after 5 frames + 9 octets
# of SYNC~ low, which is 9.5 frames here. The transmitter model samples once
# per frame, so it acts on the tenth low sample.
TX_RESYNC_FRAMES = 10

K28_0 = 0x1C
K28_3 = 0x7C
K28_4 = 0x9C
K28_5 = 0xBC
K28_7 = 0xFC
IDLE_OCTET = 0xB5

CONTROL_VALUES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC,
                  0xF7, 0xFB, 0xFD, 0xFE)

ERRORS = ("disparity", "not_in_table", "unexpected_control",
          "code_group_sync", "config_mismatch", "overflow", "underflow",
          "ilas_sequence")

# ============================================================================
# 8b/10b tables
# ============================================================================
# Code groups are written abcdei fghj, with a transmitted first. Each entry
# holds the RD- and RD+ forms.

SIX_BIT = (
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"),
    ("110001", "110001"), ("110101", "001010"), ("101001", "101001"),
    ("011001", "011001"), ("111000", "000111"), ("111001", "000110"),
    ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"),
    ("010111", "101000"), ("011011", "100100"), ("100011", "100011"),
    ("010011", "010011"), ("110010", "110010"), ("001011", "001011"),
    ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"),
    ("110110", "001001"), ("001110", "001110"), ("101110", "010001"),
    ("011110", "100001"), ("101011", "010100"),
)
K28_SIX = ("001111", "110000")

FOUR_BIT = (
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
)
ALTERNATE_SEVEN = ("0111", "1000")

# Control characters use complementary pairs even where the data form is
# neutral, so that K28.1, K28.5 and K28.7 keep their comma.
CONTROL_FOUR = (
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
)

COMMAS = (0b1111100, 0b0000011)


def subblock_disparity(text, disparity):
    ones = text.count("1")
    if 2 * ones > len(text):
        return 1
    if 2 * ones < len(text):
        return -1
    return disparity


def encode_text(value, control, disparity):
    low = value & 0x1F
    high = value >> 5
    column = 1 if disparity > 0 else 0
    if control and low == 28:
        six = K28_SIX[column]
    else:
        six = SIX_BIT[low][column]
    middle = subblock_disparity(six, disparity)
    column = 1 if middle > 0 else 0
    if control:
        four = CONTROL_FOUR[high][column]
    elif high == 7 and ((middle < 0 and low in (17, 18, 20)) or
                        (middle > 0 and low in (11, 13, 14))):
        four = ALTERNATE_SEVEN[column]
    else:
        four = FOUR_BIT[high][column]
    return six + four, subblock_disparity(four, middle)


def text_to_code(text):
    return sum(int(bit) << index for index, bit in enumerate(text))


ENCODE = {}
DECODE = {}
for _value in range(256):
    for _control in (False, True):
        if _control and _value not in CONTROL_VALUES:
            continue
        for _disparity in (-1, 1):
            _text, _end = encode_text(_value, _control, _disparity)
            _code = text_to_code(_text)
            ENCODE[(_value, _control, _disparity)] = (_code, _end)
            _column = DECODE.setdefault(_code, {})
            assert _column.get(_disparity, (_value, _control)) == (_value, _control)
            _column[_disparity] = (_value, _control)


def received_disparity(code, disparity):
    six = code & 0x3F
    four = code >> 6
    for bits, width in ((six, 6), (four, 4)):
        ones = bin(bits).count("1")
        if 2 * ones > width:
            disparity = 1
        elif 2 * ones < width:
            disparity = -1
    return disparity


def decode_group(code, disparity):
    """Return value, control, error and the running disparity after the group."""
    after = received_disparity(code, disparity)
    columns = DECODE.get(code)
    if columns is None:
        return 0, False, "not_in_table", after
    if disparity in columns:
        value, control = columns[disparity]
        return value, control, None, after
    value, control = next(iter(columns.values()))
    return value, control, "disparity", after


# ============================================================================
# Scrambler 1 + x^14 + x^15
# ============================================================================
# Self-synchronous, bit 7 of each octet first. The state holds the last 15
# scrambled bits, newest in bit 0.

def scrambler_bit(state):
    return ((state >> 13) ^ (state >> 14)) & 1


class Scrambler:
    def __init__(self):
        self.state = 0

    def scramble(self, octet):
        result = 0
        for bit in range(7, -1, -1):
            line = ((octet >> bit) & 1) ^ scrambler_bit(self.state)
            self.state = ((self.state << 1) | line) & 0x7FFF
            result = (result << 1) | line
        return result

    def plain_for(self, target):
        state = self.state
        result = 0
        for bit in range(7, -1, -1):
            line = (target >> bit) & 1
            result = (result << 1) | (line ^ scrambler_bit(state))
            state = ((state << 1) | line) & 0x7FFF
        return result


class Descrambler:
    def __init__(self):
        self.state = 0

    def descramble(self, octet):
        result = 0
        for bit in range(7, -1, -1):
            line = (octet >> bit) & 1
            result = (result << 1) | (line ^ scrambler_bit(self.state))
            self.state = ((self.state << 1) | line) & 0x7FFF
        return result


# ============================================================================
# Configuration octets
# ============================================================================

def config_octets(did, bid, lid):
    fields = {
        "DID": did, "BID": bid, "ADJCNT": 0, "LID": lid, "PHADJ": 0,
        "ADJDIR": 0, "L-1": 1, "SCR": 1, "F-1": 1, "K-1": 31, "M-1": 1,
        "N-1": 15, "CS": 0, "N'-1": 15, "SUBCLASSV": 1, "S-1": 0,
        "JESDV": 1, "CF": 0, "HD": 0,
    }
    checksum = sum(fields.values()) & 0xFF
    return [
        did,
        (fields["ADJCNT"] << 4) | bid,
        (fields["ADJDIR"] << 6) | (fields["PHADJ"] << 5) | lid,
        (fields["SCR"] << 7) | fields["L-1"],
        fields["F-1"],
        fields["K-1"],
        fields["M-1"],
        (fields["CS"] << 6) | fields["N-1"],
        (fields["SUBCLASSV"] << 5) | fields["N'-1"],
        (fields["JESDV"] << 5) | fields["S-1"],
        (fields["HD"] << 7) | fields["CF"],
        0,
        0,
        checksum,
    ]


# ============================================================================
# Transmitter
# ============================================================================

class LaneTransmitter:
    def __init__(self, did, bid, lid):
        self.disparity = -1
        self.scrambler = Scrambler()
        self.config = config_octets(did, bid, lid)
        self.replaced = 0

    def encode(self, symbols):
        word = 0
        for index, (value, control) in enumerate(symbols):
            code, self.disparity = ENCODE[(value, control, self.disparity)]
            word |= code << (10 * index)
        return word

    def ilas_symbols(self, index):
        multiframe, frame = divmod(index, FRAMES_PER_MULTIFRAME)
        symbols = [((2 * index) & 0xFF, False), ((2 * index + 1) & 0xFF, False)]
        if multiframe == 1 and 1 <= frame <= 7:
            symbols = [(self.config[2 * frame - 2], False),
                       (self.config[2 * frame - 1], False)]
        if frame == 0:
            symbols[0] = (K28_0, True)
        if multiframe == 1 and frame == 0:
            symbols[1] = (K28_4, True)
        if frame == FRAMES_PER_MULTIFRAME - 1:
            symbols[1] = (K28_3, True)
        return symbols

    def user_symbols(self, sample, frame, force=None):
        """Scramble one sample; force maps octet index to a scrambled target."""
        high = sample >> 8
        low = sample & 0xFF
        if force and 0 in force:
            high = self.scrambler.plain_for(force[0])
        line_high = self.scrambler.scramble(high)
        if force and 1 in force:
            low = self.scrambler.plain_for(force[1])
        line_low = self.scrambler.scramble(low)
        last = frame % FRAMES_PER_MULTIFRAME == FRAMES_PER_MULTIFRAME - 1
        control = False
        if last and line_low == K28_3:
            control = True
        elif line_low == K28_7:
            control = True
        if control:
            self.replaced += 1
        return [(line_high, False), (line_low, control)], (high << 8) | low

    def start_user_data(self):
        self.scrambler = Scrambler()


class Transmitter:
    """Two lanes driven by the SYNC~ level that the transmitter samples."""

    def __init__(self, phi, start_frame, samples, did=0, bid=0, lids=(0, 1)):
        self.phi = phi
        self.start_frame = start_frame
        self.samples = samples
        self.lanes = [LaneTransmitter(did, bid, lid) for lid in lids]
        self.state = "OFF"
        self.low_samples = 0
        self.seen_high_frame = None
        self.ilas_start = None
        self.ilas_index = 0

    def step(self, frame, sync_n):
        if self.state == "OFF" and frame >= self.start_frame:
            self.state = "CGS"

        if sync_n:
            self.low_samples = 0
            if self.state == "CGS":
                self.state = "WAIT"
                self.seen_high_frame = frame
        else:
            self.low_samples += 1
            if self.low_samples >= TX_RESYNC_FRAMES and self.state in ("WAIT", "ILAS", "DATA"):
                self.state = "CGS"

        if self.state == "WAIT" and frame % FRAMES_PER_MULTIFRAME == 0 and frame > self.seen_high_frame:
            self.state = "ILAS"
            self.ilas_start = frame
            self.ilas_index = 0

        words = []
        if self.state == "OFF":
            for lane in self.lanes:
                words.append(lane.encode([(IDLE_OCTET, False)] * 2))
        elif self.state in ("CGS", "WAIT"):
            for lane in self.lanes:
                words.append(lane.encode([(K28_5, True)] * 2))
        elif self.state == "ILAS":
            for lane in self.lanes:
                words.append(lane.encode(lane.ilas_symbols(self.ilas_index)))
            self.ilas_index += 1
            if self.ilas_index == ILAS_FRAMES:
                self.state = "DATA"
                for lane in self.lanes:
                    lane.start_user_data()
        else:
            for converter, lane in enumerate(self.lanes):
                symbols, _ = lane.user_symbols(self.samples(converter, frame), frame - self.ilas_start)
                words.append(lane.encode(symbols))
        return words


# ============================================================================
# Lane receiver
# ============================================================================

class LaneReceiver:
    def __init__(self, expect_did=0, expect_bid=0, expect_lid=0):
        self.expected_config = config_octets(expect_did, expect_bid, expect_lid)
        self.flags = dict.fromkeys(ERRORS, False)
        self.counts = dict.fromkeys(ERRORS + ("replaced", "user_frames"), 0)
        self.reset()

    def reset(self):
        self.state = "CS_INIT"
        self.k_count = 0
        self.error_count = 0
        self.valid_run = 0
        self.disparity = -1
        self.previous_word = None
        self.stream = 0
        self.stream_bits = 0
        self.total_bits = 0
        self.octet_index = 0
        self.pending = None
        self.ilas = "WAIT_R"
        self.frame_count = 0
        self.descrambler = Descrambler()
        self.config = [None] * 14
        self.bit_offset = None

    def error(self, name):
        self.flags[name] = True
        self.counts[name] += 1

    # Comma alignment and code groups
    def receive_word(self, word):
        appended = word
        if self.state == "CS_INIT" and self.previous_word is not None:
            window = self.previous_word | (word << 20)
            for offset in range(20):
                if (window >> offset) & 0x7F in COMMAS:
                    comma = self.total_bits - 20 + offset
                    consumed = self.total_bits - self.stream_bits
                    if self.bit_offset is None or (comma - consumed) % 10:
                        self.bit_offset = offset
                        self.stream = window >> offset
                        self.stream_bits = 40 - offset
                        self.octet_index = 0
                        appended = None
                    break
        if appended is not None and self.bit_offset is not None:
            self.stream |= appended << self.stream_bits
            self.stream_bits += 20
        self.previous_word = word
        self.total_bits += 20

        frames = []
        while self.bit_offset is not None and self.stream_bits >= 10:
            code = self.stream & 0x3FF
            self.stream >>= 10
            self.stream_bits -= 10
            frame = self.receive_group(code)
            if frame is not None:
                frames.append(frame)
        return frames

    # Code group synchronization (Interface Specification, section 4.1)
    def receive_group(self, code):
        if self.state == "CS_INIT":
            columns = DECODE.get(code, {})
            for disparity, (value, control) in columns.items():
                if control and value == K28_5:
                    self.disparity = received_disparity(code, disparity)
                    self.state = "CS_CHECK"
                    self.k_count = 1
                    self.octet_index ^= 1
                    return None
            self.octet_index ^= 1
            return None

        value, control, error, self.disparity = decode_group(code, self.disparity)

        # CS_CHECK only looks for /K/, so its code groups add no error counts
        if self.state == "CS_CHECK":
            if error is None and control and value == K28_5:
                self.k_count += 1
                if self.k_count == 4:
                    self.state = "CS_DATA"
                    self.error_count = 0
                    self.valid_run = 0
            else:
                self.state = "CS_INIT"
            self.octet_index ^= 1
            return None

        if error:
            self.error(error)
            self.error_count += 1
            self.valid_run = 0
            if self.error_count == 3:
                self.error("code_group_sync")
                self.reset()
                return None
        else:
            self.valid_run += 1
            if self.valid_run == 4:
                self.valid_run = 0
                self.error_count = max(0, self.error_count - 1)

        return self.receive_octet(value, control, error)

    # Frame assembly
    def receive_octet(self, value, control, error):
        if self.ilas == "WAIT_R":
            if control and value == K28_0 and error != "not_in_table":
                self.octet_index = 0
                self.ilas = "ILAS"
                self.frame_count = 0
            else:
                self.octet_index ^= 1
                return None
        if self.octet_index == 0:
            self.pending = (value, control, error)
            self.octet_index = 1
            return None
        self.octet_index = 0
        first = self.pending
        second = (value, control, error)
        if self.ilas == "ILAS":
            return self.receive_ilas_frame(first, second)
        return self.receive_user_frame(first, second)

    # ILAS check (Interface Specification, section 4.2)
    def receive_ilas_frame(self, first, second):
        index = self.frame_count
        sequence_errors = self.counts["ilas_sequence"]
        multiframe, frame = divmod(index, FRAMES_PER_MULTIFRAME)
        expect_first = K28_0 if frame == 0 else None
        expect_second = None
        if multiframe == 1 and frame == 0:
            expect_second = K28_4
        if frame == FRAMES_PER_MULTIFRAME - 1:
            expect_second = K28_3
        for (value, control, error), expected in ((first, expect_first), (second, expect_second)):
            if expected is None and control:
                self.error("ilas_sequence")
                self.error("unexpected_control")
            elif expected is not None and not (control and value == expected):
                self.error("ilas_sequence")
                self.error("unexpected_control")
        if multiframe == 1 and 1 <= frame <= 7:
            self.config[2 * frame - 2] = first[0]
            self.config[2 * frame - 1] = second[0]
            if frame == 7:
                checked = list(range(11)) + [13]
                if any(self.config[i] != self.expected_config[i] for i in checked):
                    self.error("config_mismatch")
        # An ILAS sequence error returns the lane to CS_INIT, which requests
        # resynchronization
        if self.counts["ilas_sequence"] > sequence_errors:
            self.reset()
            return None
        self.frame_count += 1
        if self.frame_count == ILAS_FRAMES:
            self.ilas = "USER"
            self.descrambler = Descrambler()
        return index, (first[0] << 8) | second[0]

    # User data (Interface Specification, section 4.3)
    def receive_user_frame(self, first, second):
        index = self.frame_count
        frame = (index - ILAS_FRAMES) % FRAMES_PER_MULTIFRAME
        line = []
        for position, (value, control, error) in enumerate((first, second)):
            if control:
                if position == 1 and value == K28_7:
                    self.counts["replaced"] += 1
                elif position == 1 and value == K28_3 and frame == FRAMES_PER_MULTIFRAME - 1:
                    self.counts["replaced"] += 1
                else:
                    self.error("unexpected_control")
                    value = 0
            elif error == "not_in_table":
                value = 0
            line.append(value)
        plain = [self.descrambler.descramble(octet) for octet in line]
        self.counts["user_frames"] += 1
        self.frame_count += 1
        return index, (plain[0] << 8) | plain[1]


# ============================================================================
# Sample sources
# ============================================================================

def lfsr_sequence(seed, length):
    values = []
    state = seed
    for _ in range(length):
        values.append(state)
        carry = state & 1
        state >>= 1
        if carry:
            state ^= 0xB400
    return values


SEEDS = (0xACE1, 0x1D0F)
LFSR_PERIOD = 65535


class FrameSamples:
    """Samples indexed by the transmitter's own frame number."""

    def __init__(self):
        self.tables = [lfsr_sequence(seed, LFSR_PERIOD) for seed in SEEDS]
        self.index = {value: frame for frame, value in enumerate(self.tables[0])}

    def __call__(self, converter, frame):
        return self.tables[converter][frame % LFSR_PERIOD]

    def frame_of(self, sample0, sample1):
        frame = self.index.get(sample0)
        if frame is None or self.tables[1][frame] != sample1:
            return None
        return frame


# ============================================================================
# Link simulation
# ============================================================================

class LinkConfig:
    def __init__(self, **values):
        self.phi = 0
        self.sync_path = 3
        self.sync_jitter = 0
        self.lane_delays = (2, 2)
        self.bit_offsets = (0, 0)
        self.slot = 0
        self.offset = 8
        self.release_delay = 0x40
        self.sample_delay = 0
        self.pipeline_latency = 10
        self.tx_start = 4
        self.pointer_lag = 2
        self.buffer_check = "interface"
        self.frames_after_first = 48
        self.frame_limit = 2400
        for name, value in values.items():
            if not hasattr(self, name):
                raise ValueError(name)
            setattr(self, name, value)


class LinkResult:
    def __init__(self):
        self.first_release = None
        self.first_sample_cycles = None
        self.latencies = set()
        self.data_errors = 0
        self.lane_mismatch = 0
        self.flags = None
        self.write_delays = [None, None]
        self.cgs_done = None

    @property
    def first_sample_mod(self):
        if self.first_sample_cycles is None:
            return None
        return self.first_sample_cycles % COUNTER_CYCLES


class ElasticBuffer:
    def __init__(self):
        self.data = [None] * BUFFER_FRAMES
        self.pointer_history = {}
        self.write_pointer = None
        self.start_time = None
        self.start_read = None


def simulate_link(config, samples):
    """Run one bring-up at frame resolution. Time 0 is counter frame 0."""
    result = LinkResult()
    transmitter = Transmitter(config.phi, config.tx_start - config.phi, samples)
    receivers = [LaneReceiver(expect_lid=lane) for lane in range(2)]
    lines = [deque() for _ in range(2)]
    last_words = [0, 0]
    buffers = [ElasticBuffer(), ElasticBuffer()]
    sync_history = []
    sync_request = True
    start_address = None
    start_counter = None
    frame_valid = False
    lag = config.pointer_lag
    ordered = config.buffer_check == "ordered"

    for time in range(config.frame_limit):
        # Transmitter, sampling SYNC~ after the path delay
        seen = time - config.sync_path - config.sync_jitter
        sync_n = sync_history[seen] if 0 <= seen < len(sync_history) else False
        words = transmitter.step(time - config.phi, sync_n)

        # Lanes: frame delay, bit offset, receiver and buffer write
        for lane in range(2):
            lines[lane].append(words[lane])
            if len(lines[lane]) <= config.lane_delays[lane]:
                continue
            word = lines[lane].popleft()
            shift = config.bit_offsets[lane]
            received = word
            if shift:
                received = ((word << shift) | (last_words[lane] >> (20 - shift))) & WORD_MASK
            last_words[lane] = word
            buffer = buffers[lane]
            for index, value in receivers[lane].receive_word(received):
                if start_address is None or sync_request:
                    continue
                if index == 0:
                    buffer.start_time = time
                if index == BUFFER_FRAMES and ordered:
                    if buffer.start_read is None or buffer.start_read > time - WINDOW_MARGIN:
                        receivers[lane].error("overflow")
                address = (start_address + index) % BUFFER_FRAMES
                buffer.data[address] = (value, index)
                buffer.write_pointer = (address + 1) % BUFFER_FRAMES
            buffer.pointer_history[time] = buffer.write_pointer

        # SYNC~ and the deassertion slot
        both_data = all(receiver.state == "CS_DATA" for receiver in receivers)
        if not both_data:
            if not sync_request:
                frame_valid = False
                buffers = [ElasticBuffer(), ElasticBuffer()]
            sync_request = True
        elif result.cgs_done is None:
            result.cgs_done = time
        if sync_request and both_data and time % BUFFER_FRAMES == 32 * config.slot + config.offset:
            sync_request = False
            start_address = 32 * ((config.slot + 1) % 8)
            start_counter = time - config.offset + FRAMES_PER_MULTIFRAME
        sync_history.append(not sync_request)
        if sync_request or start_address is None:
            continue

        # Release, one address for both lanes. The read of address x only
        # counts as its release once the counter has shown x in this epoch.
        address = (time - config.release_delay) % BUFFER_FRAMES
        for lane, buffer in enumerate(buffers):
            visible = buffer.start_time is not None and time >= buffer.start_time + lag
            if address == start_address and time >= start_counter and buffer.start_read is None:
                buffer.start_read = time
                if ordered and (not visible or buffer.start_time > time - WINDOW_MARGIN):
                    receivers[lane].error("underflow")
            if not visible:
                continue
            pointer = buffer.pointer_history.get(time - lag)
            if pointer is None:
                continue
            occupancy = (pointer - address - 1 + lag) % BUFFER_FRAMES
            if occupancy < WINDOW_MARGIN:
                receivers[lane].error("underflow")
            elif occupancy > BUFFER_FRAMES - WINDOW_MARGIN:
                receivers[lane].error("overflow")

        first_user = (start_address + ILAS_FRAMES) % BUFFER_FRAMES
        if not frame_valid and address == first_user and time >= start_counter + ILAS_FRAMES:
            frame_valid = True
            result.first_release = time
            cycles = SYSREF_TO_COUNTER + 2 * time
            result.first_sample_cycles = cycles + config.pipeline_latency + 2 * config.sample_delay
            for lane, buffer in enumerate(buffers):
                if buffer.start_time is not None:
                    result.write_delays[lane] = buffer.start_time - start_counter
        if frame_valid:
            entries = [buffer.data[address] for buffer in buffers]
            frame = None
            if None not in entries:
                frame = samples.frame_of(entries[0][0], entries[1][0])
            if frame is None:
                result.data_errors += 1
            else:
                result.latencies.add(time - frame)
            if None not in entries and entries[0][1] != entries[1][1]:
                result.lane_mismatch += 1
            if time >= result.first_release + config.frames_after_first:
                break

    result.flags = [dict(receiver.flags) for receiver in receivers]
    return result


def any_flag(result, names=("overflow", "underflow")):
    return any(flags[name] for flags in result.flags for name in names)


def window(release_delay):
    return (release_delay - BUFFER_FRAMES + WINDOW_MARGIN, release_delay - WINDOW_MARGIN)


def probe_write_delays(config, samples):
    """Write delays d of both lanes with no lane delay."""
    probe = LinkConfig(**{**vars(config), "lane_delays": (0, 0), "release_delay": 255,
                          "buffer_check": "interface", "frames_after_first": 1})
    return simulate_link(probe, samples).write_delays


def lane_delays_for(config, samples, targets):
    base = probe_write_delays(config, samples)
    return tuple(targets[lane] - base[lane] for lane in range(2))


# ============================================================================
# Vectors
# ============================================================================

VECTOR_COMMAND = "python3 model/jrx_link_model.py --write-vectors tests/cases"
USER_FRAMES = 512

# Scrambled octet targets per converter: (user frame, octet) -> line octet.
# Octet 1 of frame 31 at 0x7C is sent as /A/, octet 1 at 0xFC as /F/
# anywhere, and the rest stay data characters.
FORCED = (
    {
        (0, 1): 0xFC, (10, 1): 0xFC, (100, 1): 0xFC, (101, 1): 0xFC,
        (257, 1): 0xFC, (400, 1): 0xFC,
        (63, 1): 0x7C, (191, 1): 0x7C, (319, 1): 0x7C, (479, 1): 0x7C,
        (127, 1): 0xFC, (415, 1): 0xFC,
        (20, 1): 0x7C, (201, 1): 0x7C,
        (50, 0): 0xFC, (51, 0): 0x7C,
    },
    {
        (1, 1): 0xFC, (10, 1): 0xFC, (130, 1): 0xFC, (300, 1): 0xFC,
        (450, 1): 0xFC,
        (95, 1): 0x7C, (191, 1): 0x7C, (383, 1): 0x7C, (511, 1): 0x7C,
        (255, 1): 0xFC, (415, 1): 0xFC,
        (21, 1): 0x7C, (333, 1): 0x7C,
        (50, 0): 0xFC, (51, 0): 0x7C,
    },
)


def vector_streams():
    """ILAS and user data of both lanes, and the expected samples."""
    words = [[], []]
    samples = [[], []]
    for lane in range(2):
        transmitter = LaneTransmitter(0, 0, lane)
        for index in range(ILAS_FRAMES):
            words[lane].append(transmitter.encode(transmitter.ilas_symbols(index)))
        transmitter.start_user_data()
        source = lfsr_sequence(SEEDS[lane], USER_FRAMES)
        for frame in range(USER_FRAMES):
            force = {octet: target for (index, octet), target in FORCED[lane].items()
                     if index == frame}
            symbols, sample = transmitter.user_symbols(source[frame], frame, force)
            words[lane].append(transmitter.encode(symbols))
            samples[lane].append(sample)
    return words, samples


def line_characters(words):
    counts = {"F": 0, "A": 0}
    for index, word in enumerate(words[ILAS_FRAMES:]):
        code = (word >> 10) & 0x3FF
        for disparity in (-1, 1):
            entry = DECODE.get(code, {}).get(disparity)
            if entry == (K28_7, True):
                counts["F"] += 1
            elif entry == (K28_3, True):
                counts["A"] += 1
    return counts


def write_vectors(directory):
    words, samples = vector_streams()
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by {VECTOR_COMMAND}, do not edit\n"
    for lane in range(2):
        with open(directory / f"model_lane{lane}.hex", "w") as handle:
            handle.write(header)
            for word in words[lane]:
                handle.write(f"{word:05x}\n")
    with open(directory / "model_samples.hex", "w") as handle:
        handle.write(header)
        for frame in range(USER_FRAMES):
            handle.write(f"{(samples[1][frame] << 16) | samples[0][frame]:08x}\n")
    for lane in range(2):
        counts = line_characters(words[lane])
        print(f"lane {lane}: {len(words[lane])} words, /F/ {counts['F']}, /A/ {counts['A']}")


def receive_stream(words, bit_offset, lane, rng):
    """Feed /K/ then the given words to one receiver at a bit offset."""
    transmitter = LaneTransmitter(0, 0, lane)
    prefix = [transmitter.encode([(K28_5, True)] * 2) for _ in range(6)]
    receiver = LaneReceiver(expect_lid=lane)
    bits = rng.getrandbits(bit_offset) if bit_offset else 0
    stream = bits
    width = bit_offset
    for word in prefix + words:
        stream |= word << width
        width += 20
    user = []
    for index in range((width // 20)):
        word = (stream >> (20 * index)) & WORD_MASK
        for frame_index, value in receiver.receive_word(word):
            if frame_index >= ILAS_FRAMES:
                user.append(value)
    return user, receiver


# ============================================================================
# Self-tests
# ============================================================================

class Check:
    def __init__(self):
        self.failures = []

    def expect(self, name, condition, detail=""):
        status = "pass" if condition else "FAIL"
        print(f"  {status}  {name}{'  ' + detail if detail else ''}")
        if not condition:
            self.failures.append(name)


def test_round_trip(check, rng, wrong):
    print("(a) receiver(transmitter(samples)) at random bit offsets")
    words, samples = vector_streams()
    if wrong:
        words[0][ILAS_FRAMES + 200] ^= 1 << 13
    for trial in range(12):
        offsets = [rng.randrange(20), rng.randrange(20)]
        ok = True
        replaced = []
        for lane in range(2):
            user, receiver = receive_stream(words[lane], offsets[lane], lane, rng)
            ok &= len(user) >= USER_FRAMES - 1 and user == samples[lane][:len(user)]
            ok &= not any(receiver.flags.values())
            replaced.append(receiver.counts["replaced"])
        check.expect(f"vectors, bit offsets {offsets[0]:2d} {offsets[1]:2d}", ok,
                     f"/F/ and /A/ taken {replaced[0]} {replaced[1]}")

    samples = FrameSamples()
    for trial in range(6):
        config = LinkConfig(phi=rng.randrange(32), sync_path=2, release_delay=0xC0,
                            lane_delays=(rng.randrange(12), rng.randrange(12)),
                            bit_offsets=(rng.randrange(20), rng.randrange(20)))
        config.offset = (config.phi - config.sync_path + 16) % 32
        if wrong and trial == 0:
            config.release_delay = 0x02
        result = simulate_link(config, samples)
        ok = (result.first_release is not None and result.data_errors == 0
              and result.lane_mismatch == 0 and len(result.latencies) == 1
              and not any(any(flags.values()) for flags in result.flags))
        check.expect(f"closed loop, phi {config.phi:2d} lane delays {config.lane_delays} "
                     f"bit offsets {config.bit_offsets}", ok)


def test_window_and_slots(check, rng, wrong):
    print("(b) SYSREF-to-first-sample count across the window and the CGS multiframe")
    samples = FrameSamples()
    counts = {}
    latencies = {}
    multiframes = set()
    runs = 0
    for release_delay in (0x40, 0xFF):
        base = LinkConfig(release_delay=release_delay, phi=5, sync_path=3, offset=20, slot=2)
        low, high = window(release_delay)
        low = max(low, max(probe_write_delays(base, samples)))
        targets = [low, low + 1, (low + high) // 2, high - 1, high]
        if wrong and release_delay == 0x40:
            targets[-1] = high + 5
        for cgs in range(8):
            first = targets[cgs % len(targets)]
            second = targets[(cgs + 2) % len(targets)]
            config = LinkConfig(**{**vars(base), "tx_start": 256 + 32 * cgs + 6})
            config.lane_delays = lane_delays_for(config, samples, (first, second))
            result = simulate_link(config, samples)
            runs += 1
            multiframes.add(result.cgs_done // 32 % 8)
            counts.setdefault(release_delay, set()).add(result.first_sample_mod)
            latencies.setdefault(release_delay, set()).update(result.latencies)
            ok = (result.first_release is not None and not any_flag(result)
                  and result.data_errors == 0 and result.lane_mismatch == 0
                  and result.write_delays == [first, second])
            check.expect(f"RD {release_delay:3d}, d {result.write_delays[0]:4d} "
                         f"{result.write_delays[1]:4d}, CGS done in multiframe "
                         f"{result.cgs_done // 32 % 8}", ok,
                         f"count mod 512 = {result.first_sample_mod}")
    check.expect("CGS completed in each of the eight multiframes", multiframes == set(range(8)))
    for release_delay in sorted(counts):
        expected = (SYSREF_TO_COUNTER + 2 * ((96 + ILAS_FRAMES + release_delay) % 256)
                    + 10) % COUNTER_CYCLES
        check.expect(f"RD {release_delay}: one count, 4 + 2 x (A + 128 + RD) + 10 = {expected}",
                     counts[release_delay] == {expected}, str(sorted(counts[release_delay])))
        check.expect(f"RD {release_delay}: one transmitter-frame latency",
                     len(latencies[release_delay]) == 1, str(sorted(latencies[release_delay])))


def test_sync_offset(check, rng, wrong):
    print("(c) SYNC_CFG.offset rule against the transmitter phase phi")
    samples = FrameSamples()
    path = 3
    counts = set()
    by_phi = {}
    for phi in range(32):
        margin = rng.randrange(4, 29)
        offset = (phi - path + margin) % 32
        if wrong and phi == 17:
            offset = (phi - path) % 32
        latencies = set()
        for jitter in (-1, 0, 1):
            config = LinkConfig(phi=phi, sync_path=path, sync_jitter=jitter, offset=offset,
                                slot=1, release_delay=0xC0, lane_delays=(3, 9))
            result = simulate_link(config, samples)
            latencies.update(result.latencies)
            counts.add(result.first_sample_mod)
            if result.data_errors or any_flag(result):
                check.expect(f"phi {phi} jitter {jitter} delivers clean data", False)
        # The rule is taken mod 32, so offset + path - phi can wrap below 0
        # or past 31. The transmitter then starts its ILAS one multiframe
        # earlier or later, and its frames leave 32 frames later or earlier.
        wrap = (offset + path - phi) // 32
        expected = 0xC0 - 32 * wrap
        by_phi[phi] = latencies
        check.expect(f"phi {phi:2d}, offset {offset:2d}: SYNC~ seen {(offset + path - phi) % 32:2d} "
                     f"frames after a boundary, +-1 frame", latencies == {expected},
                     f"latency {sorted(latencies)}, RD - 32 x {wrap}")
    check.expect("SYSREF-to-first-sample count independent of phi", len(counts) == 1,
                 str(sorted(counts)))
    spread = sorted({latency for values in by_phi.values() for latency in values})
    print(f"  note  transmitter-frame latencies over phi 0..31: {spread}")

    hazard = set()
    hazard_counts = set()
    phi = 11
    offset = (phi - path) % 32
    for jitter in (-1, 0, 1):
        config = LinkConfig(phi=phi, sync_path=path, sync_jitter=jitter, offset=offset,
                            slot=1, release_delay=0xC0, lane_delays=(3, 9))
        result = simulate_link(config, samples)
        hazard.update(result.latencies)
        hazard_counts.add(result.first_sample_mod)
    values = sorted(hazard)
    check.expect(f"SYNC~ seen at the boundary (phi {phi}, offset {offset}): two latencies "
                 f"32 frames apart", len(values) == 2 and values[1] - values[0] == 32,
                 f"latency {values}, count mod 512 {sorted(hazard_counts)}")


def test_outside_window(check, rng, wrong):
    print("(d) overflow and underflow outside the window")
    samples = FrameSamples()
    spans = {0x40: range(50, 106), 0xFF: range(-23, 13)}
    # Interface 4.5: a fill count that does not wrap catches a lane a whole
    # lap off; only lanes more than two frames outside must flag.
    for mode in ("ordered",):
        silent = []
        false_flags = []
        for release_delay, span in spans.items():
            low, high = window(release_delay)
            base = LinkConfig(release_delay=release_delay, phi=8, sync_path=1, offset=0,
                              slot=0, buffer_check=mode)
            probe = probe_write_delays(base, samples)
            for target in span:
                inside = low <= target <= high
                if wrong and target == high + 6:
                    inside = True
                other = min(max(target, low + 8), high - 8)
                if min(target, other) < max(probe):
                    continue
                config = LinkConfig(**{**vars(base), "lane_delays":
                                       (target - probe[0], other - probe[1])})
                result = simulate_link(config, samples)
                flagged = any_flag(result)
                far_outside = target < low - 2 or target > high + 2
                if far_outside and not flagged:
                    silent.append((release_delay, target))
                if inside and flagged:
                    false_flags.append((release_delay, target))
        label = "Interface Specification 4.5"
        check.expect(f"{label}: every d more than two frames outside the window flags", not silent,
                     f"silent: {compress(silent)}")
        check.expect(f"{label}: no flag inside the window", not false_flags,
                     f"flagged: {compress(false_flags)}")


def compress(pairs):
    groups = {}
    for key, value in pairs:
        groups.setdefault(key, []).append(value)
    return "; ".join(f"RD {key} d {values[0]}..{values[-1]}" for key, values in groups.items())


# Rows of the 8b/10b code table in the JESD204B link-layer overview,
# section 2.3, as value, control, RD- form and RD+ form.
REFERENCE_CODES = (
    (0x00, False, "1001110100", "0110001011"), (0x01, False, "0111010100", "1000101011"),
    (0x02, False, "1011010100", "0100101011"), (0x03, False, "1100011011", "1100010100"),
    (0x1F, False, "1010110100", "0101001011"), (0x20, False, "1001111001", "0110001001"),
    (0x23, False, "1100011001", "1100011001"), (0x40, False, "1001110101", "0110000101"),
    (0x60, False, "1001110011", "0110001100"), (0x63, False, "1100011100", "1100010011"),
    (0x7F, False, "1010110011", "0101001100"), (0x80, False, "1001110010", "0110001101"),
    (0x83, False, "1100011101", "1100010010"), (0xA0, False, "1001111010", "0110001010"),
    (0xC0, False, "1001110110", "0110000110"), (0xE0, False, "1001110001", "0110001110"),
    (0xE3, False, "1100011110", "1100010001"), (0xFF, False, "1010110001", "0101001110"),
    (0x1C, True, "0011110100", "1100001011"), (0x3C, True, "0011111001", "1100000110"),
    (0x5C, True, "0011110101", "1100001010"), (0x7C, True, "0011110011", "1100001100"),
    (0x9C, True, "0011110010", "1100001101"), (0xBC, True, "0011111010", "1100000101"),
    (0xDC, True, "0011110110", "1100001001"), (0xFC, True, "0011111000", "1100000111"),
    (0xF7, True, "1110101000", "0001010111"), (0xFB, True, "1101101000", "0010010111"),
    (0xFD, True, "1011101000", "0100010111"), (0xFE, True, "0111101000", "1000010111"),
)


def test_tables(check):
    print("8b/10b tables")
    codes = list(DECODE)
    check.expect("every code group has disparity 0 or +-2",
                 all(abs(2 * bin(code).count("1") - 10) in (0, 2) for code in codes))
    rng = random.Random(7)
    transmitter = LaneTransmitter(0, 0, 0)
    bits = []
    for _ in range(4000):
        value = rng.randrange(256)
        control = value in CONTROL_VALUES and rng.random() < 0.2
        code, transmitter.disparity = ENCODE[(value, control, transmitter.disparity)]
        bits.extend((code >> bit) & 1 for bit in range(10))
    longest = run = 1
    for previous, bit in zip(bits, bits[1:]):
        run = run + 1 if bit == previous else 1
        longest = max(longest, run)
    check.expect("run length at most 5", longest <= 5, f"longest {longest}")
    reference = all(ENCODE[(value, control, -1)][0] == text_to_code(minus)
                    and ENCODE[(value, control, 1)][0] == text_to_code(plus)
                    for value, control, minus, plus in REFERENCE_CODES)
    check.expect("code groups match the reference code table", reference)


SELF_TESTS = {"a": test_round_trip, "b": test_window_and_slots,
              "c": test_sync_offset, "d": test_outside_window}


def self_test(wrong_input):
    check = Check()
    test_tables(check)
    for name, test in SELF_TESTS.items():
        test(check, random.Random(2024 + ord(name)), wrong_input == name)
    print()
    if check.failures:
        print(f"{len(check.failures)} check(s) failed")
        for name in check.failures:
            print(f"  {name}")
        return 1
    print("all checks passed")
    return 0


# ============================================================================
# Command line
# ============================================================================

def report_latency(arguments):
    config = LinkConfig(phi=arguments.phi, sync_path=arguments.sync_path, slot=arguments.slot,
                        offset=arguments.offset, release_delay=arguments.release_delay,
                        sample_delay=arguments.sample_delay,
                        pipeline_latency=arguments.pipeline_latency,
                        lane_delays=tuple(arguments.lane_delays),
                        bit_offsets=tuple(arguments.bit_offsets),
                        buffer_check=arguments.buffer_check)
    result = simulate_link(config, FrameSamples())
    if result.first_release is None:
        print("no user data released")
        return 1
    release_edge = SYSREF_TO_COUNTER + 2 * result.first_release
    flags = [sorted(name for name, value in lane.items() if value) for lane in result.flags]
    print(f"write delay d of lanes 0 and 1   {result.write_delays[0]} {result.write_delays[1]} frames")
    print(f"window for RELEASE_DELAY {config.release_delay:3d}     {window(config.release_delay)[0]} .. "
          f"{window(config.release_delay)[1]} frames")
    print(f"release edge of the first frame  {release_edge} core cycles after the SYSREF sample edge")
    print(f"SYSREF-to-first-sample count     {result.first_sample_cycles} "
          f"({result.first_sample_mod} mod {COUNTER_CYCLES})")
    print(f"transmitter-frame latency        {sorted(result.latencies)} frames")
    print(f"data errors                      {result.data_errors}")
    print(f"flags of lanes 0 and 1           {flags[0]} {flags[1]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Divot-JRX link reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wrong-input", choices=sorted(SELF_TESTS),
                        help="feed one self-test a bad input to show that it fails")
    parser.add_argument("--write-vectors", metavar="DIR")
    parser.add_argument("--latency", action="store_true",
                        help="bring up one link and print its release edge and counts")
    parser.add_argument("--phi", type=int, default=5)
    parser.add_argument("--sync-path", type=int, default=3)
    parser.add_argument("--slot", type=int, default=0)
    parser.add_argument("--offset", type=int, default=20)
    parser.add_argument("--release-delay", type=int, default=0x40)
    parser.add_argument("--sample-delay", type=int, default=0)
    parser.add_argument("--pipeline-latency", type=int, default=10)
    parser.add_argument("--lane-delays", type=int, nargs=2, default=(3, 9))
    parser.add_argument("--bit-offsets", type=int, nargs=2, default=(0, 0))
    parser.add_argument("--buffer-check", choices=("interface", "ordered"), default="interface")
    arguments = parser.parse_args()
    status = 0
    if arguments.write_vectors:
        write_vectors(arguments.write_vectors)
    if arguments.latency:
        status |= report_latency(arguments)
    if arguments.self_test:
        status |= self_test(arguments.wrong_input)
    if not (arguments.write_vectors or arguments.self_test or arguments.latency):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
