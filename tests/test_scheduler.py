# Lane scheduler model tests

import math

import pytest

from model import scheduler

VIOLATIONS = scheduler.VIOLATIONS
INDEX, PASS, COUNT, QUEUED, ASSIGNED, ACTIVATED, FINISHED, RETIRED = range(8)


def assert_clean(result):
    assert {key: result[key] for key in VIOLATIONS} == {key: 0 for key in VIOLATIONS}


# Invariants over random traffic

@pytest.mark.parametrize("batch", [4, 8, 16])
@pytest.mark.parametrize("input_rate", [4.0, math.inf])
def test_passes_match_partitioning_model(batch, input_rate):
    result = scheduler.simulate(batch, 1500, 7, input_rate, pass_batches=6, short_rate=0.1, empty_rate=0.1)
    assert result["passes"] > 100
    assert result["partial_lines"] > 0 and result["empty_last_beats"] > 0
    assert_clean(result)


@pytest.mark.parametrize("batch", [4, 8, 16])
def test_long_pass_is_clean(batch):
    result = scheduler.simulate(batch, 12000 // batch, 3, math.inf)
    assert result["lines_read"] >= 12000 // 8 - 16
    assert_clean(result)


@pytest.mark.parametrize("options", [
    {"places": 2, "waiting_place": True},
    {"places": 1, "waiting_place": True},
    {"places": 2, "waiting_place": False},
])
@pytest.mark.parametrize("batch", [4, 8, 16])
def test_retirement_order_and_admission_timing(batch, options):
    result = scheduler.simulate(batch, 1200, 5, math.inf, trace=True, **options)
    assert_clean(result)
    assert result["room_stalls"] == 0
    trace = result["trace"]
    places = options["places"]

    # Retire in order, at most two at one edge, as soon as finished and older ones are gone
    retired = [item[RETIRED] for item in trace]
    assert max(retired.count(cycle) for cycle in set(retired)) <= places
    for index, item in enumerate(trace):
        assert item[FINISHED] >= item[ACTIVATED] + 1
        assert item[RETIRED] == max(item[FINISHED], retired[index - 1] if index else 0)

    for index, item in enumerate(trace):
        previous = trace[index - 1] if index else None
        freed = trace[index - places][RETIRED] if index >= places else -1

        if options["waiting_place"]:
            # Move from W into a place at the edge that frees it, never later
            assert item[ACTIVATED] == max(item[ASSIGNED] + 1, freed)

            # Refill W at the edge where it empties, one batch a cycle
            ready = item[QUEUED]
            if previous is not None:
                ready = max(ready, previous[ASSIGNED] + 1, previous[ACTIVATED])
            assert item[ASSIGNED] == ready
        else:
            # Admit only into a place that was free at the start of the cycle
            assert item[ACTIVATED] == item[ASSIGNED]
            ready = max(item[QUEUED], freed + 1)
            if previous is not None:
                ready = max(ready, previous[ASSIGNED] + 1)
            assert item[ASSIGNED] == ready


def test_back_to_back_batches_to_one_partition():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=[([5] * 8, False)] * 400, trace=True)
    assert_clean(result)
    assigned = [item[ASSIGNED] for item in result["trace"]]
    assert all(later == earlier + 1 for earlier, later in zip(assigned, assigned[1:]))
    assert result["tuples_per_cycle"] == pytest.approx(8.0, abs=0.05)


def test_count_zero_batch_retires_when_active():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=[([1, 2], False), ([], True), ([], True)], trace=True)
    assert_clean(result)
    assert result["empty_last_beats"] == 1
    assert result["partial_lines"] == 2
    for item in result["trace"][1:]:
        assert item[RETIRED] >= item[ACTIVATED] + 1


# Early line read and pass boundary cases

# Put four tuples of batch A on macro 0, the last of them slot 0 of partition 9,
# while short batch B completes line {9, 0} on idle macros 5 to 7.
R2_CASE = [
    ([1, 2, 3, 9, 9, 9, 9, 9], False),
    ([9, 9, 9], False),
    ([0], True),
]


def test_r2_case_in_order_is_clean():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=R2_CASE)
    assert_clean(result)


def test_r2_case_out_of_order_reads_early():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=R2_CASE, in_order=False)
    assert result["early_reads"] > 0 and result["mismatched_passes"] == 1


def test_r2_check_sees_out_of_order_under_uniform_keys():
    result = scheduler.simulate(4, 10000, 1, math.inf, in_order=False)
    assert result["early_reads"] > 0


R3_CASE = [([3] * 8, False), ([3] * 5, True), ([3] * 8, True)]


def test_r3_case_with_barrier_is_clean():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=R3_CASE)
    assert_clean(result)
    assert result["barrier_stalls"] > 0


def test_r3_case_without_barrier_mixes_passes():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=R3_CASE, pass_barrier=False)
    assert result["mixed_lines"] > 0 or result["mismatched_passes"] > 0


def test_r3_check_sees_missing_barrier_under_uniform_keys():
    result = scheduler.simulate(8, 3000, 2, 4.0, pass_barrier=False, pass_batches=10)
    assert result["mixed_lines"] > 0


# Room and input rate

def test_full_partition_waits_and_loses_nothing():
    result = scheduler.simulate(8, 0, 0, math.inf, directed=[([7] * 8, False)] * 60, out_ready=0.2)
    assert result["room_stalls"] > 0
    assert_clean(result)


@pytest.mark.parametrize("batch", [4, 8, 16])
def test_output_backpressure_is_clean(batch):
    result = scheduler.simulate(batch, 12000 // batch, 9, math.inf, pass_batches=1600 // batch,
                                short_rate=0.1, empty_rate=0.05, out_ready=0.3)
    assert result["room_stalls"] > 0
    assert_clean(result)


def test_input_limit_caps_rate():
    result = scheduler.simulate(8, 3000, 4, 4.0)
    assert result["tuples_per_cycle"] <= 4.01
    assert result["tuples_per_cycle"] > 3.9


def test_schedulers_rank_as_expected():
    two = scheduler.simulate(8, 3000, 4, math.inf)["tuples_per_cycle"]
    one = scheduler.simulate(8, 3000, 4, math.inf, places=1)["tuples_per_cycle"]
    no_wait = scheduler.simulate(8, 3000, 4, math.inf, waiting_place=False)["tuples_per_cycle"]
    assert one < no_wait < two


def test_bad_arguments_are_refused():
    with pytest.raises(ValueError):
        scheduler.simulate(6, 10, 1)
    with pytest.raises(ValueError):
        scheduler.simulate(4, 0, 0, directed=[([1] * 5, True)])


def test_stuck_model_raises():
    with pytest.raises(RuntimeError):
        scheduler.simulate(8, 200, 1, math.inf, max_cycles=50)
