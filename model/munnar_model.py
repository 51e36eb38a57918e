"""Bit-exact reference model of one Munnar-GFG measurement."""

import math
from dataclasses import dataclass, field

import numpy as np

REGION_COLUMNS = 128
REGION_ROWS = 32
FRAMES = 12
STEPS = 4
PERIODS = (1, 8, 64)
DEFAULT_ITERATIONS = 18

DT_FRAME_START = 0x00
DT_FRAME_END = 0x01
DT_LINE_START = 0x02
DT_LINE_END = 0x03
DT_RAW10 = 0x2B

ABORT_NONE = 0
ABORT_HEADER_ECC = 1
ABORT_PAYLOAD_CRC = 2
ABORT_SHORT_FRAME = 3
ABORT_FRAME_START = 4
ABORT_SYNC_ERROR = 5
ABORT_LONG_FRAME = 6
ABORT_CUT_LINE = 8

EVENT_COUNT_LIMIT = 255
CRC_ERROR_LIMIT = 31

HEADER_CLEAN = "clean"
HEADER_CORRECTED = "corrected"
HEADER_UNCORRECTABLE = "uncorrectable"

SYNC_ERROR = "sync_error"


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sat16(value):
    return max(-32768, min(32767, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Header ECC

ECC_PARITY_BITS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)

ECC_COLUMNS = tuple(
    sum(1 << parity for parity, members in enumerate(ECC_PARITY_BITS) if bit in members)
    for bit in range(24)
)


def ecc_parity(data):
    parity = 0
    for bit in range(24):
        if (data >> bit) & 1:
            parity ^= ECC_COLUMNS[bit]
    return parity


def check_header(header):
    """Return (status, corrected 24-bit data) for a four-byte packet header."""
    data = header[0] | (header[1] << 8) | (header[2] << 16)
    syndrome = header[3] ^ ecc_parity(data)
    if syndrome == 0:
        return HEADER_CLEAN, data
    if syndrome in ECC_COLUMNS:
        return HEADER_CORRECTED, data ^ (1 << ECC_COLUMNS.index(syndrome))
    if syndrome < 64 and bin(syndrome).count("1") == 1:
        return HEADER_CORRECTED, data
    return HEADER_UNCORRECTABLE, data


# Payload CRC

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
        table.append(crc)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


# RAW10

def raw10_pack(pixels):
    if len(pixels) % 4:
        raise ValueError("RAW10 lines hold a multiple of 4 pixels")
    payload = bytearray()
    for start in range(0, len(pixels), 4):
        group = [int(pixel) for pixel in pixels[start:start + 4]]
        payload.extend(pixel >> 2 for pixel in group)
        payload.append(sum((pixel & 3) << (2 * index) for index, pixel in enumerate(group)))
    return bytes(payload)


def raw10_unpack(payload):
    """Pixels of the complete five-byte groups of a payload."""
    pixels = []
    for start in range(0, len(payload) - 4, 5):
        low = payload[start + 4]
        for index in range(4):
            pixels.append((payload[start + index] << 2) | ((low >> (2 * index)) & 3))
    return pixels


# Packets

def packet_header(vc, data_type, word_count):
    data = (vc << 6) | data_type | (word_count << 8)
    return bytes([data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF, ecc_parity(data)])


def short_packet(vc, data_type, value=0):
    return packet_header(vc, data_type, value)


def long_packet(vc, data_type, payload):
    crc = crc16(payload)
    header = packet_header(vc, data_type, len(payload))
    return header + bytes(payload) + bytes([crc & 0xFF, crc >> 8])


def build_frame_bytes(image, vc=0, frame_number=1):
    """One frame as a list of bursts, one packet each: frame start, RAW10 lines, frame end."""
    bursts = [short_packet(vc, DT_FRAME_START, frame_number)]
    for line in image:
        bursts.append(long_packet(vc, DT_RAW10, raw10_pack(line)))
    bursts.append(short_packet(vc, DT_FRAME_END, frame_number))
    return bursts


def build_measurement_bytes(frames, vc=0):
    bursts = []
    for index, image in enumerate(frames):
        bursts.extend(build_frame_bytes(image, vc, index + 1))
    return bursts


# Lanes

def split_lanes(burst, swap=False):
    """Cycles (data0, data1, valid0, valid1) as the PHY outputs them, first byte on lane 0."""
    cycles = []
    for start in range(0, len(burst), 2):
        first = burst[start]
        if start + 1 < len(burst):
            cycle = (first, burst[start + 1], 1, 1)
        else:
            cycle = (first, 0, 1, 0)
        if swap:
            cycle = (cycle[1], cycle[0], cycle[3], cycle[2])
        cycles.append(cycle)
    return cycles


def merge_lanes(cycles, swap=False):
    stream = bytearray()
    for data0, data1, valid0, valid1 in cycles:
        if swap:
            data0, data1, valid0, valid1 = data1, data0, valid1, valid0
        if valid0:
            stream.append(data0)
        if valid1:
            stream.append(data1)
    return bytes(stream)


# Packet unit

@dataclass
class ParseResult:
    frames: list = field(default_factory=list)
    events: list = field(default_factory=list)
    abort_cause: int = ABORT_NONE
    ecc_corrected: int = 0
    ignored_packets: int = 0
    crc_errors: int = 0
    region_pixels: int = 0


def parse_stream(bursts, vc, roi_col, roi_row, frame_lines, max_frames=FRAMES):
    """Run the packet unit over a measurement's bursts.

    Bursts are byte strings, or SYNC_ERROR where the PHY reports a lost sync at the end of the
    burst before it. Each burst ends in a burst gap, which cuts a packet that is still open.
    Parsing stops at the first abort or after max_frames complete frames.
    Events are (name, burst index) tuples.
    """
    first_column = roi_col & ~3
    last_column = first_column + REGION_COLUMNS
    result = ParseResult()

    def stop(cause, index):
        result.abort_cause = cause
        result.events.append(("abort", index))
        return result

    def count_crc_error():
        result.crc_errors = min(CRC_ERROR_LIMIT, result.crc_errors + 1)

    in_frame = False
    line = 0
    region = None
    complete = set()
    for index, burst in enumerate(bursts):
        if isinstance(burst, str):
            return stop(ABORT_SYNC_ERROR, index)
        position = 0
        while position < len(burst):

            # a header that the burst end cuts is no header
            if position + 4 > len(burst):
                break
            status, data = check_header(burst[position:position + 4])
            if status == HEADER_UNCORRECTABLE:
                return stop(ABORT_HEADER_ECC, index)
            if status == HEADER_CORRECTED:
                result.ecc_corrected = min(EVENT_COUNT_LIMIT, result.ecc_corrected + 1)
            packet_vc = (data >> 6) & 3
            data_type = data & 0x3F
            word_count = data >> 8
            is_long = data_type >= 0x10
            end = position + 4 + (word_count + 2 if is_long else 0)
            cut = end > len(burst)
            payload = bytes(burst[position + 4:min(end - 2, len(burst))]) if is_long else b""
            if is_long and not cut:
                crc_received = burst[end - 2] | (burst[end - 1] << 8)
            position = end

            # filtering
            if packet_vc != vc or data_type not in (DT_FRAME_START, DT_FRAME_END, DT_LINE_START,
                                                    DT_LINE_END, DT_RAW10):
                result.ignored_packets = min(EVENT_COUNT_LIMIT, result.ignored_packets + 1)
                continue

            if data_type == DT_FRAME_START:
                if in_frame:
                    return stop(ABORT_FRAME_START, index)
                in_frame = True
                line = 0
                region = np.zeros((REGION_ROWS, REGION_COLUMNS), dtype=np.int64)
                complete = set()
                result.events.append(("frame_start", index))

            elif data_type == DT_FRAME_END:
                if not in_frame:
                    continue
                if len(complete) < REGION_ROWS:
                    return stop(ABORT_SHORT_FRAME, index)
                in_frame = False
                result.frames.append(region)
                result.events.append(("frame_end", index))
                if len(result.frames) == max_frames:
                    return result

            elif data_type == DT_RAW10:
                if in_frame and line >= frame_lines:
                    return stop(ABORT_LONG_FRAME, index)

                # region pixels leave before the CRC is known
                region_line = in_frame and roi_row <= line < roi_row + REGION_ROWS
                if region_line:
                    pixels = raw10_unpack(payload)[first_column:last_column]
                    region[line - roi_row, :len(pixels)] = pixels
                    result.region_pixels += len(pixels)
                    if len(pixels) == REGION_COLUMNS and not cut:
                        complete.add(line - roi_row)

                # a cut line never reaches its CRC, so it counts at the burst end
                if cut:
                    if index + 1 < len(bursts) and bursts[index + 1] == SYNC_ERROR:
                        return stop(ABORT_SYNC_ERROR, index + 1)
                    count_crc_error()
                    if region_line:
                        return stop(ABORT_CUT_LINE, index)
                elif crc16(payload) != crc_received:
                    count_crc_error()
                    return stop(ABORT_PAYLOAD_CRC, index)
                if in_frame:
                    line += 1
    return result


# Link counters
#
# The packet unit between measurements as well as inside one. Items are bursts (byte strings),
# each ended by a burst gap, SYNC_ERROR, Start, CLEAR (cmd_clear), SOFT_RESET (a transfer with
# soft_reset = 1 and the one that releases it) and ClearAt. SYNC_ERROR, CLEAR and SOFT_RESET
# between two bursts come before the first one's gap has run out.

CLEAR = "clear"
SOFT_RESET = "soft_reset"


@dataclass(frozen=True)
class Start:
    """A start accepted once this many bytes of the next burst have arrived."""
    offset: int = 0


@dataclass(frozen=True)
class ClearAt:
    """CLEAR or SOFT_RESET in the cycle in which the byte at this offset of the next burst is
    counted. A count that this byte makes is kept, and the counter reads 1."""
    offset: int
    kind: str = CLEAR


@dataclass
class LinkResult:
    ecc_corrected: int = 0
    ignored_packets: int = 0
    crc_errors: int = 0
    abort_cause: int = ABORT_NONE
    measuring: bool = False
    frames: int = 0


@dataclass
class _Packet:
    selected_line: bool
    remaining: int
    region: bool = False
    in_flight: bool = False
    body: bytearray = field(default_factory=bytearray)


class LinkUnit:
    """Counts of the packet unit over a sequence of bursts, byte by byte."""

    def __init__(self, vc, roi_col=0, roi_row=0, frame_lines=1023):
        self.vc = vc
        self.first_column = roi_col & ~3
        self.roi_row = roi_row
        self.frame_lines = frame_lines
        self.result = LinkResult()
        self.header = bytearray()
        self.packet = None
        self.dropping = False
        self.in_frame = False
        self.line = 0
        self.complete = 0
        self.counted = set()

    def start(self):
        if self.result.measuring:
            return
        self.result.measuring = True
        self.result.abort_cause = ABORT_NONE
        self.result.frames = 0
        self.in_frame = False
        self.line = 0
        self.complete = 0
        # A line whose header came before the start is still compared, but cannot abort.
        if self.packet is not None:
            self.packet.in_flight = True
            self.packet.region = False

    def clear(self, kept=()):
        self.result.ecc_corrected = int('ecc_corrected' in kept)
        self.result.ignored_packets = int('ignored_packets' in kept)
        self.result.crc_errors = int('crc_errors' in kept)
        self.result.abort_cause = ABORT_NONE

    def soft_reset(self, kept=()):
        self.clear(kept)
        self.result.measuring = False
        self.in_frame = False
        self.drop()

    def drop(self):
        self.header = bytearray()
        self.packet = None
        self.dropping = True

    def abort(self, cause):
        if self.result.measuring:
            self.result.abort_cause = cause
            self.result.measuring = False
            self.in_frame = False

    def sync_error(self):
        self.abort(ABORT_SYNC_ERROR)
        self.drop()

    def burst_end(self):
        # A packet that is still open is cut. A selected line counts as a CRC error, and a region
        # line of the measurement aborts it.
        packet = self.packet
        self.header = bytearray()
        self.packet = None
        self.dropping = False
        if packet is None or not packet.selected_line:
            return
        self.result.crc_errors = min(CRC_ERROR_LIMIT, self.result.crc_errors + 1)
        if packet.region:
            self.abort(ABORT_CUT_LINE)

    def burst(self, data, start_offset=None, clear_at=None):
        # the gap ahead of every burst ends any drop
        self.burst_end()
        for index, byte in enumerate(data):
            if index == start_offset:
                self.start()
            self.counted = set()
            if not self.dropping:
                self.take_byte(byte)
            if clear_at is not None and index == clear_at.offset:
                self.clear_now(clear_at.kind, self.counted)
        if start_offset is not None and start_offset >= len(data):
            self.start()
        if clear_at is not None and clear_at.offset >= len(data):
            self.clear_now(clear_at.kind)

    def take_byte(self, byte):
        if self.packet is None:
            self.header.append(byte)
            if len(self.header) == 4:
                self.take_header()
        else:
            self.packet.body.append(byte)
            self.packet.remaining -= 1
            if self.packet.remaining == 0:
                self.take_packet()

    def clear_now(self, kind, kept=()):
        if kind == SOFT_RESET:
            self.soft_reset(kept)
        else:
            self.clear(kept)

    def take_header(self):
        status, data = check_header(self.header)
        self.header = bytearray()
        if status == HEADER_UNCORRECTABLE:
            self.abort(ABORT_HEADER_ECC)
            self.drop()
            return
        if status == HEADER_CORRECTED:
            self.result.ecc_corrected = min(EVENT_COUNT_LIMIT, self.result.ecc_corrected + 1)
            self.counted.add('ecc_corrected')
        packet_vc = (data >> 6) & 3
        data_type = data & 0x3F
        word_count = data >> 8
        is_long = data_type >= 0x10
        selected = packet_vc == self.vc
        measuring = self.result.measuring

        if not selected or data_type not in (DT_FRAME_START, DT_FRAME_END, DT_LINE_START,
                                             DT_LINE_END, DT_RAW10):
            self.result.ignored_packets = min(EVENT_COUNT_LIMIT, self.result.ignored_packets + 1)
            self.counted.add('ignored_packets')
        elif data_type == DT_FRAME_START and measuring:
            if self.in_frame:
                self.abort(ABORT_FRAME_START)
                self.drop()
                return
            self.in_frame = True
            self.line = 0
            self.complete = 0
        elif data_type == DT_FRAME_END and measuring and self.in_frame:
            if self.complete != REGION_ROWS:
                self.abort(ABORT_SHORT_FRAME)
                self.drop()
                return
            self.in_frame = False
            self.result.frames += 1
            if self.result.frames == FRAMES:
                self.result.measuring = False

        if not is_long:
            return
        line = selected and data_type == DT_RAW10
        region = False
        if line and measuring and self.in_frame:
            # aborted at its header, so never compared
            if self.line >= self.frame_lines:
                self.abort(ABORT_LONG_FRAME)
                self.drop()
                return
            region = self.roi_row <= self.line < self.roi_row + REGION_ROWS
            self.line += 1
        self.packet = _Packet(selected_line=line, remaining=word_count + 2, region=region)

    def take_packet(self):
        packet = self.packet
        self.packet = None
        if not packet.selected_line:
            return
        payload = bytes(packet.body[:-2])
        received = packet.body[-2] | (packet.body[-1] << 8)
        if crc16(payload) != received:
            self.result.crc_errors = min(CRC_ERROR_LIMIT, self.result.crc_errors + 1)
            self.counted.add('crc_errors')
            if self.result.measuring and not packet.in_flight:
                self.abort(ABORT_PAYLOAD_CRC)
                self.drop()
        elif packet.region and len(raw10_unpack(payload)) >= self.first_column + REGION_COLUMNS:
            self.complete += 1


def link_counters(items, vc, roi_col=0, roi_row=0, frame_lines=1023, measuring=False):
    """Counters and abort cause after a sequence of link items."""
    unit = LinkUnit(vc, roi_col, roi_row, frame_lines)
    if measuring:
        unit.start()
    start_offset = None
    clear_at = None
    for item in items:
        if isinstance(item, Start):
            start_offset = item.offset
        elif isinstance(item, ClearAt):
            clear_at = item
        elif isinstance(item, str) and item == SYNC_ERROR:
            unit.sync_error()
        elif isinstance(item, str) and item == CLEAR:
            unit.clear()
        elif isinstance(item, str) and item == SOFT_RESET:
            unit.soft_reset()
        else:
            unit.burst(bytes(item), start_offset, clear_at)
            start_offset = None
            clear_at = None
    unit.burst_end()
    return unit.result


# Accumulator

def accumulate(region_frames):
    """Cosine and sine sums of the three frequencies, 16-bit wrapped."""
    sums = []
    for frequency in range(len(PERIODS)):
        steps = [np.asarray(region_frames[STEPS * frequency + step], dtype=np.int64)
                 for step in range(STEPS)]
        cosine = steps[0].copy()
        sine = np.zeros_like(cosine)
        sine = wrap(sine - steps[1], 16)
        cosine = wrap(cosine - steps[2], 16)
        sine = wrap(sine + steps[3], 16)
        sums.append((cosine, sine))
    return sums


# CORDIC

def cordic_angles(iterations):
    return [round(math.atan(2.0 ** -index) / (2 * math.pi) * (1 << 24))
            for index in range(iterations)]


def cordic(cosine, sine, iterations=DEFAULT_ITERATIONS):
    """Wrapped phase (1/65536 turn) and modulation, elementwise."""
    angles = cordic_angles(iterations)
    x = np.asarray(cosine, dtype=np.int64) << 2
    y = np.asarray(sine, dtype=np.int64) << 2

    # x and y stay inside 20 bits for any 16-bit input, so no wrap is modelled
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 0x800000, 0).astype(np.int64)

    for index, angle in enumerate(angles):
        up = y >= 0
        x_shift = x >> index
        y_shift = y >> index
        x, y, z = (np.where(up, x + y_shift, x - y_shift),
                   np.where(up, y - x_shift, y + x_shift),
                   np.where(up, z + angle, z - angle))

    z &= 0xFFFFFF
    phase = ((z + 128) >> 8) & 0xFFFF
    magnitude = np.minimum(65535, x >> 2)
    return phase, magnitude


