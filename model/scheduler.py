# Lane scheduler cycle model

import argparse
import math
import random
import statistics
import sys
import time
from collections import deque

from . import spu_model

PARTITIONS = 16
MACROS = 8
LINES = 8
CAPACITY = MACROS * LINES
HALF_BEAT_TUPLES = 4
ID_STAGES = 1
CREDIT_LATENCY = 1


class Batch:
    __slots__ = ("index", "pass_index", "count", "last", "ids", "tuples", "half_beats",
                 "runs", "pending", "left", "completes", "queued", "assigned", "activated", "finished",
                 "retired")

    def __init__(self, index, pass_index, ids, tuples, last):
        self.index = index
        self.pass_index = pass_index
        self.count = len(ids)
        self.last = last
        self.ids = ids
        self.tuples = tuples
        self.half_beats = max(1, math.ceil(self.count / HALF_BEAT_TUPLES))
        self.runs = {}
        for identifier in ids:
            self.runs[identifier] = self.runs.get(identifier, 0) + 1
        self.pending = None
        self.left = self.count
        self.completes = []
        self.queued = None
        self.assigned = None
        self.activated = None
        self.finished = None
        self.retired = None


def sort_latency(batch):
    # Count ID extract and the bitonic stages, two compare stages per register
    levels = int(math.log2(batch))
    compare_stages = levels * (levels + 1) // 2
    return ID_STAGES + math.ceil(compare_stages / 2)


def make_batches(batch, batches, rng, pass_batches=None, short_rate=0.0, empty_rate=0.0):
    made = []
    pass_index = 0
    row = 0
    while len(made) < batches:
        if pass_batches is None:
            length = batches
        elif rng.random() < empty_rate:
            length = 0
        else:
            length = 1 + int(rng.expovariate(1.0 / pass_batches))
        length = min(length, batches - len(made))

        # Make an empty pass from one count-0 batch with last
        if length == 0:
            made.append(Batch(len(made), pass_index, [], [], True))
            pass_index += 1
            continue

        # Draw uniform IDs, with a random count for the batch that ends a pass
        for number in range(length):
            count = batch
            if pass_batches is not None and number == length - 1:
                count = rng.randint(0, batch)
            elif rng.random() < short_rate:
                count = rng.randint(1, batch - 1)
            ids = [rng.getrandbits(4) for _ in range(count)]
            tuples = []
            for identifier in ids:
                key = (rng.getrandbits(28) << 4) | identifier
                tuples.append((key << 32) | row)
                row += 1
            made.append(Batch(len(made), pass_index, ids, tuples, number == length - 1))
        pass_index += 1
    return made


def directed_batches(id_lists):
    made = []
    pass_index = 0
    row = 0
    for ids, last in id_lists:
        tuples = []
        for identifier in ids:
            tuples.append((identifier << 32) | row)
            row += 1
        made.append(Batch(len(made), pass_index, list(ids), tuples, last))
        pass_index += last
    return made


def round_up(value):
    return (value + MACROS - 1) // MACROS * MACROS


def assign_slots(item, wp):
    # Place each run in consecutive slots after its partition's write pointer
    pending = [[] for _ in range(MACROS)]
    ids = item.ids
    tuples = item.tuples
    for position in sorted(range(item.count), key=lambda k: (ids[k], k)):
        partition = ids[position]
        slot = wp[partition]
        wp[partition] = slot + 1
        pending[slot % MACROS].append((partition, slot, tuples[position]))
        if slot % MACROS == MACROS - 1:
            item.completes.append(partition)

    # Reverse each macro list so that pop() takes the lowest sorted position
    for macro_list in pending:
        macro_list.reverse()
    item.pending = pending


