import pytest

import teaberry_model as tm
from streams import config_beat, readback_beat, slice_beats, weight_tile_beats


# scaling unit

@pytest.mark.parametrize("integer, exponent_sum, expected", [
    (1, 254, 0x3F800000),
    (-3, 254, 0xC0400000),
    (524287, 254, 0x48FFFFE0),
    (-(1 << 20), 254, 0xC9800000),
    (0, 300, 0x00000000),
    (65536, 111, 0x00000000),
    (131072, 111, 0x00800000),
    (-131072, 111, 0x80800000),
    (1, 381, 0x7F000000),
    (1, 382, 0x7F7FFFFF),
    (-1, 382, 0xFF7FFFFF),
    (5, 0, 0x00000000),
])
def test_scale(integer, exponent_sum, expected):
    assert tm.scale(integer, exponent_sum) == expected


# fp32 accumulation

@pytest.mark.parametrize("accumulator, value, expected", [
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33C00000, 0x3F800001),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0x00000000, 0xBF800000, 0xBF800000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x7F7FFFFF, 0xBF800000, 0x7F7FFFFF),
    (0xFF7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF),
    (0x3F800000, 0xFF7FFFFF, 0xFF7FFFFF),
    (0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    (0x7F7FFFFE, 0x73C00000, 0x7F7FFFFF),
    (0xFF7FFFFE, 0xF3C00000, 0xFF7FFFFF),
    (0x7F400000, 0x7F000000, 0x7F7FFFFF),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x00C00000, 0x00800000, 0x01200000),
    (0x40400000, 0xC0000000, 0x3F800000),
])
def test_accumulate(accumulator, value, expected):
    assert tm.accumulate(accumulator, value) == expected


# drain fixed point

@pytest.mark.parametrize("value, scale, expected", [
    (0x00000000, 0, 0),
    (0x3F800000, 254, 1),
    (0x3FC00000, 254, 1),
    (0xBFC00000, 254, -1),
    (0x3FC00000, 230, 25165824),
    (0x3F800000, 224, 1 << 30),
    (0x3F800000, 223, (1 << 31) - 1),
    (0xBF800000, 0, -((1 << 31) - 1)),
    (0x00800000, 128, 1),
    (0x3F800000, 300, 0),
])
def test_to_fixed(value, scale, expected):
    assert tm.to_fixed(value, scale) == expected


def test_floors():
    assert tm.row_floor(1, 300) == 5
    assert tm.row_floor(2, 100) == 10 << 28
    assert tm.row_floor(64, 0) == 1 << 34
    assert tm.column_floor(256, 1, 254) == 257
    assert tm.column_floor(16, 4, 120) == 68 << 8
    assert tm.column_floor(256, 1, 0) == 1 << 40


# checksum activation row

@pytest.mark.parametrize("rows, expected", [
    ([([1] * 8, 130), ([4] * 8, 128)], ([2] * 8, 130)),
    ([([5] * 8, 128), ([1] * 8, 130)], ([2] * 8, 130)),
    ([([-5] * 8, 128), ([0] * 8, 130)], ([-2] * 8, 130)),
    ([([100] * 8, 10), ([100] * 8, 10)], ([100] * 8, 11)),
    ([([-128] * 8, 7), ([-128] * 8, 7)], ([-128] * 8, 8)),
    ([([-65] * 8, 7), ([-64] * 8, 7)], ([-65] * 8, 8)),
    ([([-1] * 8, 0), ([0] * 8, 255)], ([-1] * 8, 255)),
    ([([3] * 8, 255), ([-1] * 8, 0)], ([2] * 8, 255)),
    ([([127] * 8, 255)] * 256, ([127] * 8, 263)),
])
def test_checksum_row(rows, expected):
    assert tm.checksum_row(rows) == expected


def test_flip_column_bit():
    assert tm.flip_column_bit(5, 20) == 5 - (1 << 20)
    assert tm.flip_column_bit(-1, 20) == (1 << 20) - 1
    assert tm.flip_column_bit(-4, 0) == -3
    assert tm.flip_column_bit(100, 3) == 108


# configuration packets

def readback(configuration, **fields):
    return tm.apply_packet(configuration, config_beat(readback=True, **fields)[2])


def test_reset_readback():
    word = readback(tm.Configuration())
    assert word == 256 | 1 << 16 | 256 << 32 | 262144 << 64


