# Partitioning model tests

import random

import pytest

from model import spu_model as spu


def make_tuple(key, row):
    return (key << 32) | row


# Partition rules

def test_id_from_low_key_bits():
    assert spu.tuple_id(make_tuple(0x0000_000B, 0xFFFF_FFFF), 0) == 0xB


def test_id_ignores_row_bits():
    for shift in range(32):
        assert spu.tuple_id(make_tuple(0, 0xFFFF_FFFF), shift) == 0


def test_id_field_moves_with_shift():
    key = 0x8765_4321
    for shift in range(29):
        assert spu.tuple_id(make_tuple(key, 0), shift) == (key >> shift) & 0xF


def test_id_upper_bits_read_zero():
    key = 0xF000_0000
    assert spu.tuple_id(make_tuple(key, 0), 28) == 0xF
    assert spu.tuple_id(make_tuple(key, 0), 29) == 0x7
    assert spu.tuple_id(make_tuple(key, 0), 30) == 0x3
    assert spu.tuple_id(make_tuple(key, 0), 31) == 0x1


def test_shift_out_of_range_is_refused():
    with pytest.raises(ValueError):
        spu.tuple_id(0, 32)
    with pytest.raises(ValueError):
        spu.LaneModel().apply(-1)


# TKEEP rules

@pytest.mark.parametrize("count", range(9))
def test_packed_beats(count):
    assert spu.beat_count(spu.packed_tkeep(count)) == (count, True)


@pytest.mark.parametrize("tkeep, expected", [
    (0x0000_0000_0000_000F, (0, False)),
    (0x0000_0000_0000_FF00, (0, False)),
    (0x0000_0000_00FF_00FF, (1, False)),
    (0x0000_0000_7FFF_FFFF, (3, False)),
    (0xFF00_0000_FFFF_FFFF, (4, False)),
    (0xFFFF_FFFF_FFFF_FFFE, (0, False)),
    (0x7FFF_FFFF_FFFF_FFFF, (7, False)),
])
def test_unpacked_beats(tkeep, expected):
    assert spu.beat_count(tkeep) == expected


def test_tkeep_wider_than_64_bits_is_refused():
    with pytest.raises(ValueError):
        spu.beat_count(1 << 64)


@pytest.mark.parametrize("count", range(9))
def test_split_beat(count):
    tuples = list(range(100, 108))
    low, high = spu.split_beat(tuples, count)
    assert low == tuples[:min(count, 4)]
    assert high == tuples[4:max(count, 4)]


def test_unpacked_beat_drops_after_gap_and_sets_status():
    top = spu.TopModel()
    tuples = [make_tuple(k, k) for k in range(8)]
    top.beat(2, tuples, 0xFFFF_0000_FFFF_FFFF, True)
    assert top.status == 0b0100
    assert top.lanes[4].passes == [{k: [[tuples[k]]] for k in range(4)}]
    assert top.lanes[5].passes == [{}]

    # Keep the flag sticky over later packed beats
    top.beat(2, tuples, spu.packed_tkeep(8), True)
    assert top.status == 0b0100


def test_empty_beat_without_tlast_has_no_effect():
    top = spu.TopModel()
    top.beat(0, [0] * 8, 0, False)
    assert top.status == 0
    assert top.lanes[0].passes == [] and top.lanes[0].open_tuples == []


def test_empty_beat_with_tlast_ends_pass_in_both_lanes():
    top = spu.TopModel()
    top.beat(1, [make_tuple(3, k) for k in range(8)], spu.packed_tkeep(5), False)
    top.beat(1, [0] * 8, 0, True)
    assert top.lanes[2].passes == [{3: [[make_tuple(3, k) for k in range(4)]]}]
    assert top.lanes[3].passes == [{3: [[make_tuple(3, 4)]]}]
    assert all(not top.lanes[k].passes for k in (0, 1, 4, 5, 6, 7))


# Lines and partial lines

def test_lines_keep_arrival_order_per_partition():
    tuples = [make_tuple(k % 3, k) for k in range(40)]
    lines = spu.pass_lines(tuples, 0)
    assert sorted(lines) == [0, 1, 2]
    for partition, partition_lines in lines.items():
        run = [t for t in tuples if (t >> 32) % 16 == partition]
        assert [t for line in partition_lines for t in line] == run
        assert all(len(line) == 8 for line in partition_lines[:-1])
        assert 1 <= len(partition_lines[-1]) <= 8


