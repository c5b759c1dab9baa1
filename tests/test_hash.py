# Hash mode model tests

import random

import pytest

from model import spu_model as spu


def make_tuple(key, row):
    return (key << 32) | row


def direct_parity(word):
    parity = 0
    for bit in range(32):
        parity ^= (word >> bit) & 1
    return parity


def direct_id(key, masks):
    return sum(direct_parity(key & mask) << bit for bit, mask in enumerate(masks))


def radix_masks(shift):
    return tuple((1 << (shift + bit)) & spu.WORD_MASK for bit in range(4))


# ID function

@pytest.mark.parametrize("bit", range(4))
def test_one_bit_mask_equals_radix_bit(bit):
    rng = random.Random(bit)
    for shift in range(32):
        masks = [0] * 4
        masks[bit] = (1 << (shift + bit)) & spu.WORD_MASK
        for _ in range(50):
            tup = make_tuple(rng.getrandbits(32), rng.getrandbits(32))
            radix_bit = (spu.tuple_id(tup, shift) >> bit) & 1
            assert spu.hash_id(tup, masks) == radix_bit << bit


def test_one_bit_masks_equal_radix_at_every_shift():
    rng = random.Random(2)
    for shift in range(32):
        for _ in range(50):
            tup = make_tuple(rng.getrandbits(32), rng.getrandbits(32))
            assert spu.hash_id(tup, radix_masks(shift)) == spu.tuple_id(tup, shift)


def test_zero_masks_give_id_zero():
    rng = random.Random(3)
    for _ in range(200):
        assert spu.hash_id(make_tuple(rng.getrandbits(32), rng.getrandbits(32)), (0, 0, 0, 0)) == 0
    assert spu.hash_id(make_tuple(spu.WORD_MASK, spu.WORD_MASK), (0, 0, 0, 0)) == 0


@pytest.mark.parametrize("bit", range(4))
def test_zero_mask_clears_its_bit_only(bit):
    masks = [spu.WORD_MASK] * 4
    masks[bit] = 0
    assert spu.hash_id(make_tuple(0x0000_0001, 0), masks) == 0xF & ~(1 << bit)


def test_random_masks_against_direct_parity():
    rng = random.Random(4)
    for _ in range(2000):
        masks = tuple(rng.getrandbits(32) for _ in range(4))
        key = rng.getrandbits(32)
        assert spu.hash_id(make_tuple(key, rng.getrandbits(32)), masks) == direct_id(key, masks)


def test_hash_ignores_row_bits():
    masks = (spu.WORD_MASK,) * 4
    assert spu.hash_id(make_tuple(0, spu.WORD_MASK), masks) == 0
    assert spu.hash_id(make_tuple(1, 0), masks) == 0xF


def test_hash_is_linear_in_the_key():
    rng = random.Random(5)
    masks = tuple(rng.getrandbits(32) for _ in range(4))
    for _ in range(500):
        first, second = rng.getrandbits(32), rng.getrandbits(32)
        combined = spu.hash_id(make_tuple(first ^ second, 0), masks)
        assert combined == spu.hash_id(make_tuple(first, 0), masks) ^ spu.hash_id(make_tuple(second, 0), masks)


def test_independent_masks_reach_every_partition():
    masks = (0x0000_00FF, 0x0000_FF00, 0x00FF_0000, 0xFF00_0000)
    rng = random.Random(6)
    counts = [0] * 16
    for _ in range(16000):
        counts[spu.hash_id(make_tuple(rng.getrandbits(32), 0), masks)] += 1
    assert all(800 < count < 1200 for count in counts)


def test_bad_masks_are_refused():
    with pytest.raises(ValueError):
        spu.hash_id(0, (0, 0, 0))
    with pytest.raises(ValueError):
        spu.hash_id(0, (0, 0, 0, 1 << 32))
    with pytest.raises(ValueError):
        spu.LaneModel().apply(0, True, (0, -1, 0, 0))


# Passes in hash mode

