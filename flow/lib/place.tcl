# =============================================================================
# place.tcl : timing-driven global placement, scan chains and repair
# =============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

load_stage 2_floorplan
read_constraints
set_parasitic_estimates

# -----------------------------------------------------------------------------
# Routing layers for estimates
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Padding in legalization (common.tcl), and the same padding in global
# placement, so that the placer spreads for the room legalization keeps
set_cell_padding

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# A first pass without pins gives the pin placer the cells' positions
global_placement -skip_io -density $place_density -pad_left $gpl_padding -pad_right $gpl_padding
place_pins_by_side
global_placement -timing_driven -density $place_density \
    -pad_left $gpl_padding -pad_right $gpl_padding

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
scan_stitch $scan_chain_clocks

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# buffer_ports skips inputs held by case analysis, but scan_en and test_mode
# switch in shift mode, so each gets an input buffer beside its pin.
foreach port {scan_en test_mode} {
    set pin_box  [[[ord::get_db_block] findBTerm $port] getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xCenter]] \
                       [expr {[ord::dbu_to_microns [$pin_box yCenter]] + 5.0}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port \
        -location $location -buffer_name input_$port
}

# test_mode is constant by case analysis, so repair would leave its net
# unbuffered, with every reset synchronizer's bypass mux on one buffer
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added by repair have no supply connections yet
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