# Unwrap

def unwrap(phase, previous=None):
    """Unwrapped 22-bit phase and residual, from the last frequency's unwrapped phase if any."""
    phase = np.asarray(phase, dtype=np.int64)
    if previous is None:
        return phase.copy(), np.zeros_like(phase)
    predicted = np.asarray(previous, dtype=np.int64) << 3
    order = (predicted - phase + 0x8000) >> 16
    full = (order << 16) + phase
    return full & 0x3FFFFF, full - predicted


# Heights and row fit

def heights(unwrapped, cal):
    """Height per pixel from the calibration words of its column."""
    cal = np.asarray(cal, dtype=np.int64)
    gain = (cal >> 16) & 0xFFFF
    offset = wrap(cal & 0xFFFF, 16)
    value = ((np.asarray(unwrapped, dtype=np.int64) * gain) >> 16) + offset
    return np.clip(value, -32768, 32767)


@dataclass
class RowResult:
    left_found: bool = False
    right_found: bool = False
    left: int = 0
    right: int = 0
    gap: int = 0
    flush: int = 0

    @property
    def measured(self):
        return self.left_found and self.right_found

    @property
    def word(self):
        return ((unsigned(self.flush, 16) << 16) | (self.gap << 8)
                | (self.right_found << 2) | (self.left_found << 1) | int(self.measured))