def test_hash_pass_keeps_arrival_order_per_partition():
    rng = random.Random(7)
    masks = tuple(rng.getrandbits(32) for _ in range(4))
    lane = spu.LaneModel()
    lane.apply(0, True, masks)
    tuples = [make_tuple(rng.getrandbits(32), row) for row in range(400)]
    for start in range(0, 400, 4):
        lane.half_beat(tuples[start:start + 4], start == 396, apply=start == 0)
    assert lane.config_of_pass == [spu.LaneConfig(0, True, masks)]
    lines = lane.passes[0]
    assert sorted(t for partition_lines in lines.values() for line in partition_lines for t in line) == sorted(tuples)
    for partition, partition_lines in lines.items():
        run = [t for t in tuples if direct_id(t >> 32, masks) == partition]
        assert [t for line in partition_lines for t in line] == run
        assert all(len(line) == 8 for line in partition_lines[:-1])


def test_radix_default_ignores_masks():
    lane = spu.LaneModel()
    lane.apply(4, False, (spu.WORD_MASK,) * 4)
    lane.half_beat([make_tuple(0x21, 0)], True, apply=True)
    assert lane.passes == [{2: [[make_tuple(0x21, 0)]]}]
    assert lane.config_of_pass[0].hash_mode is False


# Masks and mode at the apply

def test_masks_change_at_marked_pass_end():
    first = (0x1, 0x2, 0x4, 0x8)
    second = (0x10, 0x20, 0x40, 0x80)
    key = 0x0000_00A5
    lane = spu.LaneModel()
    lane.apply(0, True, first)
    lane.half_beat([make_tuple(key, 0)], False, apply=True)

    # Capture new masks in mid-pass; the running pass keeps the old ones
    lane.apply(0, True, second)
    lane.half_beat([make_tuple(key, 1)], True, apply=True)
    lane.half_beat([make_tuple(key, 2)], True)
    lane.half_beat([make_tuple(key, 3)], True, apply=True)
    assert [config.masks for config in lane.config_of_pass] == [first, first, second]
    assert [list(p) for p in lane.passes] == [[0x5], [0x5], [0xA]]


def test_mode_switches_with_the_same_apply():
    lane = spu.LaneModel()
    key = 0x0000_0F30
    lane.half_beat([make_tuple(key, 0)], True)
    lane.apply(8, True, (0x100, 0x200, 0x400, 0x800))
    lane.half_beat([make_tuple(key, 1)], True, apply=True)
    lane.apply(4, False, (0, 0, 0, 0))
    lane.half_beat([make_tuple(key, 2)], True, apply=True)
    assert [list(p) for p in lane.passes] == [[0x0], [0xF], [0x3]]
    assert lane.shift_of_pass == [0, 8, 4]


def test_last_capture_before_marked_pass_wins():
    lane = spu.LaneModel()
    lane.apply(0, True, (0x1, 0, 0, 0))
    lane.apply(0, True, (0, 0x1, 0, 0))
    lane.half_beat([make_tuple(1, 0)], True, apply=True)
    assert list(lane.passes[0]) == [0x2]


def test_pair_switches_masks_on_one_beat():
    rng = random.Random(8)
    top = spu.TopModel(revision="final")
    choices = [(False, (0, 0, 0, 0))] + [(True, tuple(rng.getrandbits(32) for _ in range(4))) for _ in range(3)]
    for _ in range(3000):
        roll = rng.random()
        if roll < 0.05 and not any(top.lane_mark):
            hash_mode, masks = rng.choice(choices)
            for node in range(1, 9):
                top.ring_write(node, spu.ADDRESS_MODE, int(hash_mode))
                for address, mask in zip(spu.ADDRESS_MASKS, masks):
                    top.ring_write(node, address, mask)
                top.ring_apply(node - 1)
        elif roll < 0.08:
            top.apply_returned()
        else:
            count = rng.choice([0, 1, 4, 5, 8])
            keys = [rng.getrandbits(32) for _ in range(count)]
            tuples = [make_tuple(key, k) for k, key in enumerate(keys)]
            top.beat(rng.randrange(4), tuples + [0] * (8 - count), spu.packed_tkeep(count), rng.random() < 0.2)
    for stream in range(4):
        low, high = top.lanes[2 * stream], top.lanes[2 * stream + 1]
        assert len(low.passes) == len(high.passes) > 10
        assert low.config_of_pass == high.config_of_pass
        assert len(set(low.config_of_pass)) > 1


