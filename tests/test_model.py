"""Unit tests of the reference model and its generated cases."""

import filecmp
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import munnar_model as model  # noqa: E402

CASE_FILES = ("setup.hex", "frames.hex", "cal.hex", "rows.hex", "means.hex", "map.hex")
RETUNED_FILES = ("cal_retuned.hex", "rows_retuned.hex", "means_retuned.hex")


def header_bytes(data):
    return bytes([data & 0xFF, (data >> 8) & 0xFF, data >> 16, model.ecc_parity(data)])


def flip(header, bit):
    changed = bytearray(header)
    changed[bit // 8] ^= 1 << (bit % 8)
    return bytes(changed)


def sample_headers():
    generator = random.Random(7)
    return [0, 0xFFFFFF, 0x0AF02B, 0x00012B] + [generator.getrandbits(24) for _ in range(40)]


# Header ECC

def test_ecc_columns_are_distinct_and_odd():
    assert len(set(model.ECC_COLUMNS)) == 24
    assert all(bin(column).count("1") in (3, 5) for column in model.ECC_COLUMNS)


def test_ecc_known_header():
    # word count bit 0 is D8, which feeds P1, P3 and P4
    assert model.packet_header(0, 0x00, 1) == bytes([0x00, 0x01, 0x00, 0x1A])


def test_ecc_clean_header():
    for data in sample_headers():
        assert model.check_header(header_bytes(data)) == (model.HEADER_CLEAN, data)


def test_ecc_corrects_every_single_bit_error():
    for data in sample_headers():
        header = header_bytes(data)
        for bit in range(30):
            assert model.check_header(flip(header, bit)) == (model.HEADER_CORRECTED, data), bit


def test_ecc_reserved_bits_are_uncorrectable():
    for data in sample_headers():
        header = header_bytes(data)
        for bit in (30, 31):
            assert model.check_header(flip(header, bit))[0] == model.HEADER_UNCORRECTABLE


def test_ecc_detects_every_double_bit_error():
    for data in sample_headers()[:8]:
        header = header_bytes(data)
        for first in range(32):
            for second in range(first + 1, 32):
                status, _ = model.check_header(flip(flip(header, first), second))
                assert status == model.HEADER_UNCORRECTABLE, (first, second)


# Payload CRC

def test_crc_check_value():
    assert model.crc16(b"123456789") == 0x6F91


def test_crc_in_long_packet():
    payload = bytes(range(35))
    packet = model.long_packet(1, model.DT_RAW10, payload)
    crc = model.crc16(payload)
    assert packet[-2:] == bytes([crc & 0xFF, crc >> 8])
    assert model.crc16(payload, model.crc16(b"")) == crc


# RAW10

def test_raw10_layout():
    assert model.raw10_pack([0x3FF, 0x001, 0x002, 0x203]) == bytes([0xFF, 0x00, 0x00, 0x80, 0xE7])


def test_raw10_round_trip():
    generator = np.random.default_rng(3)
    pixels = [int(value) for value in generator.integers(0, 1024, size=144)]
    payload = model.raw10_pack(pixels)
    assert len(payload) == 180
    assert model.raw10_unpack(payload) == pixels


def test_raw10_unpack_drops_partial_group():
    payload = model.raw10_pack([1, 2, 3, 4, 5, 6, 7, 8])
    assert model.raw10_unpack(payload[:8]) == [1, 2, 3, 4]


# Lanes

@pytest.mark.parametrize("swap", [False, True])
def test_lane_round_trip(swap):
    burst = model.long_packet(0, model.DT_RAW10, model.raw10_pack(list(range(12))))
    cycles = model.split_lanes(burst, swap)
    assert len(burst) % 2 == 1
    assert cycles[-1][2:] == ((0, 1) if swap else (1, 0))
    assert model.merge_lanes(cycles, swap) == burst


def test_lane_order_in_a_cycle():
    assert model.merge_lanes([(0x11, 0x22, 1, 1), (0x33, 0x44, 0, 1)]) == bytes([0x11, 0x22, 0x44])
    assert model.merge_lanes([(0x11, 0x22, 1, 1)], swap=True) == bytes([0x22, 0x11])


# Packet unit

def small_frames(count=2, width=136, lines=34, seed=5):
    generator = np.random.default_rng(seed)
    return generator.integers(0, 1024, size=(count, lines, width))


def region_of(image, roi_col, roi_row):
    first = roi_col & ~3
    return image[roi_row:roi_row + 32, first:first + 128]


def test_parse_crops_the_region():
    frames = small_frames()
    bursts = model.build_measurement_bytes(frames, vc=2)
    result = model.parse_stream(bursts, vc=2, roi_col=6, roi_row=1, frame_lines=34, max_frames=2)
    assert result.abort_cause == model.ABORT_NONE
    assert len(result.frames) == 2
    for image, region in zip(frames, result.frames):
        assert np.array_equal(region, region_of(image, 6, 1))
    assert [name for name, _ in result.events] == ["frame_start", "frame_end"] * 2


def test_parse_filters_channel_and_type():
    frames = small_frames(1)
    bursts = model.build_frame_bytes(frames[0], vc=1)
    noise = [model.long_packet(0, model.DT_RAW10, model.raw10_pack([0] * 136)),
             model.short_packet(3, model.DT_FRAME_START, 9),
             model.long_packet(1, 0x12, bytes(40)),
             model.short_packet(1, 0x08, 0),
             model.short_packet(1, model.DT_LINE_START, 1),
             model.short_packet(1, model.DT_LINE_END, 1)]
    mixed = bursts[:1] + noise + bursts[1:20] + noise[:2] + bursts[20:]
    result = model.parse_stream(mixed, vc=1, roi_col=0, roi_row=0, frame_lines=34, max_frames=1)
    assert result.abort_cause == model.ABORT_NONE
    assert result.ignored_packets == 6
    assert np.array_equal(result.frames[0], region_of(frames[0], 0, 0))


def test_parse_uses_corrected_header():
    frames = small_frames(1)
    bursts = model.build_frame_bytes(frames[0])
    bursts[5] = flip(bursts[5][:4], 13) + bursts[5][4:]
    bursts[0] = flip(bursts[0], 26)
    result = model.parse_stream(bursts, vc=0, roi_col=4, roi_row=2, frame_lines=34, max_frames=1)
    assert result.abort_cause == model.ABORT_NONE
    assert result.ecc_corrected == 2
    assert np.array_equal(result.frames[0], region_of(frames[0], 4, 2))


def test_parse_ignores_lines_before_frame_start():
    frames = small_frames(1)
    bursts = model.build_frame_bytes(frames[0])
    stale = bursts[10:14] + [model.short_packet(0, model.DT_FRAME_END, 3)]
    result = model.parse_stream(stale + bursts, vc=0, roi_col=0, roi_row=0, frame_lines=34,
                                max_frames=1)
    assert result.abort_cause == model.ABORT_NONE
    assert result.events[0] == ("frame_start", 5)


def aborted(bursts, frame_lines=34):
    return model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=frame_lines,
                              max_frames=2)