def simulate(batch: int, batches: int, seed: int, input_rate: float = 4.0, *,
             places: int = 2, waiting_place: bool = True, in_order: bool = True,
             pass_barrier: bool = True, pass_batches: float | None = None,
             short_rate: float = 0.0, empty_rate: float = 0.0, input_queue: int = 2,
             queue_depth: int | None = None, out_ready: float = 1.0, output_depth: int = 3,
             directed=None, trace: bool = False, max_cycles: int | None = None) -> dict:
    if batch not in spu_model.BATCH_SIZES:
        raise ValueError(f"BATCH {batch} is not one of {spu_model.BATCH_SIZES}")
    if places not in (1, 2):
        raise ValueError("places must be 1 or 2")
    if directed is None:
        stream = make_batches(batch, batches, random.Random(seed), pass_batches, short_rate, empty_rate)
    else:
        stream = directed_batches(directed)
        if any(item.count > batch for item in stream):
            raise ValueError(f"a directed batch holds more than {batch} tuples")
    stream[-1].last = True

    # Front state
    latency = sort_latency(batch)
    if queue_depth is None:
        queue_depth = latency + CREDIT_LATENCY + 1
    half_beat_rate = input_rate / HALF_BEAT_TUPLES
    half_beat_cap = batch // HALF_BEAT_TUPLES + input_queue
    half_beats = 0.0
    next_batch = 0
    credits = queue_depth
    credit_returns = deque()
    pipeline = deque()
    sched_queue = deque()

    # Back state
    wp = [0] * PARTITIONS
    rp = [0] * PARTITIONS
    waiting = None
    active = []
    allowed_pass = 0
    ready = [0] * PARTITIONS
    ready_lines = 0
    round_robin = 0
    pass_end = None
    written = {}
    output_lines = 0
    ready_draw = random.Random(seed + 1_000_003)

    # Counters
    retired = 0
    lines_read = 0
    partial_lines = 0
    empty_last_beats = 0
    early_reads = 0
    late_writes = 0
    mixed_lines = 0
    address_conflicts = 0
    room_stalls = 0
    barrier_stalls = 0
    place_cycles = 0
    waiting_cycles = 0
    queue_peak = 0
    emitted = {}

    limit = max_cycles if max_cycles is not None else 64 * batches + 10_000
    cycle = 0
    while retired < len(stream) or pass_end is not None:
        if cycle >= limit:
            raise RuntimeError(f"BATCH {batch} seed {seed}: no progress after {cycle} cycles, "
                               f"{retired} of {len(stream)} batches retired")

        # Send a formed batch into the sort pipeline against a credit
        while credit_returns and credit_returns[0] <= cycle:
            credit_returns.popleft()
            credits += 1
        half_beats = min(half_beat_cap, half_beats + half_beat_rate)
        if next_batch < len(stream) and credits and half_beats >= stream[next_batch].half_beats:
            half_beats -= stream[next_batch].half_beats
            credits -= 1
            pipeline.append((cycle + latency, stream[next_batch]))
            next_batch += 1
        while pipeline and pipeline[0][0] <= cycle:
            arriving = pipeline.popleft()[1]
            arriving.queued = cycle
            sched_queue.append(arriving)
        queue_peak = max(queue_peak, len(sched_queue))

        # Write the oldest tuple of each macro, older place first
        write_addresses = []
        for macro in range(MACROS):
            for item in active:
                macro_list = item.pending[macro]
                if macro_list:
                    partition, slot, value = macro_list.pop()
                    item.left -= 1
                    if slot < rp[partition]:
                        late_writes += 1
                    written[(partition, slot)] = (cycle, value, item.pass_index)
                    write_addresses.append((partition, (slot // MACROS) % LINES))
                    break
        place_cycles += len(active)
        waiting_cycles += waiting is not None
        active_at_start = len(active)

        # Retire finished batches in order, up to two a cycle
        for item in active:
            if item.left == 0 and item.finished is None:
                item.finished = cycle
        leaving = []
        for item in active:
            if item.left == 0:
                leaving.append(item)
            elif in_order:
                break

        # Read one line, full lines first, partial lines once the pass end is in
        read = None
        out_last = False
        room = output_lines < output_depth
        if not room:
            pass
        elif ready_lines:
            ready_lines -= 1
            for step in range(PARTITIONS):
                partition = (round_robin + step) % PARTITIONS
                if ready[partition]:
                    break
            round_robin = (partition + 1) % PARTITIONS
            ready[partition] -= 1
            read = (partition, rp[partition], MACROS)
        elif pass_end is not None:
            partials = [p for p in range(PARTITIONS) if 0 < wp[p] - rp[p] < MACROS]
            if partials:
                partition = partials[0]
                read = (partition, rp[partition], wp[partition] - rp[partition])
                partial_lines += 1
            else:
                out_last = True
                empty_last_beats += 1

        new_rp = None
        if read is not None:
            partition, base, count = read
            lines_read += 1
            if (partition, (base // MACROS) % LINES) in write_addresses:
                address_conflicts += 1
            line = []
            passes = set()
            for slot in range(base, base + count):
                entry = written.pop((partition, slot), None)
                if entry is None or entry[0] >= cycle:
                    early_reads += 1
                    continue
                line.append(entry[1])
                passes.add(entry[2])
            if len(passes) > 1:
                mixed_lines += 1
            if passes:
                emitted.setdefault(min(passes), {}).setdefault(partition, []).append(line)
            new_rp = (partition, round_up(base + count))

            # Mark the last line of the pass
            if pass_end is not None and not ready_lines:
                rp_after = list(rp)
                rp_after[partition] = new_rp[1]
                if not any(0 < wp[p] - rp_after[p] < MACROS for p in range(PARTITIONS)):
                    out_last = True

        # Assign the queue head, into W or straight into a free place without W
        if waiting_place:
            target_free = waiting is None or active_at_start - len(leaving) < places
        else:
            target_free = active_at_start < places
        assigned = None
        if sched_queue and target_free:
            head = sched_queue[0]
            if pass_barrier and head.pass_index > allowed_pass:
                barrier_stalls += 1
            else:
                if all(wp[p] + run - rp[p] <= CAPACITY for p, run in head.runs.items()):
                    assigned = sched_queue.popleft()
                    assigned.assigned = cycle
                    credit_returns.append(cycle + CREDIT_LATENCY)
                    assign_slots(assigned, wp)
                else:
                    room_stalls += 1

        # Clock edge
        for item in leaving:
            active.remove(item)
            item.retired = cycle
            retired += 1
            for partition in item.completes:
                ready[partition] += 1
            ready_lines += len(item.completes)
            if item.last:
                pass_end = item.pass_index
        if new_rp is not None:
            rp[new_rp[0]] = new_rp[1]
        if output_lines and (out_ready >= 1.0 or ready_draw.random() < out_ready):
            output_lines -= 1
        if read is not None or out_last:
            output_lines += 1
        if out_last:
            allowed_pass = pass_end + 1
            pass_end = None
            if pass_barrier:
                for p in range(PARTITIONS):
                    wp[p] = round_up(wp[p])
                    rp[p] = round_up(rp[p])
        if waiting_place:
            if waiting is not None and len(active) < places:
                waiting.activated = cycle
                active.append(waiting)
                waiting = None
            if assigned is not None:
                waiting = assigned
        elif assigned is not None:
            assigned.activated = cycle
            active.append(assigned)
        cycle += 1

    # Compare every pass with the partitioning model
    pass_tuples = {}
    for item in stream:
        pass_tuples.setdefault(item.pass_index, []).extend(item.tuples)
    mismatched_passes = sum(
        1 for index, tuples in pass_tuples.items()
        if emitted.get(index, {}) != spu_model.pass_lines(tuples, 0))

    # Measure the sustained rate after the first tenth of the batches
    skip = len(stream) // 10
    start = stream[skip].retired
    end = stream[-1].retired
    window_tuples = sum(item.count for item in stream[skip + 1:])
    rate = window_tuples / (end - start) if end > start else float("nan")

    return {
        "batch": batch,
        "batches": len(stream),
        "seed": seed,
        "input_rate": input_rate,
        "places": places,
        "waiting_place": waiting_place,
        "in_order": in_order,
        "pass_barrier": pass_barrier,
        "cycles": cycle,
        "tuples": sum(item.count for item in stream),
        "passes": len(pass_tuples),
        "tuples_per_cycle": rate,
        "sort_latency": latency,
        "queue_depth": queue_depth,
        "queue_peak": queue_peak,
        "place_occupancy": place_cycles / cycle / places,
        "waiting_occupancy": waiting_cycles / cycle,
        "room_stalls": room_stalls,
        "barrier_stalls": barrier_stalls,
        "lines_read": lines_read,
        "partial_lines": partial_lines,
        "empty_last_beats": empty_last_beats,
        "early_reads": early_reads,
        "late_writes": late_writes,
        "mixed_lines": mixed_lines,
        "address_conflicts": address_conflicts,
        "mismatched_passes": mismatched_passes,
        "trace": [(item.index, item.pass_index, item.count, item.queued, item.assigned,
                   item.activated, item.finished, item.retired) for item in stream] if trace else None,
    }


SCHEDULERS = (
    ("two places, waiting place", {"places": 2, "waiting_place": True}),
    ("one place, waiting place", {"places": 1, "waiting_place": True}),
    ("two places, no waiting place", {"places": 2, "waiting_place": False}),
)
INPUT_RATES = ((4.0, "4 a cycle"), (math.inf, "none"))
VIOLATIONS = ("early_reads", "late_writes", "mixed_lines", "address_conflicts", "mismatched_passes")
TARGET = 3.0


def log(text):
    print(text, file=sys.stderr, flush=True)


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header, ["-" * width for width in widths], *rows]:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def timed(label, batch, batches, seed, input_rate, **options):
    begin = time.monotonic()
    result = simulate(batch, batches, seed, input_rate, **options)
    log(f"{label}: {result['tuples_per_cycle']:.3f} tuples a cycle, {result['batches']} batches, "
        f"{result['cycles']} cycles, {time.monotonic() - begin:.1f} s")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.scheduler")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--batch", type=int, nargs="+", default=list(spu_model.BATCH_SIZES))
    parser.add_argument("--tuples", type=int, default=400_000, help="tuples in each throughput run")
    parser.add_argument("--check-batches", type=int, default=40_000, help="batches in each pass check run")
    args = parser.parse_args(argv)
    failures = []

    # Measure sustained rates on one long pass of uniform keys
    rate_rows = []
    target_rows = []
    for batch in args.batch:
        batches = args.tuples // batch
        for name, options in SCHEDULERS:
            earlier = {}
            for input_rate, input_name in INPUT_RATES:
                # Reuse the runs when the front's limit of one batch a cycle is the tighter one
                effective = min(input_rate, batch)
                if effective in earlier:
                    rates = earlier[effective]
                    log(f"BATCH {batch}, {name}, input limit {input_name}: same runs as before")
                else:
                    rates = []
                    for seed in args.seeds:
                        label = f"BATCH {batch}, {name}, input limit {input_name}, seed {seed}"
                        result = timed(label, batch, batches, seed, input_rate, **options)
                        rates.append(result["tuples_per_cycle"])
                        failures += [f"{label}: {key} {result[key]}" for key in VIOLATIONS if result[key]]
                    earlier[effective] = rates
                spread = max(rates) - min(rates)
                rate_rows.append([batch, name, input_name, f"{statistics.mean(rates):.3f}",
                                  f"{min(rates):.3f}", f"{max(rates):.3f}", f"{spread:.3f}"])
                if options["places"] == 2 and options["waiting_place"] and input_rate == 4.0:
                    target_rows.append((batch, min(rates)))

    # Check in-order retirement and the pass barrier over many short passes
    check_rows = []
    check_options = {"pass_batches": 20, "short_rate": 0.05, "empty_rate": 0.05}
    for batch in args.batch:
        for seed in args.seeds:
            label = f"BATCH {batch}, pass check, seed {seed}"
            result = timed(label, batch, args.check_batches, seed, 4.0, **check_options)
            failures += [f"{label}: {key} {result[key]}" for key in VIOLATIONS if result[key]]
            check_rows.append([batch, seed, result["batches"], result["passes"], result["tuples"],
                               result["cycles"], result["lines_read"],
                               result["partial_lines"], result["empty_last_beats"],
                               *(result[key] for key in VIOLATIONS)])

    # Show that the checks see the faults that in-order retirement and the barrier prevent
    control_rows = []
    controls = (
        ("retire out of order", {"in_order": False}, math.inf, "early_reads", 4),
        ("no pass barrier", {"pass_barrier": False, **check_options}, 4.0, "mixed_lines", 4),
    )
    for name, options, input_rate, key, batch in controls:
        seed = args.seeds[0]
        label = f"BATCH {batch}, control {name}, seed {seed}"
        batches = args.tuples // batch if "pass_batches" not in options else args.check_batches
        result = timed(label, batch, batches, seed, input_rate, **options)
        control_rows.append([batch, name, result["batches"], *(result[k] for k in VIOLATIONS)])
        if not result[key]:
            failures.append(f"{label}: the check found no {key.replace('_', ' ')}")

    print(f"Sustained tuples a cycle on uniform keys, seeds {' '.join(map(str, args.seeds))}, "
          f"{args.tuples} tuples a run after the first tenth")
    print()
    print_table(["BATCH", "scheduler", "input limit", "mean", "min", "max", "spread"], rate_rows)
    print("The front sends at most one batch a cycle, so at BATCH 4 both input rows come from the same runs.")
    print("The BATCH 16 network is folded to four tuples a cycle, so its rows without a limit give the")
    print("capacity of the back end alone.")
    print()

    print("Pass checks, passes of 20 batches on average, 5% short batches, 5% empty passes")
    print()
    print_table(["BATCH", "seed", "batches", "passes", "tuples", "cycles", "lines", "partial", "empty last",
                 "early reads", "late writes", "mixed lines", "conflicts", "mismatches"], check_rows)

    print("Check controls, expected to fail")
    print()
    print_table(["BATCH", "change", "batches", "early reads", "late writes", "mixed lines",
                 "conflicts", "mismatches"], control_rows)

    for batch, rate in target_rows:
        verdict = "met" if rate >= TARGET else "missed"
        print(f"BATCH {batch}: lowest sustained rate {rate:.3f} against the target of {TARGET:.1f}, {verdict}")
        if rate < TARGET:
            failures.append(f"BATCH {batch}: sustained rate {rate:.3f} below {TARGET}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