# Ring registers

def test_final_registers_reset_and_read_back():
    top = spu.TopModel(revision="final")
    for node in range(1, 9):
        assert top.ring_read(node, spu.ADDRESS_MODE) == 0
        assert all(top.ring_read(node, address) == 0 for address in spu.ADDRESS_MASKS)
    top.ring_write(3, spu.ADDRESS_MODE, 0xFFFF_FFFF)
    top.ring_write(3, 0x08, 0x1234_5678)
    top.ring_write(3, 0x0B, 0x1_8000_0001)
    assert top.ring_read(3, spu.ADDRESS_MODE) == 1
    assert top.ring_read(3, 0x08) == 0x1234_5678
    assert top.ring_read(3, 0x0B) == 0x8000_0001
    assert top.ring_read(3, 0x09) == 0 and top.ring_read(3, 0x0A) == 0
    assert all(top.ring_read(3, address) == 0 for address in (0x04, 0x05, 0x06, 0x07, 0x0C))
    assert top.ring_read(4, 0x08) == 0


def test_base_revision_ignores_final_addresses():
    top = spu.TopModel()
    top.ring_write(2, spu.ADDRESS_MODE, 1)
    top.ring_write(2, 0x08, spu.WORD_MASK)
    assert top.ring_read(2, spu.ADDRESS_MODE) == 0
    assert top.ring_read(2, 0x08) == 0
    top.ring_apply(1)
    assert top.ring_read(2, spu.ADDRESS_LANE_STATUS) == 0
    assert top.ring_read(2, spu.ADDRESS_REVISION) == 0
    top.ring_apply(1)
    top.apply_returned()
    top.beat(0, [make_tuple(0x3, 0)] * 8, spu.packed_tkeep(8), True)
    assert top.lanes[1].config_of_pass[0].hash_mode is False


def test_bad_revision_is_refused():
    with pytest.raises(ValueError):
        spu.TopModel(revision="hash")


def test_read_back_shows_held_not_applied_values():
    top = spu.TopModel(revision="final")
    top.ring_write(1, spu.ADDRESS_MODE, 1)
    top.ring_write(1, 0x08, 0x2)
    top.beat(0, [make_tuple(0x1, 0)] * 8, spu.packed_tkeep(1), True)
    assert top.ring_read(1, spu.ADDRESS_MODE) == 1
    assert top.ring_read(1, 0x08) == 0x2
    assert top.lanes[0].passes == [{1: [[make_tuple(0x1, 0)]]}]
    assert top.lanes[0].config_of_pass[0].hash_mode is False


# Resets alone

def hash_setup(top, lane, masks):
    node = lane + 1
    top.ring_write(node, spu.ADDRESS_MODE, 1)
    for address, mask in zip(spu.ADDRESS_MASKS, masks):
        top.ring_write(node, address, mask)
    top.ring_apply(lane)
    top.apply_returned()


def test_core_reset_returns_to_radix_shift_zero():
    top = spu.TopModel(revision="final")
    hash_setup(top, 0, (0x10, 0x20, 0x40, 0x80))
    top.beat(0, [make_tuple(0xF0, 0)] * 8, spu.packed_tkeep(1), True)
    top.core_reset()

    # A mark after the reset commits the reset pending copy, not the ring's
    top.apply_returned()
    top.beat(0, [make_tuple(0xF0, 1)] * 8, spu.packed_tkeep(1), True)
    assert [list(p) for p in top.lanes[0].passes] == [[0xF], [0x0]]
    assert top.lanes[0].config_of_pass[1] == spu.CORE_RESET_CONFIG

    # Ring registers keep their values, and the next apply takes them all
    assert top.ring_read(1, spu.ADDRESS_MODE) == 1
    assert top.ring_read(1, 0x0B) == 0x80
    top.ring_apply(0)
    top.apply_returned()
    top.beat(0, [make_tuple(0xF0, 2)] * 8, spu.packed_tkeep(1), True)
    assert list(top.lanes[0].passes[2]) == [0xF]


