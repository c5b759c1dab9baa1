# Bimini-SPU partitioning model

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


def _check_shift(shift):
    if not 0 <= shift <= 31:
        raise ValueError(f"shift {shift} outside 0 to 31")


def tuple_id(tup: int, shift: int) -> int:
    _check_shift(shift)
    key = (tup >> 32) & 0xFFFF_FFFF
    return (key >> shift) & 0xF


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


def pass_lines(tuples: list[int], shift: int) -> dict[int, list[list[int]]]:
    _check_shift(shift)

    # Group by partition in arrival order
    runs = {}
    for tup in tuples:
        runs.setdefault(tuple_id(tup, shift), []).append(tup)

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
        self.core_reset()

    def core_reset(self):
        self.pending = SHIFT_RESET
        self.applied = SHIFT_RESET
        self.open_tuples = []
        self.forming = 0
        self.started = False

    def apply(self, shift):
        _check_shift(shift)
        self.pending = shift

    def half_beat(self, tuples, last):
        tuples = list(tuples)
        if len(tuples) > HALF_BEAT_TUPLES:
            raise ValueError(f"half beat of {len(tuples)} tuples")

        # Drop an empty half beat that ends nothing
        if not tuples and not last:
            return

        self.open_tuples.extend(tuples)
        self.forming += 1

        # Close the batch when full, short or last
        if last or len(tuples) < HALF_BEAT_TUPLES or self.forming == self.batch // HALF_BEAT_TUPLES:
            self._close_batch()

        if last:
            self.passes.append(pass_lines(self.open_tuples, self.applied))
            self.shift_of_pass.append(self.applied)
            self.open_tuples = []
            self.started = False

    def _close_batch(self):
        # Take the pending shift when the first batch of a pass is formed
        if not self.started:
            self.applied = self.pending
            self.started = True
        self.forming = 0


class TopModel:
    def __init__(self, batch: int = 8):
        self.lanes = [LaneModel(batch) for _ in range(LANES)]
        self.status = 0
        self.ring_reset()

    def beat(self, stream, tdata_tuples, tkeep, tlast):
        if not 0 <= stream < STREAMS:
            raise ValueError(f"stream {stream} outside 0 to {STREAMS - 1}")
        count, packed = beat_count(tkeep)
        if not packed:
            self.status |= 1 << stream
        low, high = split_beat(tdata_tuples, count)
        self.lanes[2 * stream].half_beat(low, tlast)
        self.lanes[2 * stream + 1].half_beat(high, tlast)

    def apply(self, lane, shift):
        self.lanes[lane].apply(shift)

    def core_reset(self):
        self.status = 0
        for lane in self.lanes:
            lane.core_reset()

    def ring_reset(self):
        # Clear the ring registers only, since a ring reset captures nothing
        self.scratch = 0
        self.ring_shift = [SHIFT_RESET] * LANES

    def ring_write(self, node, address, data):
        if node == 0 and address == ADDRESS_SCRATCH:
            self.scratch = data & 0xFFFF_FFFF
        elif node > 0 and address == ADDRESS_SHIFT:
            self.ring_shift[node - 1] = data & 0x1F

    def ring_read(self, node, address):
        if node == 0:
            return {ADDRESS_IDENT: IDENT, ADDRESS_STATUS: self.status, ADDRESS_SCRATCH: self.scratch}.get(address, 0)
        return self.ring_shift[node - 1] if address == ADDRESS_SHIFT else 0

    def ring_apply(self, lane):
        self.lanes[lane].apply(self.ring_shift[lane])

    def pair_pass(self, stream, index):
        lines = []
        for lane in (2 * stream, 2 * stream + 1):
            for partition, partition_lines in self.lanes[lane].passes[index].items():
                lines.extend((lane, partition, line) for line in partition_lines)
        return lines