def test_abort_header_ecc():
    bursts = model.build_frame_bytes(small_frames(1)[0])
    bursts[7] = flip(flip(bursts[7], 3), 17)
    result = aborted(bursts)
    assert (result.abort_cause, result.events[-1]) == (model.ABORT_HEADER_ECC, ("abort", 7))


def test_abort_payload_crc():
    bursts = model.build_frame_bytes(small_frames(1)[0])
    bursts[30] = flip(bursts[30], 8 * 20 + 2)
    assert aborted(bursts).abort_cause == model.ABORT_PAYLOAD_CRC


def test_abort_short_frame():
    bursts = model.build_frame_bytes(small_frames(1)[0])
    assert aborted(bursts[:30] + bursts[-1:]).abort_cause == model.ABORT_SHORT_FRAME


def test_abort_truncated_region_line():
    image = small_frames(1)[0]
    bursts = model.build_frame_bytes(image)
    bursts[9] = model.long_packet(0, model.DT_RAW10, model.raw10_pack(image[8][:124]))
    assert aborted(bursts).abort_cause == model.ABORT_SHORT_FRAME


def test_abort_frame_start_inside_frame():
    bursts = model.build_frame_bytes(small_frames(1)[0])
    assert aborted(bursts[:20] + bursts).abort_cause == model.ABORT_FRAME_START


def test_abort_sync_error():
    bursts = model.build_frame_bytes(small_frames(1)[0])
    result = aborted(bursts[:12] + [model.SYNC_ERROR] + bursts[12:])
    assert (result.abort_cause, result.events[-1]) == (model.ABORT_SYNC_ERROR, ("abort", 12))