def window_value(window, distance):
    """Line fit of eight heights, evaluated at the gap centre, times 672."""
    total = sum(window)
    moment = sum(position * height for position, height in enumerate(window))
    slope = 8 * moment - 28 * total
    return 84 * total + slope * distance


def fit_row(row_heights, valid):
    result = RowResult()
    run = 0
    for column in range(REGION_COLUMNS):
        if not valid[column]:
            if not result.left_found and run >= 8:
                result.left_found = True
                result.left = column - 1
            run = 0
            continue
        run += 1
        if result.left_found and run == 8:
            result.right_found = True
            result.right = column - 7
            break

    if not result.measured:
        return RowResult(left_found=result.left_found)

    left, right = result.left, result.right
    left_window = [int(value) for value in row_heights[left - 7:left + 1]]
    right_window = [int(value) for value in row_heights[right:right + 8]]
    difference = (window_value(left_window, right - left + 7)
                  - window_value(right_window, left - right - 7))
    result.gap = right - left - 1
    result.flush = sat16((difference * 49932) >> 25)
    return result


def means(rows):
    """(mean_gap, mean_flush, rows_measured) with floor division."""
    measured = [row for row in rows if row.measured]
    count = len(measured)
    if count == 0:
        return 0, 0, 0
    mean_gap = (256 * sum(row.gap for row in measured)) // count
    mean_flush = sum(row.flush for row in measured) // count
    return mean_gap, mean_flush, count


