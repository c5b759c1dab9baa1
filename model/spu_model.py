# Bimini-SPU partitioning model

from dataclasses import dataclass

PARTITIONS = 16
LINE_SLOTS = 8
HALF_BEAT_TUPLES = 4
BEAT_TUPLES = 8
STREAMS = 4
LANES = 8
BATCH_SIZES = (4, 8, 16)
SHIFT_RESET = 0
TUPLE_MASK = (1 << 64) - 1

IDENT = 0x42535055
ADDRESS_IDENT = 0x00
ADDRESS_STATUS = 0x01
ADDRESS_SCRATCH = 0x02
ADDRESS_SHIFT = 0x00

# final revision lane registers
REVISIONS = ("base", "final")
ADDRESS_MODE = 0x01
ADDRESS_LANE_STATUS = 0x02
ADDRESS_REVISION = 0x03
ADDRESS_MASKS = (0x08, 0x09, 0x0A, 0x0B)
MODE_HASH = 0x1
STATUS_PENDING = 0x1
REVISION_FINAL = 0x1
HASH_MASKS = 4
WORD_MASK = 0xFFFF_FFFF


def _check_shift(shift):
    if not 0 <= shift <= 31:
        raise ValueError(f"shift {shift} outside 0 to 31")


def _check_masks(masks):
    if masks is None:
        raise ValueError("hash mode without loaded masks")
    if len(masks) != HASH_MASKS or not all(0 <= mask <= WORD_MASK for mask in masks):
        raise ValueError(f"masks {masks} are not four 32-bit values")


def tuple_id(tup: int, shift: int) -> int:
    _check_shift(shift)
    key = (tup >> 32) & 0xFFFF_FFFF
    return (key >> shift) & 0xF


def hash_id(tup: int, masks) -> int:
    _check_masks(masks)
    key = (tup >> 32) & WORD_MASK

    # ID bit n is the parity of the key under mask n
    partition = 0
    for bit, mask in enumerate(masks):
        partition |= (bin(key & mask).count("1") & 1) << bit
    return partition


@dataclass(frozen=True)
class LaneConfig:
    shift: int = SHIFT_RESET
    hash_mode: bool = False
    masks: tuple | None = (0,) * HASH_MASKS

    def tuple_id(self, tup: int) -> int:
        if self.hash_mode:
            return hash_id(tup, self.masks)
        return tuple_id(tup, self.shift)


# A core reset leaves the core's mask copies as they were. Radix mode never reads
# them and the next apply overwrites them, so the model holds no value there.
CORE_RESET_CONFIG = LaneConfig(masks=None)


def beat_count(tkeep: int) -> tuple[int, bool]:
    if not 0 <= tkeep < 1 << 64:
        raise ValueError(f"tkeep {tkeep:#x} is not a 64-bit value")

    # Count whole tuples from tuple 0 up
    count = 0
    while count < BEAT_TUPLES and (tkeep >> (8 * count)) & 0xFF == 0xFF:
        count += 1

    packed = tkeep == (1 << (8 * count)) - 1
    return count, packed


def split_beat(tuples: list[int], count: int) -> tuple[list[int], list[int]]:
    if not 0 <= count <= BEAT_TUPLES or len(tuples) < count:
        raise ValueError(f"count {count} does not fit {len(tuples)} tuples")
    low = list(tuples[:min(count, HALF_BEAT_TUPLES)])
    high = list(tuples[HALF_BEAT_TUPLES:count])
    return low, high


def pass_lines(tuples: list[int], shift: int, masks=None) -> dict[int, list[list[int]]]:
    _check_shift(shift)
    config = LaneConfig(shift) if masks is None else LaneConfig(shift, True, tuple(masks))

    # Group by partition in arrival order
    runs = {}
    for tup in tuples:
        runs.setdefault(config.tuple_id(tup), []).append(tup)

    # Cut each run into lines from slot 0
    return {
        partition: [run[start:start + LINE_SLOTS] for start in range(0, len(run), LINE_SLOTS)]
        for partition, run in sorted(runs.items())
    }


def unpack_tuples(data: int, count: int) -> list[int]:
    return [(data >> (64 * k)) & TUPLE_MASK for k in range(count)]


def pack_tuples(tuples: list[int]) -> int:
    data = 0
    for k, tup in enumerate(tuples):
        data |= (tup & TUPLE_MASK) << (64 * k)
    return data


def packed_tkeep(count: int) -> int:
    return (1 << (8 * count)) - 1


class LaneModel:
    def __init__(self, batch: int = 8):
        if batch not in BATCH_SIZES:
            raise ValueError(f"BATCH {batch} is not one of {BATCH_SIZES}")
        self.batch = batch
        self.passes = []
        self.shift_of_pass = []
        self.config_of_pass = []
        self.core_reset()

    def core_reset(self):
        self.pending = CORE_RESET_CONFIG
        self.applied = CORE_RESET_CONFIG
        self.pending_flag = False
        self.open_tuples = []
        self.started = False

    def apply(self, shift, hash_mode=False, masks=(0,) * HASH_MASKS):
        _check_shift(shift)
        _check_masks(masks)
        self.pending = LaneConfig(shift, bool(hash_mode), tuple(masks))
        self.pending_flag = True

    def half_beat(self, tuples, last, apply=False):
        tuples = list(tuples)
        if len(tuples) > HALF_BEAT_TUPLES:
            raise ValueError(f"half beat of {len(tuples)} tuples")

        # Drop an empty half beat that ends nothing, with its apply mark
        if not tuples and not last:
            return

        # Take the pending shift when the first half beat of a pass is marked
        if not self.started:
            if apply:
                self.applied = self.pending
                self.pending_flag = False
            self.started = True

        self.open_tuples.extend(tuples)
        if last:
            masks = self.applied.masks if self.applied.hash_mode else None
            self.passes.append(pass_lines(self.open_tuples, self.applied.shift, masks))
            self.shift_of_pass.append(self.applied.shift)
            self.config_of_pass.append(self.applied)
            self.open_tuples = []
            self.started = False