def test_core_reset_clears_pending_masks_and_mode():
    lane = spu.LaneModel()
    lane.apply(0, True, (spu.WORD_MASK,) * 4)
    lane.core_reset()
    lane.half_beat([make_tuple(0x1, 0)], True, apply=True)
    assert lane.config_of_pass == [spu.CORE_RESET_CONFIG]
    assert list(lane.passes[0]) == [0x1]


def test_stale_masks_are_never_used():
    with pytest.raises(ValueError):
        spu.LaneConfig(0, True, None).tuple_id(0)


def test_ring_reset_keeps_core_masks():
    top = spu.TopModel(revision="final")
    hash_setup(top, 4, (0x1, 0x1, 0x1, 0x1))
    top.beat(2, [make_tuple(0x1, 0)] * 8, spu.packed_tkeep(1), True)

    # A capture before the ring reset is still committed by its mark
    top.ring_write(5, 0x08, 0x2)
    top.ring_apply(4)
    top.apply_returned()
    top.ring_reset()
    assert top.ring_read(5, spu.ADDRESS_MODE) == 0
    assert all(top.ring_read(5, address) == 0 for address in spu.ADDRESS_MASKS)
    top.beat(2, [make_tuple(0x1, 1)] * 8, spu.packed_tkeep(1), True)
    top.beat(2, [make_tuple(0x2, 2)] * 8, spu.packed_tkeep(1), True)
    assert [list(p) for p in top.lanes[4].passes] == [[0xF], [0xE], [0x1]]

    # An apply after the ring reset captures the reset registers, which is radix shift 0
    top.ring_apply(4)
    top.apply_returned()
    top.beat(2, [make_tuple(0x2, 3)] * 8, spu.packed_tkeep(1), True)
    assert list(top.lanes[4].passes[3]) == [0x2]
    assert top.lanes[4].config_of_pass[3] == spu.LaneConfig()


# Read-only registers

def test_revision_tells_the_revisions_apart():
    final = spu.TopModel(revision="final")
    base = spu.TopModel()
    for node in range(1, 9):
        assert final.ring_read(node, spu.ADDRESS_REVISION) == spu.REVISION_FINAL != 0
        assert base.ring_read(node, spu.ADDRESS_REVISION) == 0
    assert final.ring_read(0, spu.ADDRESS_REVISION) == 0


def test_read_only_registers_ignore_writes():
    top = spu.TopModel(revision="final")
    top.ring_write(4, spu.ADDRESS_LANE_STATUS, spu.WORD_MASK)
    top.ring_write(4, spu.ADDRESS_REVISION, 0)
    assert top.ring_read(4, spu.ADDRESS_LANE_STATUS) == 0
    assert top.ring_read(4, spu.ADDRESS_REVISION) == spu.REVISION_FINAL
    assert top.ring_read(4, spu.ADDRESS_MODE) == 0
    assert all(top.ring_read(4, address) == 0 for address in spu.ADDRESS_MASKS)


def test_revision_read_leaves_hash_mode_alone():
    masks = (0x10, 0x20, 0x40, 0x80)
    top = spu.TopModel(revision="final")
    hash_setup(top, 0, masks)
    top.beat(0, [make_tuple(0xF0, 0)] * 8, spu.packed_tkeep(1), True)

    # Read the revision, then apply a changed mask alone: hash mode stays
    assert top.ring_read(1, spu.ADDRESS_REVISION) == spu.REVISION_FINAL
    top.ring_write(1, 0x08, 0x1)
    top.ring_apply(0)
    top.apply_returned()
    top.beat(0, [make_tuple(0xF1, 1)] * 8, spu.packed_tkeep(1), True)
    assert [config.hash_mode for config in top.lanes[0].config_of_pass] == [True, True]
    assert top.lanes[0].config_of_pass[1].masks == (0x1, 0x20, 0x40, 0x80)
    assert list(top.lanes[0].passes[1]) == [0xF]