@pytest.mark.parametrize("depth, passes, accepted", [
    (1, 1, True),
    (256, 1, True),
    (4, 64, True),
    (16, 16, True),
    (5, 51, True),
    (7, 36, True),
    (3, 85, False),
    (0, 1, False),
    (257, 1, False),
    (4, 0, False),
    (1, 65, False),
    (129, 2, False),
    (86, 3, False),
])
def test_configuration_bounds(depth, passes, accepted):
    configuration = tm.Configuration()
    word = readback(configuration, depth=depth, passes=passes, apply=True, row_tolerance=7, column_tolerance=9)
    if accepted:
        assert word == depth | passes << 16 | 7 << 32 | 9 << 64
    else:
        assert word == 256 | 1 << 16 | 256 << 32 | 262144 << 64 | 1 << 96


def test_rejected_packet_still_arms():
    configuration = tm.Configuration()
    word = readback(configuration, depth=0, passes=1, apply=True, arm=True, inject_target=2, inject_bit=5)
    assert word >> 96 == 0x101
    assert configuration.armed == tm.Injection(0, False, False, 2, 5)


def test_rejected_count_saturates():
    configuration = tm.Configuration()
    for _ in range(300):
        tm.apply_packet(configuration, config_beat(depth=300, passes=1, apply=True)[2])
    assert configuration.rejected == 255


@pytest.mark.parametrize("target, bit, armed", [
    (0, 20, True),
    (0, 21, False),
    (4, 20, True),
    (5, 9, True),
    (6, 10, False),
    (7, 0, False),
])
def test_injection_ranges(target, bit, armed):
    configuration = tm.Configuration()
    tm.apply_packet(configuration, config_beat(arm=True, inject_target=1, inject_bit=1)[2])
    word = readback(configuration, arm=True, inject_target=target, inject_bit=bit)
    assert (word >> 104) & 1 == int(armed)


# whole block

UNIT_WEIGHTS = [[1, 2, 3, 4]] + [[0] * 4 for _ in range(7)]
UNIT_ROW = [1, 0, 0, 0, 0, 0, 0, 0]


def setup(depth, passes=1, **fields):
    return config_beat(depth=depth, passes=passes, apply=True, row_tolerance=256, column_tolerance=262144, **fields)


def unit_tile(depth=1, exponent=127):
    weights = weight_tile_beats(UNIT_WEIGHTS, 127)
    rows = slice_beats([(UNIT_ROW, exponent)] * depth)
    return weights, rows


def test_single_row():
    weights, rows = unit_tile()
    outcome = tm.run(rows, [setup(1)] + weights)
    assert outcome.results == [(1, 0, 0x40800000_40400000_40000000_3F800000)]
    assert outcome.faults == []
    assert outcome.tiles[0].scale == 254
    assert outcome.tiles[0].rows[0].difference == 0


def test_transient_injection():
    weights, rows = unit_tile(depth=2)
    packet = setup(2, arm=True, inject_row=1, inject_target=0, inject_bit=12)
    outcome = tm.run(rows, [packet] + weights)
    clean = 0x40800000_40400000_40000000_3F800000
    assert outcome.results == [(0, 0, clean), (1, tm.FLAG_RECOMPUTED, clean)]
    assert outcome.faults == [0x00010004]


def test_persistent_injection():
    weights, rows = unit_tile(depth=2)
    packet = config_beat(depth=2, passes=1, apply=True, row_tolerance=256, column_tolerance=100, arm=True,
                         inject_row=1, inject_persistent=True, inject_target=0, inject_bit=12)
    outcome = tm.run(rows, [packet] + weights)
    clean = 0x40800000_40400000_40000000_3F800000
    wrong = 0x40800000_40400000_40000000_45800800
    assert outcome.results == [(0, 0, clean), (1, tm.FLAG_RECOMPUTED | tm.FLAG_UNCORRECTABLE, wrong)]
    assert outcome.faults == [0x00010005, 0x00000012]


def test_low_bit_leaves_unflagged():
    weights, rows = unit_tile(depth=2)
    packet = setup(2, arm=True, inject_row=0, inject_target=1, inject_bit=0)
    outcome = tm.run(rows, [packet] + weights)
    assert outcome.results[0] == (0, 0, 0x40800000_40400000_40400000_3F800000)
    assert outcome.faults == []


def test_exponent_copy_b():
    weights, rows = unit_tile(depth=3)
    packet = setup(3, arm=True, inject_row=2, inject_target=6, inject_bit=4)
    outcome = tm.run(rows, [packet] + weights)
    assert outcome.results[2][1] == tm.FLAG_RECOMPUTED
    assert outcome.faults == [0x00020008]