# Measurement

@dataclass
class Setup:
    sensor_width: int
    sensor_lines: int
    roi_col: int = 0
    roi_row: int = 0
    frame_lines: int = 1023
    mod_thr: int = 16
    resid_thr: int = 4096
    vc: int = 0

    def values(self):
        return [self.sensor_width, self.sensor_lines, self.roi_col, self.roi_row,
                self.frame_lines, self.mod_thr, self.resid_thr, self.vc]


@dataclass
class Measurement:
    rows: list
    mean_gap: int
    mean_flush: int
    rows_measured: int
    phase_map: np.ndarray
    unwrapped: list
    modulation: list
    residual_flag: np.ndarray
    low_modulation_flag: np.ndarray
    heights: np.ndarray
    parse: ParseResult = None

    @property
    def row_words(self):
        return [row.word for row in self.rows]


class MeasurementAborted(Exception):
    pass


def measure_region(region_frames, cal, mod_thr=16, resid_thr=4096, iterations=DEFAULT_ITERATIONS):
    """Result of twelve cropped 32 x 128 frames."""
    unwrapped_list = []
    modulation_list = []
    previous = None
    residual_flag = np.zeros((REGION_ROWS, REGION_COLUMNS), dtype=bool)
    low_modulation_flag = np.zeros_like(residual_flag)

    for cosine, sine in accumulate(region_frames):
        phase, magnitude = cordic(cosine, sine, iterations)
        unwrapped, residual = unwrap(phase, previous)
        modulation = np.minimum(255, magnitude >> 3)
        low_modulation_flag |= modulation < mod_thr
        residual_flag |= np.abs(residual) > resid_thr
        unwrapped_list.append(unwrapped)
        modulation_list.append(modulation)
        previous = unwrapped

    phase_map = ((residual_flag.astype(np.int64) << 31)
                 | (low_modulation_flag.astype(np.int64) << 30)
                 | (modulation << 22) | unwrapped)

    height = heights(unwrapped, np.asarray(cal, dtype=np.int64)[np.newaxis, :REGION_COLUMNS])
    valid = ~(residual_flag | low_modulation_flag)
    rows = [fit_row(height[row], valid[row]) for row in range(REGION_ROWS)]
    mean_gap, mean_flush, count = means(rows)
    return Measurement(rows, mean_gap, mean_flush, count, phase_map.reshape(-1),
                       unwrapped_list, modulation_list, residual_flag, low_modulation_flag, height)


def measure(frames, cal, setup, iterations=DEFAULT_ITERATIONS):
    """Result of twelve sensor frames sent over the link as RAW10 packets."""
    if isinstance(setup, dict):
        setup = Setup(**setup)
    bursts = build_measurement_bytes(frames, setup.vc)
    parsed = parse_stream(bursts, setup.vc, setup.roi_col, setup.roi_row, setup.frame_lines)
    if parsed.abort_cause or len(parsed.frames) < FRAMES:
        raise MeasurementAborted(
            f"abort cause {parsed.abort_cause} after {len(parsed.frames)} frames")
    result = measure_region(parsed.frames, cal, setup.mod_thr, setup.resid_thr, iterations)
    result.parse = parsed
    return result
