# =============================================================================
# mirror.tcl : cell mirroring after the clock stage
# =============================================================================

source flow/lib/common.tcl

# Mirroring runs alone on one thread, in a process that make starts with
# address-space randomization off. In the process that built the tree it
# turned single flops differently in two builds from identical placed
# databases (run r34). From a database read afresh it repeats exactly.
set_thread_count 1

load_stage 4_cts_legal
optimize_mirroring
check_placement -verbose

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
