# =============================================================================
# eco_finish.tcl : antenna rounds and final views of the ECO revision
# =============================================================================

source flow/lib/common.tcl
source flow/srio_bridge/eco_timing.tcl

load_stage 6_eco_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Antenna rounds
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads

set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

# As in the base's timing ECO stage (common.tcl)
antenna_rounds eco $out/6_eco_antennas $out/6_eco_drc_antenna.rpt
set_thread_count $threads
if {![design_is_routed]} { error "eco: some nets are not routed" }

# The antenna rounds' diodes and buffers take the prefix of the added
# cells, so that the cell count can tell them from the base's own cells
set antenna_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    $inst rename u_link_tx.eco_[$inst getName]
    incr antenna_cells
}
puts "eco: $antenna_cells diodes and buffers added by the antenna rounds"

# -----------------------------------------------------------------------------
# Filler, metal fill and final views
# -----------------------------------------------------------------------------
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $filler_cells
check_placement -verbose
density_fill -rules $platform_dir/fill.json
global_connect

report_design_area
save_stage 6_final
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc
stream_gds 6_final

# -----------------------------------------------------------------------------
# ECO timing
# -----------------------------------------------------------------------------
extract_stage 6_final
report_eco_timing after 6_final