def test_line_count_per_run_length():
    for length in range(1, 34):
        lines = spu.pass_lines([make_tuple(9, k) for k in range(length)], 0)
        assert [len(line) for line in lines[9]] == [8] * (length // 8) + ([length % 8] if length % 8 else [])


def test_random_pass_against_direct_count():
    rng = random.Random(11)
    tuples = [make_tuple(rng.getrandbits(32), k) for k in range(3000)]
    shift = 7
    lines = spu.pass_lines(tuples, shift)
    flat = sorted(t for partition_lines in lines.values() for line in partition_lines for t in line)
    assert flat == sorted(tuples)
    for partition, partition_lines in lines.items():
        assert all(spu.tuple_id(t, shift) == partition for line in partition_lines for t in line)
        rows = [t & 0xFFFF_FFFF for line in partition_lines for t in line]
        assert rows == sorted(rows)


# Pass framing

def feed(lane, tuples, last, chunk=4):
    for start in range(0, max(len(tuples), 1), chunk):
        part = tuples[start:start + chunk]
        lane.half_beat(part, last and start + chunk >= len(tuples))


def test_each_pass_starts_new_lines():
    lane = spu.LaneModel()
    first = [make_tuple(5, k) for k in range(13)]
    second = [make_tuple(5, 100 + k) for k in range(3)]
    feed(lane, first, True)
    feed(lane, second, True)
    assert lane.passes == [{5: [first[:8], first[8:]]}, {5: [second]}]


def test_empty_pass_from_count_zero_last():
    lane = spu.LaneModel()
    lane.half_beat([], True)
    lane.half_beat([], False)
    lane.half_beat([], True)
    assert lane.passes == [{}, {}]
    assert lane.shift_of_pass == [0, 0]


def test_oversized_half_beat_is_refused():
    with pytest.raises(ValueError):
        spu.LaneModel().half_beat([0] * 5, False)


def test_batch_value_is_checked():
    with pytest.raises(ValueError):
        spu.LaneModel(batch=6)


# Apply marks

def test_apply_mid_pass_waits_for_next_marked_pass():
    lane = spu.LaneModel()
    tuples = [make_tuple(0x21, k) for k in range(4)]
    lane.half_beat(tuples, False)
    lane.half_beat(tuples, False)
    lane.apply(4)
    lane.half_beat(tuples, True)
    lane.half_beat(tuples, True, apply=True)
    assert lane.shift_of_pass == [0, 4]
    assert list(lane.passes[0]) == [1] and list(lane.passes[1]) == [2]


def test_apply_before_first_pass_after_reset():
    lane = spu.LaneModel()
    lane.apply(8)
    lane.half_beat([make_tuple(0x300, 0)], True, apply=True)
    assert lane.shift_of_pass == [8]


def test_last_apply_between_passes_wins():
    lane = spu.LaneModel()
    lane.half_beat([], True)
    lane.apply(4)
    lane.apply(12)
    lane.half_beat([], True, apply=True)
    assert lane.shift_of_pass == [0, 12]


def test_unmarked_pass_keeps_applied_copy():
    lane = spu.LaneModel()
    lane.apply(4)
    lane.half_beat([make_tuple(0x12, 0)], True)
    lane.half_beat([make_tuple(0x12, 1)], True)
    lane.half_beat([make_tuple(0x12, 2)], True, apply=True)
    lane.half_beat([make_tuple(0x12, 3)], True)
    assert lane.shift_of_pass == [0, 0, 4, 4]
    assert [list(p) for p in lane.passes] == [[2], [2], [1], [1]]


@pytest.mark.parametrize("marked", [1, 2, 3])
def test_mark_after_first_half_beat_has_no_effect(marked):
    lane = spu.LaneModel()
    lane.apply(4)
    for index in range(4):
        lane.half_beat([make_tuple(0x12, index)], index == 3, apply=index == marked)
    assert lane.shift_of_pass == [0]


def test_mark_on_empty_half_beat_without_last_has_no_effect():
    lane = spu.LaneModel()
    lane.apply(4)
    lane.half_beat([], False, apply=True)
    lane.half_beat([make_tuple(0x12, 0)], True)
    assert lane.shift_of_pass == [0]


def test_marked_empty_pass_switches_for_later_passes():
    lane = spu.LaneModel()
    lane.apply(4)
    lane.half_beat([], True, apply=True)
    lane.half_beat([make_tuple(0x12, 0)], True)
    assert lane.shift_of_pass == [4, 4]
    assert lane.passes == [{}, {1: [[make_tuple(0x12, 0)]]}]


@pytest.mark.parametrize("count", [1, 2, 3, 4])
def test_marked_short_first_half_beat_switches(count):
    lane = spu.LaneModel()
    lane.apply(4)
    lane.half_beat([make_tuple(0x12, k) for k in range(count)], False, apply=True)
    lane.half_beat([make_tuple(0x12, 9)], True)
    assert lane.shift_of_pass == [4]


def test_core_reset_clears_pending_copy():
    lane = spu.LaneModel()
    lane.apply(4)
    lane.core_reset()
    lane.half_beat([make_tuple(0x12, 0)], True, apply=True)
    assert lane.shift_of_pass == [0]


def test_first_half_beat_after_core_reset_takes_mark():
    lane = spu.LaneModel()
    lane.half_beat([make_tuple(0x12, 0)], False)
    lane.core_reset()
    lane.apply(4)
    lane.half_beat([make_tuple(0x12, 1)], True, apply=True)
    assert lane.shift_of_pass == [4]


def top_beat(top, stream, keys, last=False):
    tuples = [make_tuple(key, k) for k, key in enumerate(keys)]
    top.beat(stream, tuples + [0] * (8 - len(tuples)), spu.packed_tkeep(len(tuples)), last)


def test_returned_apply_marks_next_pass_of_every_stream():
    top = spu.TopModel()
    top_beat(top, 0, [0x12] * 8)
    for lane in range(8):
        top.apply(lane, 4)
    top.apply_returned()

    # Stream 0 finishes its pass on the old field, the others switch at once
    top_beat(top, 0, [0x12] * 8, last=True)
    top_beat(top, 0, [0x12] * 8, last=True)
    for stream in range(1, 4):
        top_beat(top, stream, [0x12] * 8, last=True)
    assert top.lanes[0].shift_of_pass == [0, 4]
    assert top.lanes[1].shift_of_pass == [0, 4]
    for lane in range(2, 8):
        assert top.lanes[lane].shift_of_pass == [4]


@pytest.mark.parametrize("count", [0, 1, 4])
def test_mark_moves_on_to_next_half_beat_of_each_lane(count):
    top = spu.TopModel()
    top.apply(2, 4)
    top.apply(3, 4)
    top.apply_returned()
    top_beat(top, 1, [0x12] * count, last=count == 0)
    top_beat(top, 1, [0x12] * 8, last=True)
    passes = 2 if count == 0 else 1
    assert top.lanes[2].shift_of_pass == [4] * passes
    assert top.lanes[3].shift_of_pass == [4] * passes


def test_beat_without_effect_keeps_mark():
    top = spu.TopModel()
    top.apply(6, 8)
    top.apply(7, 8)
    top.apply_returned()
    top.beat(3, [0] * 8, 0, False)
    top_beat(top, 3, [0x300] * 8, last=True)
    assert top.lanes[6].shift_of_pass == [8]
    assert top.lanes[7].shift_of_pass == [8]


def test_empty_beat_starts_pass_before_return():
    top = spu.TopModel()
    top.apply(6, 8)
    top.apply(7, 8)
    top.beat(3, [0] * 8, 0, False)
    top.apply_returned()
    top_beat(top, 3, [0x300] * 8, last=True)
    top_beat(top, 3, [0x300] * 8, last=True)
    assert top.lanes[6].shift_of_pass == [0, 8]
    assert top.lanes[7].shift_of_pass == [0, 8]


def test_core_reset_clears_unused_mark():
    top = spu.TopModel()
    top.apply_returned()
    top.core_reset()
    top.apply(0, 4)
    top_beat(top, 0, [0x12] * 8, last=True)
    assert top.lanes[0].shift_of_pass == [0]


def test_pair_shares_field_in_every_pass():
    rng = random.Random(5)
    top = spu.TopModel()
    for _ in range(3000):
        roll = rng.random()
        # Capture only while no moved mark waits in a lane, since a capture
        # between the two half beats of one mark would split the pair
        if roll < 0.05 and not any(top.lane_mark):
            shift = rng.choice([0, 4, 8])
            for lane in range(8):
                top.apply(lane, shift)
        elif roll < 0.08:
            top.apply_returned()
        elif roll < 0.09:
            top.core_reset()
        else:
            count = rng.choice([0, 1, 3, 4, 5, 8])
            top_beat(top, rng.randrange(4), [rng.getrandbits(32) for _ in range(count)],
                     last=rng.random() < 0.2)
    for stream in range(4):
        low, high = top.lanes[2 * stream], top.lanes[2 * stream + 1]
        assert len(low.passes) == len(high.passes) > 10
        assert low.shift_of_pass == high.shift_of_pass
        assert len(set(low.shift_of_pass)) > 1


# Resets alone

def test_core_reset_drops_open_pass_and_config():
    top = spu.TopModel()
    top.apply(0, 4)
    top.apply_returned()
    top.beat(0, [make_tuple(0x10, k) for k in range(8)], spu.packed_tkeep(8), True)
    top.beat(0, [make_tuple(0x10, k) for k in range(8)], spu.packed_tkeep(3), False)
    top.beat(0, [0] * 8, 0x0F, False)
    assert top.status == 1
    top.core_reset()
    assert top.status == 0
    top.beat(0, [make_tuple(0x10, 50 + k) for k in range(8)], spu.packed_tkeep(2), True)
    assert top.lanes[0].shift_of_pass == [4, 0]
    assert top.lanes[0].passes[1] == {0: [[make_tuple(0x10, 50), make_tuple(0x10, 51)]]}


def test_ring_reset_keeps_applied_and_pending():
    top = spu.TopModel()
    top.apply(3, 8)
    top.apply_returned()
    top.beat(1, [make_tuple(0x100, k) for k in range(8)], spu.packed_tkeep(8), False)
    top.beat(1, [make_tuple(0x100, k) for k in range(8)], spu.packed_tkeep(8), False)
    top.apply(3, 12)
    top.apply_returned()
    top.ring_reset()
    top.beat(1, [make_tuple(0x100, k) for k in range(8)], spu.packed_tkeep(8), True)
    top.beat(1, [make_tuple(0x100, k) for k in range(8)], spu.packed_tkeep(8), True)
    assert top.lanes[3].shift_of_pass == [8, 12]
    assert top.lanes[2].shift_of_pass == [0, 0]


def test_pair_pass_lists_both_lanes():
    top = spu.TopModel()
    tuples = [make_tuple(k % 2, k) for k in range(8)]
    top.beat(3, tuples, spu.packed_tkeep(8), True)
    assert sorted(top.pair_pass(3, 0)) == sorted([
        (6, 0, [tuples[0], tuples[2]]), (6, 1, [tuples[1], tuples[3]]),
        (7, 0, [tuples[4], tuples[6]]), (7, 1, [tuples[5], tuples[7]]),
    ])


def test_pack_and_unpack_round_trip():
    tuples = [random.Random(3).getrandbits(64) for _ in range(8)]
    assert spu.unpack_tuples(spu.pack_tuples(tuples), 8) == tuples


# Ring registers

def test_ring_registers_and_reset_values():
    top = spu.TopModel()
    assert top.ring_read(0, 0x00) == 0x42535055
    assert top.ring_read(0, 0x01) == 0
    assert top.ring_read(0, 0x02) == 0
    assert top.ring_read(0, 0x07) == 0
    top.ring_write(0, 0x00, 0)
    top.ring_write(0, 0x02, 0x1234_5678)
    top.ring_write(5, 0x00, 0xFFFF_FFE3)
    top.ring_write(5, 0x01, 7)
    assert top.ring_read(0, 0x00) == 0x42535055
    assert top.ring_read(0, 0x02) == 0x1234_5678
    assert top.ring_read(5, 0x00) == 0x03
    assert top.ring_read(5, 0x01) == 0


def test_ring_apply_captures_held_shift():
    top = spu.TopModel()
    top.ring_write(1, 0x00, 20)
    top.ring_apply(0)
    top.apply_returned()
    top.ring_write(1, 0x00, 24)
    top.beat(0, [make_tuple(0x00F0_0000, 0)] * 8, spu.packed_tkeep(1), True)
    assert top.lanes[0].shift_of_pass == [20]
    assert top.lanes[0].passes == [{0xF: [[make_tuple(0x00F0_0000, 0)]]}]


def test_core_reset_keeps_ring_registers():
    top = spu.TopModel()
    top.ring_write(0, 0x02, 0x55)
    top.ring_write(8, 0x00, 9)
    top.beat(3, [0] * 8, 0x1, False)
    top.core_reset()
    assert top.ring_read(0, 0x02) == 0x55
    assert top.ring_read(8, 0x00) == 9
    assert top.ring_read(0, 0x01) == 0


def test_ring_reset_clears_ring_registers_only():
    top = spu.TopModel()
    top.ring_write(0, 0x02, 0x55)
    top.ring_write(3, 0x00, 9)
    top.ring_apply(2)
    top.apply_returned()
    top.beat(1, [0] * 8, 0x1, False)
    top.ring_reset()
    assert top.ring_read(0, 0x02) == 0
    assert top.ring_read(3, 0x00) == 0
    assert top.ring_read(0, 0x01) == 0b0010
    top.beat(1, [make_tuple(0x200, 0)] * 8, spu.packed_tkeep(1), True)
    assert top.lanes[2].shift_of_pass == [9]