@pytest.mark.parametrize("address", (0x05, 0x1F, 0x21, 0x37, 0x3C))
def test_base_bench_addresses_stay_unused(address):
    top = spu.TopModel(revision="final")
    top.ring_write(1, address, spu.WORD_MASK)
    assert top.ring_read(1, address) == 0
    assert [top.ring_read(1, register) for register in (spu.ADDRESS_SHIFT, spu.ADDRESS_MODE, *spu.ADDRESS_MASKS)] == [0] * 6
    top.ring_apply(0)
    top.apply_returned()
    top.beat(0, [make_tuple(0x5, 0)] * 8, spu.packed_tkeep(1), True)
    assert top.lanes[0].config_of_pass == [spu.LaneConfig()]


# Pending flag

def pending(top, lane):
    return top.ring_read(lane + 1, spu.ADDRESS_LANE_STATUS) & spu.STATUS_PENDING


def test_pending_flag_from_capture_to_commit():
    top = spu.TopModel(revision="final")
    assert pending(top, 0) == 0
    hash_setup(top, 0, (0x1, 0x2, 0x4, 0x8))
    assert pending(top, 0) == 1

    # An empty half beat without last passes the mark on and commits nothing
    top.beat(0, [0] * 8, 0, False)
    assert pending(top, 0) == 1
    top.beat(0, [make_tuple(0x3, 0)] * 8, spu.packed_tkeep(1), False)
    assert pending(top, 0) == 0 and pending(top, 1) == 0

    # A capture in mid-pass stays pending until the next marked pass
    top.ring_apply(0)
    top.beat(0, [make_tuple(0x3, 1)] * 8, spu.packed_tkeep(1), True)
    top.beat(0, [make_tuple(0x3, 2)] * 8, spu.packed_tkeep(1), True)
    assert pending(top, 0) == 1
    top.apply_returned()
    top.beat(0, [make_tuple(0x3, 3)] * 8, spu.packed_tkeep(1), True)
    assert pending(top, 0) == 0


def test_pending_flag_through_each_reset():
    top = spu.TopModel(revision="final")
    hash_setup(top, 2, (0x1, 0x2, 0x4, 0x8))
    top.ring_reset()
    assert pending(top, 2) == 1
    top.core_reset()
    assert pending(top, 2) == 0


# Held-back lane of a pair

def run_pass(top, stream, key, rows, last=True):
    tuples = [make_tuple(key, row) for row in rows]
    top.beat(stream, tuples + [0] * (8 - len(tuples)), spu.packed_tkeep(len(tuples)), last)


def broadcast(top, shift, hash_mode, masks):
    for node in range(1, 9):
        top.ring_write(node, spu.ADDRESS_SHIFT, shift)
        top.ring_write(node, spu.ADDRESS_MODE, int(hash_mode))
        for address, mask in zip(spu.ADDRESS_MASKS, masks):
            top.ring_write(node, address, mask)
    for lane in range(8):
        top.ring_apply(lane)
    top.apply_returned()


def held_pair_case(wait_for_pending):
    masks = (0x1, 0x3, 0x7, 0xF)
    top = spu.TopModel(revision="final")

    # Apply A in pass P; lane 3 is then held back while the slice takes TLAST
    # of P and the marked first beat of P+1
    run_pass(top, 1, 0x12, range(8), last=False)
    broadcast(top, 0, True, masks)
    top.hold_lane(3)
    run_pass(top, 1, 0x12, range(8, 16))
    run_pass(top, 1, 0x12, range(16, 24), last=False)
    assert (pending(top, 2), pending(top, 3)) == (0, 1)

    # Apply B once both lanes show A committed, or at once
    if wait_for_pending:
        top.hold_lane(3, False)
        assert (pending(top, 2), pending(top, 3)) == (0, 0)
    broadcast(top, 4, False, (0, 0, 0, 0))
    top.hold_lane(3, False)
    run_pass(top, 1, 0x12, range(24, 32))
    run_pass(top, 1, 0x12, range(32, 40))
    return top