def test_abort_long_frame():
    bursts = model.build_frame_bytes(small_frames(1)[0])
    assert aborted(bursts, frame_lines=34).abort_cause == model.ABORT_NONE
    assert aborted(bursts, frame_lines=33).abort_cause == model.ABORT_LONG_FRAME


# Link counters

def raw10_line(vc=0, groups=4, bad_crc=False, seed=0, data_type=model.DT_RAW10):
    generator = random.Random(seed)
    packet = bytearray(model.long_packet(vc, data_type, model.raw10_pack(
        [generator.randrange(1024) for _ in range(4 * groups)])))
    if bad_crc:
        packet[-1] ^= 0x10
    return bytes(packet)


def counts(items, measuring=False, frame_lines=1023, vc=0):
    return model.link_counters(items, vc=vc, frame_lines=frame_lines, measuring=measuring)


def test_crc_error_counts_once_per_line_outside_a_measurement():
    result = counts([raw10_line(bad_crc=True), raw10_line(), raw10_line(bad_crc=True, seed=1)])
    assert (result.crc_errors, result.abort_cause) == (2, model.ABORT_NONE)


def test_crc_error_inside_a_measurement_aborts_and_counts():
    result = counts([raw10_line(bad_crc=True), raw10_line(bad_crc=True, seed=1)], measuring=True)
    assert (result.crc_errors, result.abort_cause, result.measuring) == (2, model.ABORT_PAYLOAD_CRC, False)


def test_two_bad_lines_in_one_burst():
    burst = raw10_line(bad_crc=True) + raw10_line(bad_crc=True, seed=1)
    assert counts([burst]).crc_errors == 2
    inside = counts([burst], measuring=True)
    assert (inside.crc_errors, inside.abort_cause) == (1, model.ABORT_PAYLOAD_CRC)


def test_crc_errors_saturate_at_31():
    lines = [raw10_line(groups=1, bad_crc=True, seed=seed) for seed in range(40)]
    assert counts(lines[:30]).crc_errors == 30
    assert counts(lines[:31]).crc_errors == 31
    assert counts(lines).crc_errors == 31
    assert counts(lines + [model.CLEAR] + lines[:3]).crc_errors == 3


def test_other_channels_and_types_are_not_compared():
    items = [raw10_line(vc=1, bad_crc=True), raw10_line(vc=3, bad_crc=True),
             raw10_line(bad_crc=True, data_type=0x2A), raw10_line(bad_crc=True, data_type=0x12)]
    result = counts(items, vc=0)
    assert (result.crc_errors, result.ignored_packets) == (0, 4)
    assert counts(items, vc=1).crc_errors == 1


def test_corrected_header_is_compared():
    line = flip(raw10_line(bad_crc=True)[:4], 11) + raw10_line(bad_crc=True)[4:]
    result = counts([line])
    assert (result.crc_errors, result.ecc_corrected) == (1, 1)


def test_uncorrectable_header_drops_the_rest_of_the_burst():
    broken = flip(flip(raw10_line(bad_crc=True), 2), 20)
    result = counts([broken + raw10_line(bad_crc=True, seed=1), raw10_line(bad_crc=True, seed=2)])
    assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)
    assert counts([broken + raw10_line(bad_crc=True, seed=1)], measuring=True).abort_cause == \
        model.ABORT_HEADER_ECC


def test_sync_error_drops_the_line_in_flight():
    line = raw10_line(groups=8, bad_crc=True)
    result = counts([line[:20], model.SYNC_ERROR, raw10_line(bad_crc=True, seed=1)])
    assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)


def test_line_beyond_frame_lines_is_not_compared():
    frame = [model.short_packet(0, model.DT_FRAME_START, 1), raw10_line(), raw10_line(seed=1),
             raw10_line(bad_crc=True, seed=2)]
    inside = counts(frame, measuring=True, frame_lines=2)
    assert (inside.crc_errors, inside.abort_cause) == (0, model.ABORT_LONG_FRAME)
    assert counts(frame, measuring=True, frame_lines=3).crc_errors == 1
    assert counts(frame, frame_lines=2).crc_errors == 1


def test_start_in_the_middle_of_a_bad_line():
    line = raw10_line(groups=20, bad_crc=True)
    in_flight = counts([model.Start(50), line])
    assert (in_flight.crc_errors, in_flight.abort_cause, in_flight.measuring) == (1, model.ABORT_NONE, True)
    later = counts([model.Start(50), line, raw10_line(bad_crc=True, seed=1)])
    assert (later.crc_errors, later.abort_cause) == (2, model.ABORT_PAYLOAD_CRC)
    # a start before the header is complete takes the line into the measurement
    early = counts([model.Start(3), line])
    assert (early.crc_errors, early.abort_cause) == (1, model.ABORT_PAYLOAD_CRC)


