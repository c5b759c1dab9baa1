# Hash runs of both testbenches

# Runs of each bench, one plusargs entry per line, as in mk/sim.mk
HASH_LANE_RUNS := \
	"+test=hash_workload" \
	"+test=hash_ring" \
	"+test=hash_masks" \
	"+test=hash_apply" \
	"+test=hash_reset_core" \
	"+test=hash_reset_ring"

HASH_TOP_RUNS := \
	"+test=hash_workload" \
	"+test=hash_ring" \
	"+test=hash_masks" \
	"+test=hash_apply" \
	"+test=hash_pending" \
	"+test=hash_ring_reset" \
	"+test=hash_reset_core" \
	"+test=hash_reset_ring"

# Runs with a fault planted in the bench, each of which must fail
HASH_LANE_FAULT_RUNS := \
	"+test=hash_workload +fault=mask_bit" \
	"+test=hash_ring +fault=unrefused" \
	"+test=hash_masks +fault=mask_bit" \
	"+test=hash_apply +fault=late_mark" \
	"+test=hash_reset_core +fault=ring_with_core" \
	"+test=hash_reset_ring +fault=core_with_ring"

HASH_TOP_FAULT_RUNS := \
	"+test=hash_workload +fault=mask_bit" \
	"+test=hash_ring +fault=unrefused" \
	"+test=hash_masks +fault=mask_bit" \
	"+test=hash_apply +fault=late_return" \
	"+test=hash_pending +fault=mask_bit" \
	"+test=hash_ring_reset +fault=pending_dropped" \
	"+test=hash_reset_core +fault=ring_with_core" \
	"+test=hash_reset_ring +fault=core_with_ring"