def test_checksum_row_exponent():
    weights, rows = unit_tile(depth=2)
    packet = setup(2, arm=True, inject_checksum_row=True, inject_row=1, inject_target=5, inject_bit=1)
    outcome = tm.run(rows + rows, [packet] + weights + weights)
    assert [beat[1] for beat in outcome.results] == [0, 0, 0, 0]
    assert outcome.faults == [0x000001F2]


def test_data_columns_flush_checksum_column_does_not():
    weights = weight_tile_beats([[127] * 4 for _ in range(8)], 56)
    rows = slice_beats([([64] * 8, 56)])
    outcome = tm.run(rows, [setup(1)] + weights)
    tile = outcome.tiles[0]
    assert outcome.results == [(1, 0, 0)]
    assert tile.rows[0].values[4] == tm.scale(260096, 112)
    assert tile.rows[0].difference == -260096
    assert tile.row_limit == 5 << 16
    assert outcome.faults == []


def test_flush_after_accumulation():
    pass_zero = weight_tile_beats([[3] * 4] + [[0] * 4 for _ in range(7)], 0)
    pass_one = weight_tile_beats([[-1] * 4] + [[0] * 4 for _ in range(7)], 1)
    rows = slice_beats([(UNIT_ROW, 127)]) * 2
    outcome = tm.run(rows, [config_beat(depth=1, passes=2, apply=True, row_tolerance=0)] + pass_zero + pass_one)
    values = outcome.tiles[0].rows[0].values
    assert values == [0, 0, 0, 0, 0x01000000]
    assert outcome.tiles[0].scale == 128
    assert outcome.faults == []


# saturated rows

def test_injection_changes_a_saturated_row():
    weights = weight_tile_beats(UNIT_WEIGHTS, 255)
    rows = slice_beats([(UNIT_ROW, 255), (UNIT_ROW, 120)])
    packet = setup(2, arm=True, inject_row=0, inject_target=2, inject_bit=20)
    outcome = tm.run(rows, [packet] + weights)
    tile = outcome.tiles[0]
    assert tile.rows[0].values == [tm.FP32_MAX] * 5
    assert outcome.results[0] == (0, tm.FLAG_OVERFLOW | tm.FLAG_RECOMPUTED | tm.FLAG_UNCORRECTABLE,
                                  0x7F7FFFFF_7F7FFFFF_7F7FFFFF_7F7FFFFF)
    assert outcome.results[1][1] == 0
    assert outcome.faults == [tm.fault_record(tm.KIND_UNCORRECTABLE, 0, row=0, checksum=True)]
    assert not tile.column_checked


def saturating_tile(persistent):
    weights = weight_tile_beats([[100] * 4 for _ in range(8)], 236)
    rows = slice_beats([([40] * 8, 127)])
    packets = [
        config_beat(depth=1, passes=1, apply=True, row_tolerance=256, column_tolerance=0),
        config_beat(arm=True, inject_row=0, inject_persistent=persistent, inject_target=0, inject_bit=20),
    ]
    return tm.run(rows, packets + weights)


def test_injection_that_saturates_is_corrected():
    outcome = saturating_tile(persistent=False)
    tile = outcome.tiles[0]
    assert tile.scale == 363
    assert tile.rows[0].overflow is False
    assert tile.rows[0].recomputed
    assert outcome.results == [(1, tm.FLAG_RECOMPUTED, 0x7D7A0000_7D7A0000_7D7A0000_7D7A0000)]
    assert outcome.faults == [0x00000004]
    assert tile.column_checked
    assert tile.column_differences == [0] * 5


# The same saturated result twice cannot be told from a true overflow.
def test_persistent_injection_that_saturates_leaves_as_overflow():
    outcome = saturating_tile(persistent=True)
    tile = outcome.tiles[0]
    assert outcome.results == [(1, tm.FLAG_OVERFLOW | tm.FLAG_RECOMPUTED, 0x7D7A0000_7D7A0000_7D7A0000_FF7FFFFF)]
    assert outcome.faults == []
    assert tile.column_checked
    assert tile.column_differences == [None, 0, 0, 0, 0]


def test_checksum_column_saturates_alone():
    lowest = [[-128] * 4 for _ in range(8)]
    weights = weight_tile_beats(lowest, 182)
    rows = slice_beats([([-128] * 8, 182)])
    outcome = tm.run(rows, [setup(1)] + weights)
    tile = outcome.tiles[0]
    assert tile.rows[0].values == [0x7F000000] * 4 + [0x7F7FFFFF]
    assert tile.scale == 364
    assert outcome.results == [(1, tm.FLAG_OVERFLOW | tm.FLAG_RECOMPUTED, 0x7F000000_7F000000_7F000000_7F000000)]
    assert tile.rows[0].recomputed
    assert not tile.rows[0].uncorrectable
    assert tile.column_checked
    assert tile.column_differences == [0, 0, 0, 0, None]
    assert outcome.faults == []