def test_soft_reset_clears_and_drops():
    line = raw10_line(groups=8, bad_crc=True)
    result = counts([line, line[:30], model.SOFT_RESET, line[30:], raw10_line(bad_crc=True, seed=1)])
    assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)


def test_count_in_the_clearing_cycle_is_kept():
    bad = raw10_line(bad_crc=True)
    last = len(bad) - 1
    for kind in (model.CLEAR, model.SOFT_RESET):
        assert counts([bad, model.ClearAt(last - 1, kind), bad]).crc_errors == (1 if kind == model.CLEAR else 0)
        assert counts([bad, model.ClearAt(last, kind), bad]).crc_errors == 1
        assert counts([bad, model.ClearAt(last, kind), bad, bad]).crc_errors == 2

    # the header's last byte makes the other two counts
    corrected = flip(raw10_line()[:4], 11) + raw10_line()[4:]
    other = raw10_line(vc=2)
    assert counts([corrected, model.ClearAt(3), corrected]).ecc_corrected == 1
    assert counts([corrected, model.ClearAt(2), corrected]).ecc_corrected == 1
    assert counts([corrected, model.ClearAt(4), corrected]).ecc_corrected == 0
    assert counts([other, model.ClearAt(3), other]).ignored_packets == 1
    assert counts([other, model.ClearAt(4), other]).ignored_packets == 0

    # only the counter that counts in that cycle reads 1
    corrected_bad = flip(bad[:4], 11) + bad[4:]
    result = counts([corrected_bad, model.ClearAt(last), corrected_bad])
    assert (result.ecc_corrected, result.ignored_packets, result.crc_errors) == (0, 0, 1)


def test_count_at_the_limit_in_the_clearing_cycle_reads_1():
    lines = [raw10_line(groups=1, bad_crc=True, seed=seed) for seed in range(32)]
    last = len(lines[31]) - 1
    assert counts(lines[:31] + [model.ClearAt(last), lines[31]]).crc_errors == 1
    others = [raw10_line(vc=1, seed=seed) for seed in range(256)]
    assert counts(others[:255] + [model.ClearAt(3), others[255]]).ignored_packets == 1


def test_link_counters_follow_the_measurement():
    frames = small_frames(12, seed=9)
    bursts = model.build_measurement_bytes(frames)
    bursts[3] = flip(bursts[3][:4], 13) + bursts[3][4:]
    bursts.insert(5, model.long_packet(2, model.DT_RAW10, bytes(20)))
    clean = counts(bursts, measuring=True, frame_lines=34)
    parsed = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34)
    assert (clean.frames, clean.measuring, clean.abort_cause) == (12, False, model.ABORT_NONE)
    assert (clean.ecc_corrected, clean.ignored_packets, clean.crc_errors) == \
        (parsed.ecc_corrected, parsed.ignored_packets, parsed.crc_errors) == (1, 1, 0)

    bursts[40] = flip(bursts[40], 8 * 30 + 1)
    bad = model.link_counters(bursts, vc=0, roi_row=1, frame_lines=34, measuring=True)
    parsed = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34)
    assert bad.abort_cause == parsed.abort_cause == model.ABORT_PAYLOAD_CRC
    assert bad.crc_errors == parsed.crc_errors == 1
    assert bad.frames == 1


# Burst end

def region_frame(roi_row=1):
    """A frame start and its first lines, the last three of them region lines from roi_row."""
    return [model.short_packet(0, model.DT_FRAME_START, 1)] + \
        [raw10_line(groups=34, seed=line) for line in range(roi_row + 3)]


def cut_counts(items, measuring=False, roi_row=1):
    return model.link_counters(items, vc=0, roi_row=roi_row, frame_lines=1023, measuring=measuring)


@pytest.mark.parametrize("gathered", [1, 2, 3])
def test_cut_header_counts_nothing(gathered):
    corrected = flip(raw10_line(vc=2)[:4], 11)
    for header in (raw10_line()[:4], corrected):
        result = cut_counts([raw10_line() + header[:gathered], raw10_line(bad_crc=True, seed=1)])
        assert (result.ecc_corrected, result.ignored_packets, result.crc_errors) == (0, 0, 1)
        inside = cut_counts([raw10_line() + header[:gathered], raw10_line(seed=1)], measuring=True)
        assert (inside.crc_errors, inside.abort_cause, inside.measuring) == (0, model.ABORT_NONE, True)