def test_second_apply_before_pending_clears_splits_the_pair():
    top = held_pair_case(wait_for_pending=False)
    low, high = top.lanes[2], top.lanes[3]
    assert low.config_of_pass[1] != high.config_of_pass[1]
    assert low.config_of_pass[1].hash_mode and not high.config_of_pass[1].hash_mode
    assert list(low.passes[1]) == [0xE] and list(high.passes[1]) == [0x1]


def test_second_apply_after_pending_clears_keeps_the_pair():
    top = held_pair_case(wait_for_pending=True)
    low, high = top.lanes[2], top.lanes[3]
    assert low.config_of_pass == high.config_of_pass
    assert [config.hash_mode for config in low.config_of_pass] == [False, True, False]
    assert low.config_of_pass[2].shift == 4
    assert [list(lines) for lines in high.passes] == [[0x2], [0xE], [0x1]]


def test_held_lane_takes_its_half_beats_in_order():
    rng = random.Random(9)
    held = spu.TopModel(revision="final")
    free = spu.TopModel(revision="final")
    for top in (held, free):
        broadcast(top, 0, True, (0x11, 0x22, 0x44, 0x88))
    held.hold_lane(5)
    for _ in range(200):
        count = rng.choice([0, 3, 4, 8])
        tuples = [make_tuple(rng.getrandbits(32), row) for row in range(count)]
        last = rng.random() < 0.2
        for top in (held, free):
            top.beat(2, tuples + [0] * (8 - count), spu.packed_tkeep(count), last)
    assert held.lanes[5].passes == [] or len(held.lanes[5].passes) < len(free.lanes[5].passes)
    held.hold_lane(5, False)
    assert held.lanes[5].passes == free.lanes[5].passes
    assert held.lanes[5].config_of_pass == free.lanes[5].config_of_pass


def test_core_reset_drops_waiting_half_beats():
    top = spu.TopModel(revision="final")
    top.hold_lane(1)
    run_pass(top, 0, 0x1, range(8))
    top.core_reset()
    top.hold_lane(1, False)
    assert top.lanes[1].passes == [] and len(top.lanes[0].passes) == 1


# Ring reset during a broadcast apply

def ring_reset_case(broadcast_after_reset):
    masks = (0x1, 0x3, 0x7, 0xF)
    top = spu.TopModel(revision="final")
    for node in range(1, 9):
        top.ring_write(node, spu.ADDRESS_MODE, 1)
        for address, mask in zip(spu.ADDRESS_MASKS, masks):
            top.ring_write(node, address, mask)

    # The frame reaches lanes 0 to 2, then the ring reset drops it
    for lane in range(3):
        top.ring_apply(lane)
    top.ring_reset()
    assert [pending(top, lane) for lane in range(8)] == [1, 1, 1, 0, 0, 0, 0, 0]

    if broadcast_after_reset:
        broadcast(top, 0, False, (0, 0, 0, 0))
    top.ring_write(6, spu.ADDRESS_SHIFT, 8)
    top.ring_apply(5)
    top.apply_returned()
    run_pass(top, 1, 0x10, range(8))
    run_pass(top, 0, 0x10, range(8))
    return top


def test_ring_reset_leaves_captured_copies_pending():
    top = ring_reset_case(broadcast_after_reset=False)
    assert top.lanes[2].config_of_pass[0].hash_mode
    assert not top.lanes[3].config_of_pass[0].hash_mode
    assert top.lanes[0].config_of_pass[0].hash_mode and top.lanes[1].config_of_pass[0].hash_mode
    assert top.ring_read(3, spu.ADDRESS_MODE) == 0


def test_broadcast_apply_after_ring_reset_brings_lanes_together():
    top = ring_reset_case(broadcast_after_reset=True)
    configs = [top.lanes[lane].config_of_pass[0] for lane in range(4)]
    assert configs == [spu.LaneConfig()] * 4
    assert all(pending(top, lane) == 0 for lane in range(4))