def test_exponent_mark_on_a_saturated_row():
    lowest = [[-128] * 4 for _ in range(8)]
    weights = weight_tile_beats(lowest, 182)
    rows = slice_beats([([-128] * 8, 182)])
    outcome = tm.run(rows, [setup(1, arm=True, inject_target=6, inject_bit=0)] + weights)
    assert outcome.results[0][1] == tm.FLAG_OVERFLOW | tm.FLAG_RECOMPUTED
    assert outcome.faults == [tm.fault_record(tm.KIND_CORRECTED, 0, row=0, checksum=True, exponent=True)]


# bit 20 of checksum row column 1 is its sign, which saturates it and so drops the column from the check
@pytest.mark.parametrize("bit, faults", [
    (17, [tm.fault_record(tm.KIND_COLUMN, 0, columns=1 << 1)]),
    (20, []),
])
def test_column_check_beside_saturated_checksum_columns(bit, faults):
    lowest = [[-128] * 4 for _ in range(8)]
    weights = weight_tile_beats(lowest, 182)
    rows = slice_beats([([-128] * 8, 182), ([127] * 8, 182)])
    packet = config_beat(depth=2, passes=1, apply=True, row_tolerance=256, column_tolerance=0, arm=True,
                         inject_checksum_row=True, inject_target=1, inject_bit=bit)
    outcome = tm.run(rows, [packet] + weights)
    tile = outcome.tiles[0]
    assert [beat[1] for beat in outcome.results] == [tm.FLAG_OVERFLOW | tm.FLAG_RECOMPUTED] * 2
    assert tile.rows[1].values[tm.COLUMNS] == 0xFF7FFFFF
    assert tile.column_checked
    assert tile.column_differences[tm.COLUMNS] is None
    assert (tile.column_differences[1] is None) == (bit == 20)
    assert outcome.faults == faults


def test_saturated_checksum_row_value_drops_its_column():
    weights = weight_tile_beats([[100] * 4 for _ in range(8)], 200)
    rows = slice_beats([([100] * 8, 163), ([100] * 8, 163)])
    outcome = tm.run(rows, [setup(2)] + weights)
    tile = outcome.tiles[0]
    assert [beat[1] for beat in outcome.results] == [0, 0]
    assert tile.column_checked
    assert [difference is None for difference in tile.column_differences] == [False] * 4 + [True]
    assert outcome.faults == []


def test_readback_between_weight_beats():
    weights, rows = unit_tile(depth=1)
    packet = config_beat(depth=2, passes=1, apply=True, readback=True)
    second = weight_tile_beats(UNIT_WEIGHTS, 127)
    rows += slice_beats([(UNIT_ROW, 127)] * 2)
    outcome = tm.run(rows, [setup(1)] + weights[:1] + [packet] + weights[1:] + second)
    assert [beat[1] for beat in outcome.results] == [0, tm.FLAG_READBACK, 0, 0]
    assert outcome.results[1][2] & 0x1FF == 2
    assert [tile.depth for tile in outcome.tiles] == [1, 2]


def test_weight_framing():
    weights = weight_tile_beats(UNIT_WEIGHTS, 127, lasts=(1, 0, 1))
    rows = slice_beats([(UNIT_ROW, 127)])
    outcome = tm.run(rows * 2, [setup(1)] + weights + weight_tile_beats(UNIT_WEIGHTS, 127))
    assert [beat[1] for beat in outcome.results] == [tm.FLAG_FRAMING, 0]


def test_activation_framing_late():
    weights, _ = unit_tile()
    packet = setup(2)
    rows = slice_beats([(UNIT_ROW, 127)] * 2, last_rows=set()) + slice_beats([(UNIT_ROW, 127)] * 2, {0, 1})
    outcome = tm.run(rows, [packet] + weights + weights)
    assert [beat[1] for beat in outcome.results] == [tm.FLAG_FRAMING] * 4


def test_tile_number_in_records():
    weights, rows = unit_tile(depth=2)
    packets = [readback_beat(), config_beat(arm=True, inject_row=0, inject_target=3, inject_bit=15)]
    outcome = tm.run(rows * 3, [setup(2)] + weights + weights + packets + weights)
    assert outcome.faults == [0x02000004]