@pytest.mark.parametrize("kept", [4, 5, 20, 44, 45])
def test_cut_selected_line_counts_once_outside_a_measurement(kept):
    # 4 keeps the header alone, 44 the whole payload, 45 the first CRC byte
    line = raw10_line(groups=8)
    assert len(line) == 46
    result = cut_counts([line[:kept], raw10_line(vc=1)])
    assert (result.crc_errors, result.ignored_packets, result.abort_cause) == (1, 1, model.ABORT_NONE)
    assert cut_counts([line[:kept]]).crc_errors == 1


def test_cut_line_is_not_compared_again():
    line = raw10_line(groups=8, bad_crc=True)
    assert cut_counts([line[:30]]).crc_errors == 1
    assert cut_counts([line[:30], line[30:]]).crc_errors == 1


def test_cut_region_line_aborts_the_measurement():
    frame = region_frame()
    cut = frame[-1][:100]
    result = cut_counts(frame[:-1] + [cut], measuring=True)
    assert (result.crc_errors, result.abort_cause, result.measuring) == (1, model.ABORT_CUT_LINE, False)

    # the abort drops nothing, so the next burst's header counts
    result = cut_counts(frame[:-1] + [cut, raw10_line(vc=3)], measuring=True)
    assert (result.crc_errors, result.ignored_packets, result.abort_cause) == (1, 1, model.ABORT_CUT_LINE)
    result = cut_counts(frame[:-1] + [cut, flip(raw10_line(vc=3)[:4], 5) + raw10_line(vc=3)[4:]],
                        measuring=True)
    assert (result.ecc_corrected, result.ignored_packets) == (1, 1)


def test_cut_lines_that_are_no_region_lines_do_not_abort():
    frame = region_frame(roi_row=1)
    # line 0 lies above the region
    above = cut_counts(frame[:1] + [frame[1][:50]], measuring=True)
    assert (above.crc_errors, above.abort_cause, above.measuring) == (1, model.ABORT_NONE, True)
    # a selected line outside a frame
    outside = cut_counts([frame[1][:50]], measuring=True)
    assert (outside.crc_errors, outside.abort_cause, outside.measuring) == (1, model.ABORT_NONE, True)
    # a region line outside a measurement
    assert cut_counts(frame[:-1] + [frame[-1][:100]]).abort_cause == model.ABORT_NONE


def test_cut_packets_of_other_channels_and_types_count_their_header_only():
    for line in (raw10_line(vc=2, groups=20), raw10_line(groups=20, data_type=0x2A)):
        result = cut_counts([line[:60], raw10_line(bad_crc=True, seed=1)], measuring=True)
        assert (result.ignored_packets, result.crc_errors, result.abort_cause) == \
            (1, 1, model.ABORT_PAYLOAD_CRC)


def test_corrected_header_with_a_long_word_count_ends_at_the_burst_end():
    # bytes from the middle of a burst form a corrected header of another data type
    junk = flip(model.packet_header(0, 0x12, 4000), 3)
    frame = region_frame(roi_row=0)
    result = cut_counts([junk + bytes(30)] + frame, measuring=True)
    assert (result.ecc_corrected, result.ignored_packets, result.crc_errors) == (1, 1, 0)
    assert (result.abort_cause, result.measuring) == (model.ABORT_NONE, True)


def test_uncorrectable_junk_drops_to_the_burst_end():
    junk = flip(flip(model.packet_header(0, 0x12, 4000), 3), 17)
    result = cut_counts([junk + raw10_line(bad_crc=True), raw10_line(bad_crc=True, seed=1)])
    assert (result.crc_errors, result.ecc_corrected, result.ignored_packets) == (1, 0, 0)


def test_start_or_clear_ahead_of_the_burst_end():
    frame = region_frame()
    cut = frame[-1][:100]
    # a start after the cut line's header leaves the line out of the new measurement
    result = cut_counts(frame[:-1] + [model.Start(len(cut)), cut])
    assert (result.crc_errors, result.abort_cause, result.measuring) == (1, model.ABORT_NONE, True)
    # the cut counts after a clear in the gap, and a soft reset drops the line
    assert cut_counts([cut, model.CLEAR]).crc_errors == 1
    assert cut_counts([raw10_line(bad_crc=True), cut, model.SOFT_RESET]).crc_errors == 0
    # a sync error in the gap drops the line before the burst end
    assert cut_counts([cut, model.SYNC_ERROR]).crc_errors == 0