class TopModel:
    def __init__(self, batch: int = 8, revision: str = "base"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.revision = revision
        self.lanes = [LaneModel(batch) for _ in range(LANES)]
        self.held = [False] * LANES
        self.waiting = [[] for _ in range(LANES)]
        self.status = 0
        self.clear_marks()
        self.ring_reset()

    def clear_marks(self):
        self.stream_mark = [False] * STREAMS
        self.lane_mark = [False] * LANES
        self.stream_open = [False] * STREAMS

    def beat(self, stream, tdata_tuples, tkeep, tlast):
        if not 0 <= stream < STREAMS:
            raise ValueError(f"stream {stream} outside 0 to {STREAMS - 1}")
        count, packed = beat_count(tkeep)
        if not packed:
            self.status |= 1 << stream

        # Hand a stream's mark to both lanes on the first beat of its next pass,
        # which is the first beat taken after TLAST, whatever its TKEEP
        if not self.stream_open[stream] and self.stream_mark[stream]:
            self.lane_mark[2 * stream] = True
            self.lane_mark[2 * stream + 1] = True
            self.stream_mark[stream] = False
        self.stream_open[stream] = not tlast

        # Move a lane's mark on to the next half beat that reaches that lane
        low, high = split_beat(tdata_tuples, count)
        for lane, tuples in ((2 * stream, low), (2 * stream + 1, high)):
            mark = self.lane_mark[lane] and (bool(tuples) or tlast)
            if mark:
                self.lane_mark[lane] = False
            self.waiting[lane].append((tuples, tlast, mark))
            self.deliver(lane)

    def hold_lane(self, lane, held=True):
        # A held lane forms no batch, as when a full partition holds it back,
        # and its half beats wait in order with their marks
        self.held[lane] = held
        self.deliver(lane)

    def deliver(self, lane):
        while self.waiting[lane] and not self.held[lane]:
            self.lanes[lane].half_beat(*self.waiting[lane].pop(0))

    def apply_returned(self):
        # An apply frame came back unrefused: mark the next pass of every stream
        self.stream_mark = [True] * STREAMS

    def apply(self, lane, shift, hash_mode=False, masks=(0,) * HASH_MASKS):
        self.lanes[lane].apply(shift, hash_mode, masks)

    def core_reset(self):
        self.status = 0
        self.clear_marks()
        self.waiting = [[] for _ in range(LANES)]
        for lane in self.lanes:
            lane.core_reset()

    def ring_reset(self):
        # Clear the ring registers only, since a ring reset captures nothing
        self.scratch = 0
        self.ring_shift = [SHIFT_RESET] * LANES
        self.ring_mode = [0] * LANES
        self.ring_masks = [[0] * HASH_MASKS for _ in range(LANES)]

    def ring_write(self, node, address, data):
        final = self.revision == "final"
        if node == 0 and address == ADDRESS_SCRATCH:
            self.scratch = data & 0xFFFF_FFFF
        elif node > 0 and address == ADDRESS_SHIFT:
            self.ring_shift[node - 1] = data & 0x1F
        elif node > 0 and final and address == ADDRESS_MODE:
            self.ring_mode[node - 1] = data & MODE_HASH
        elif node > 0 and final and address in ADDRESS_MASKS:
            self.ring_masks[node - 1][ADDRESS_MASKS.index(address)] = data & WORD_MASK

    def ring_read(self, node, address):
        if node == 0:
            return {ADDRESS_IDENT: IDENT, ADDRESS_STATUS: self.status, ADDRESS_SCRATCH: self.scratch}.get(address, 0)
        lane = node - 1
        final = self.revision == "final"
        if address == ADDRESS_SHIFT:
            return self.ring_shift[lane]
        if final and address == ADDRESS_MODE:
            return self.ring_mode[lane]
        if final and address == ADDRESS_LANE_STATUS:
            return STATUS_PENDING if self.lanes[lane].pending_flag else 0
        if final and address == ADDRESS_REVISION:
            return REVISION_FINAL
        if final and address in ADDRESS_MASKS:
            return self.ring_masks[lane][ADDRESS_MASKS.index(address)]
        return 0

    def ring_apply(self, lane):
        self.lanes[lane].apply(self.ring_shift[lane], self.ring_mode[lane] == MODE_HASH, self.ring_masks[lane])

    def pair_pass(self, stream, index):
        lines = []
        for lane in (2 * stream, 2 * stream + 1):
            for partition, partition_lines in self.lanes[lane].passes[index].items():
                lines.extend((lane, partition, line) for line in partition_lines)
        return lines