# read-back requests while a tile takes its weight tiles

def with_packets(beats, inserts):
    """beats with the packets of inserts[i] placed ahead of beat i (len(beats) for after the last)."""
    stream = []
    for index in range(len(beats) + 1):
        stream += inserts.get(index, [])
        if index < len(beats):
            stream.append(beats[index])
    return stream


def readback_words(outcome):
    return [data for _, user, data in outcome.results if user == tm.FLAG_READBACK]


def dropped_count(word):
    return tm.field_of(word, 112, 8)


def test_fourth_request_after_first_beat_dropped():
    weights, rows = unit_tile()
    stream = [setup(1)] + with_packets(weights, {1: [readback_beat()] * 5})
    outcome = tm.run(rows, stream)
    assert outcome.dropped == [5, 6]
    assert [beat[1] for beat in outcome.results] == [0] + [tm.FLAG_READBACK] * 3
    assert [dropped_count(word) for word in readback_words(outcome)] == [0, 0, 0]


def test_requests_counted_across_the_beats_of_every_weight_tile():
    weights, _ = unit_tile()
    beats = weights * 3
    rows = slice_beats([(UNIT_ROW, 127)]) * 3
    inserts = {1: [readback_beat()], 3: [readback_beat()], 5: [readback_beat()], 8: [readback_beat()] * 2}
    outcome = tm.run(rows, [setup(1, passes=3)] + with_packets(beats, inserts))
    assert len(outcome.dropped) == 2
    assert len(readback_words(outcome)) == 3


def test_request_after_last_beat_waits():
    weights, rows = unit_tile()
    stream = [setup(1)] + with_packets(weights, {2: [readback_beat()] * 3, 3: [readback_beat()] * 4})
    stream += [readback_beat()]
    outcome = tm.run(rows, stream)
    assert outcome.dropped == []
    assert [beat[1] for beat in outcome.results] == [0] + [tm.FLAG_READBACK] * 8


def test_requests_before_first_beat_do_not_count():
    weights, rows = unit_tile()
    stream = [setup(1)] + [readback_beat()] * 6 + with_packets(weights, {1: [readback_beat()] * 3})
    outcome = tm.run(rows, stream)
    assert outcome.dropped == []
    assert len(readback_words(outcome)) == 9


def test_count_starts_again_with_each_tile():
    weights, rows = unit_tile()
    first = with_packets(weights, {2: [readback_beat()] * 4})
    second = with_packets(weights, {1: [readback_beat()] * 4})
    outcome = tm.run(rows * 2, [setup(1)] + first + second + [readback_beat()])
    assert len(outcome.dropped) == 2
    assert [dropped_count(word) for word in readback_words(outcome)] == [0, 0, 0, 1, 1, 1, 2]


def test_dropped_request_still_applies_and_arms():
    weights, rows = unit_tile(depth=2)
    change = config_beat(depth=2, passes=1, apply=True, readback=True, row_tolerance=256, column_tolerance=262144,
                         arm=True, inject_row=1, inject_target=0, inject_bit=12)
    bad = config_beat(depth=0, passes=1, apply=True, readback=True)
    stream = [setup(1)] + with_packets(weights, {1: [readback_beat()] * 3 + [change, bad]})
    stream += weights + [readback_beat()]
    rows = slice_beats([(UNIT_ROW, 127)]) + rows
    outcome = tm.run(rows, stream)
    assert len(outcome.dropped) == 2
    assert [tile.depth for tile in outcome.tiles] == [1, 2]
    assert outcome.faults == [0x01010004]
    word = readback_words(outcome)[-1]
    assert dropped_count(word) == 2
    assert tm.field_of(word, 96, 8) == 1
    assert tm.field_of(word, 0, 9) == 2


def test_dropped_count_saturates():
    weights, rows = unit_tile()
    stream = [setup(1)] + with_packets(weights, {2: [readback_beat()] * 300}) + [readback_beat()]
    outcome = tm.run(rows, stream)
    assert len(outcome.dropped) == 297
    word = readback_words(outcome)[-1]
    assert dropped_count(word) == 255
    assert word >> 120 == 0


def test_dropped_count_bits():
    configuration = tm.Configuration(dropped=0xA5)
    word = configuration.readback_word()
    assert word == 256 | 1 << 16 | 256 << 32 | 262144 << 64 | 0xA5 << 112
    assert tm.apply_packet(configuration, readback_beat()[2], drop=True) is None
    assert configuration.dropped == 0xA6