def test_cut_counts_saturate():
    cuts = [raw10_line(groups=4, seed=seed)[:20] for seed in range(33)]
    assert cut_counts(cuts[:31]).crc_errors == 31
    assert cut_counts(cuts).crc_errors == 31


def test_parse_cut_region_line():
    image = small_frames(1)[0]
    bursts = model.build_frame_bytes(image)
    bursts[10] = bursts[10][:90]
    result = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34, max_frames=1)
    assert (result.abort_cause, result.crc_errors, result.events[-1]) == \
        (model.ABORT_CUT_LINE, 1, ("abort", 10))


def test_parse_cut_packets_that_do_not_abort():
    image = small_frames(1)[0]
    bursts = model.build_frame_bytes(image)
    cut = [model.long_packet(2, model.DT_RAW10, bytes(40))[:25],
           bursts[5][:3],
           model.long_packet(0, model.DT_RAW10, bytes(40))[:44]]
    mixed = [cut[2]] + bursts[:1] + [cut[0]] + bursts[1:2] + [bursts[2] + cut[1]] + bursts[3:]
    result = model.parse_stream(mixed, vc=0, roi_col=0, roi_row=2, frame_lines=34, max_frames=1)
    assert (result.abort_cause, result.crc_errors, result.ignored_packets) == (model.ABORT_NONE, 1, 1)
    assert np.array_equal(result.frames[0], region_of(image, 0, 2))

    # a line above the region cut inside the frame counts as a line
    above = bursts[:1] + [bursts[1][:60]] + bursts[2:]
    result = model.parse_stream(above, vc=0, roi_col=0, roi_row=1, frame_lines=34, max_frames=1)
    assert (result.abort_cause, result.crc_errors) == (model.ABORT_NONE, 1)
    assert np.array_equal(result.frames[0], region_of(image, 0, 1))


def test_parse_and_link_counters_agree_on_cuts():
    frames = small_frames(12, seed=9)
    bursts = model.build_measurement_bytes(frames)
    bursts[1] = bursts[1][:70]
    bursts.insert(40, model.long_packet(1, model.DT_RAW10, bytes(60))[:30])
    link = model.link_counters(bursts, vc=0, roi_row=1, frame_lines=34, measuring=True)
    parsed = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34)
    assert link.frames == 12 and parsed.abort_cause == model.ABORT_NONE
    assert (link.crc_errors, link.ignored_packets) == (parsed.crc_errors, parsed.ignored_packets) == (1, 1)

    bursts[9] = bursts[9][:70]
    link = model.link_counters(bursts, vc=0, roi_row=1, frame_lines=34, measuring=True)
    parsed = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34)
    assert link.abort_cause == parsed.abort_cause == model.ABORT_CUT_LINE
    assert link.crc_errors == parsed.crc_errors == 2


# CORDIC

def test_cordic_angle_table():
    assert model.cordic_angles(18) == [2097152, 1238021, 654136, 332050, 166669, 83416, 41718,
                                       20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20]


def angle_error(phase, cosine, sine):
    expected = math.atan2(sine, cosine) / (2 * math.pi) * 65536
    return (phase - expected + 32768) % 65536 - 32768


def angle_bound(iterations, radius):
    # Truncation error grows as 1/radius because the inputs gain only two bits before the shifts.
    remaining = 65536 * math.atan(2.0 ** (1 - iterations)) / (2 * math.pi)
    return 2 + remaining + 16000 / radius


def cordic_gain(iterations):
    return math.prod(math.sqrt(1 + 4.0 ** -index) for index in range(iterations))


def random_vectors(count, low, high, seed):
    generator = np.random.default_rng(seed)
    angle = generator.uniform(0, 2 * math.pi, count)
    radius = generator.uniform(low, high, count)
    return (np.round(radius * np.cos(angle)).astype(np.int64),
            np.round(radius * np.sin(angle)).astype(np.int64))


def check_cordic(cosine, sine, iterations):
    phase, magnitude = model.cordic(cosine, sine, iterations)
    gain = cordic_gain(iterations)
    for p, m, c, s in zip(phase, magnitude, cosine, sine):
        radius = math.hypot(c, s)
        error = angle_error(int(p), int(c), int(s))
        assert abs(error) <= angle_bound(iterations, radius), (c, s, p)
        assert abs(int(m) - min(65535, gain * radius)) <= 4, (c, s, m)


