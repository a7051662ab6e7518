# =============================================================================
# finish.tcl : filler, metal fill, final database and GDS
# =============================================================================

source flow/lib/common.tcl

load_stage 5_3_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Filler cells and metal fill
# -----------------------------------------------------------------------------
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $filler_cells
check_placement -verbose

density_fill -rules $platform_dir/fill.json
global_connect

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
report_design_area
save_stage 6_final
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
stream_gds 6_final