def test_cordic_against_atan2_and_hypot():
    for low, high, seed in ((32, 256, 11), (256, 2048, 12), (2048, 32767, 13)):
        check_cordic(*random_vectors(3000, low, high, seed), 16)


def test_cordic_extremes():
    cosine = np.array([32767, -32768, 0, 0, -32768, 32767, 1023, -1023])
    sine = np.array([0, 0, 32767, -32768, -32768, 32767, 0, 0])
    check_cordic(cosine, sine, 16)
    phase, magnitude = model.cordic(cosine, sine, 16)
    assert list(phase[:4]) == [0, 32768, 16384, 49152]
    assert magnitude[4] == 65535


@pytest.mark.parametrize("iterations", range(12, 19))
def test_cordic_iterations(iterations):
    check_cordic(*random_vectors(500, 20000, 32767, iterations), iterations)


# Unwrap

def wrapped(position, periods, error=0.0):
    return np.round((periods * position + error) % 1.0 * 65536).astype(np.int64) % 65536


def test_unwrap_recovers_fine_phase():
    position = np.linspace(0.004, 0.996, 500)
    previous = None
    for periods in model.PERIODS:
        unwrapped, residual = model.unwrap(wrapped(position, periods), previous)
        previous = unwrapped
        assert np.all(np.abs(residual) <= 8 * 2)
    expected = np.round(position * (1 << 22))
    assert np.all(np.abs(unwrapped - expected) <= 1)


def test_unwrap_formula_example():
    # the prediction 0xFC000 lies 15.75 turns out, so a phase of 0x0100 belongs to order 16
    unwrapped, residual = model.unwrap(np.array([0x0100]), np.array([0x1F800]))
    assert unwrapped[0] == 0x100100
    assert residual[0] == 0x100100 - 0xFC000


def test_unwrap_disagreement_raises_residual():
    position = np.full(4, 0.3)
    coarse, _ = model.unwrap(wrapped(position, 1))
    errors = np.array([0.0, 0.1, 0.3, -0.3])
    _, residual = model.unwrap(wrapped(position, 8, errors), coarse)
    assert np.all(np.abs(np.abs(residual) - np.abs(errors) * 65536) <= 16)


def test_unwrap_order_below_zero_wraps():
    unwrapped, residual = model.unwrap(np.array([60000]), np.array([0]))
    assert residual[0] == 60000 - 65536
    assert unwrapped[0] == (1 << 22) + 60000 - 65536


# Heights and fitter

def test_heights_saturate():
    cal = [(0xFFFF << 16) | 0x7FFF, (1 << 16) | 0x8000, (512 << 16) | model.unsigned(-1000, 16)]
    height = model.heights(np.array([0x3FFFFF, 0, 0x20000]), cal)
    assert list(height) == [32767, -32768, 1024 - 1000]


def synthetic_row(left_edge, right_edge, left_line, right_line):
    columns = np.arange(128)
    valid = (columns <= left_edge) | (columns >= right_edge)
    height = np.where(columns <= left_edge, left_line[0] + left_line[1] * columns,
                      right_line[0] + right_line[1] * columns)
    return np.round(height).astype(np.int64), valid


def test_fitter_known_row():
    left_line, right_line = (400.0, 2.0), (-150.0, -3.0)
    height, valid = synthetic_row(60, 66, left_line, right_line)
    height[:52] = 9999
    result = model.fit_row(height, valid)
    assert (result.left_found, result.right_found, result.measured) == (True, True, True)
    assert (result.left, result.right, result.gap) == (60, 66, 5)
    centre = 63.0
    expected = (left_line[0] + left_line[1] * centre) - (right_line[0] + right_line[1] * centre)
    assert abs(result.flush - expected) <= 1
    assert result.word == (model.unsigned(result.flush, 16) << 16) | (5 << 8) | 0b111


def test_fitter_window_sum_exact():
    window = [3, 5, 8, 6, 9, 12, 10, 14]
    fit = np.polyfit(np.arange(8), window, 1)
    for distance in (-15, -9, 11, 20):
        value = model.window_value(window, distance)
        assert value == pytest.approx(672 * np.polyval(fit, (distance + 7) / 2), abs=1e-6)


def test_fitter_edge_rules():
    valid = np.ones(128, dtype=bool)
    assert model.fit_row(np.zeros(128), valid).word == 0

    # a flaw after fewer than 8 valid columns is not an edge
    valid[5] = False
    valid[40:44] = False
    valid[50] = False
    valid[56] = False
    result = model.fit_row(np.zeros(128), valid)
    assert (result.left, result.right, result.gap) == (39, 57, 17)

    # no 8 valid columns after the left edge
    valid[57:128:6] = False
    result = model.fit_row(np.zeros(128), valid)
    assert (result.left_found, result.right_found, result.word) == (True, False, 0b010)


def test_flush_saturates():
    height, valid = synthetic_row(60, 70, (30000.0, 0.0), (-30000.0, 0.0))
    assert model.fit_row(height, valid).flush == 32767


def test_means_floor():
    rows = [model.RowResult(True, True, gap=5, flush=-3),
            model.RowResult(True, True, gap=4, flush=2),
            model.RowResult(True, False),
            model.RowResult(True, True, gap=4, flush=0)]
    assert model.means(rows) == ((256 * 13) // 3, -1, 3)
    assert model.means([model.RowResult()]) == (0, 0, 0)


# Generated cases

@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    gen_cases.main(["--out", str(folder), "--quiet"])
    return folder


def test_cases_are_reproducible(regenerated):
    for name, scene in gen_cases.scenes().items():
        for file_name in CASE_FILES + (RETUNED_FILES if scene.retuned else ()):
            committed = ROOT / "tests" / "cases" / name / file_name
            assert committed.exists(), committed
            assert filecmp.cmp(committed, regenerated / name / file_name, shallow=False), committed


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    assert lines[0].startswith("//")
    return [int(line, 16) for line in lines[1:]]


def test_case_sizes(regenerated):
    for name in gen_cases.scenes():
        folder = regenerated / name
        setup = read_hex(folder / "setup.hex")
        width, lines = setup[0], setup[1]
        assert width % 4 == 0 and 136 <= width <= 144 and 34 <= lines <= 36
        assert len(read_hex(folder / "frames.hex")) == 12 * width * lines
        assert max(read_hex(folder / "frames.hex")) <= 1023
        assert len(read_hex(folder / "cal.hex")) == 128
        assert len(read_hex(folder / "rows.hex")) == 32
        assert len(read_hex(folder / "means.hex")) == 3
        assert len(read_hex(folder / "map.hex")) == 4096


def test_case_outcomes(regenerated):
    outcome = {name: read_hex(regenerated / name / "means.hex") for name in gen_cases.scenes()}
    assert outcome["workload"][2] >= 28
    assert outcome["second"][2] >= 28
    assert outcome["flat"] == [0, 0, 0]
    assert 16 <= outcome["thresholds"][2] < 32
    assert outcome["unaligned"] == outcome["workload"]
    for file_name in ("rows.hex", "map.hex"):
        assert read_hex(regenerated / "unaligned" / file_name) == \
            read_hex(regenerated / "workload" / file_name)


def test_retuned_calibration_moves_the_mean_flush(regenerated):
    # the bench tells the two calibrations apart by mean_flush alone
    for name, scene in gen_cases.scenes().items():
        if not scene.retuned:
            continue
        folder = regenerated / name
        plain = read_hex(folder / "cal.hex")
        retuned = read_hex(folder / "cal_retuned.hex")
        assert [column for column in range(128) if plain[column] != retuned[column]] == [scene.retuned[0]]
        assert read_hex(folder / "means.hex")[1] != read_hex(folder / "means_retuned.hex")[1]


def test_scene_heights_and_flags():
    scenes = gen_cases.scenes()
    for name in ("workload", "second", "flat"):
        scene = scenes[name]
        frames = gen_cases.render(scene)
        result = model.measure(frames, gen_cases.calibration_words(scene), scene.setup)
        residual_only = result.residual_flag & ~result.low_modulation_flag
        assert residual_only.sum() <= 4, name

        # interior pixels of a panel give the scene's own height
        rows, columns = np.mgrid[0:32, 0:128].astype(float)
        parts = gen_cases.surface(scene, rows, columns)
        cover, truth = parts[0][0], parts[0][1]
        flagged = result.low_modulation_flag | result.residual_flag
        interior = (cover == 1) & (columns < 40) & ~flagged
        assert interior.sum() > 1000, name
        assert np.abs(result.heights[interior] - truth[interior]).max() <= 4, name
