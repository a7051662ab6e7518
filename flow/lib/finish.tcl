# =============================================================================
# finish.tcl : filler, metal fill, final database and GDS
# =============================================================================

source flow/lib/common.tcl

load_stage 5_5_align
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
# Names
# -----------------------------------------------------------------------------
# Verilog keeps instances and nets in one name space, so a net named like an
# instance can't be read back: the clock stage names each alignment buffer
# and its output net alike (clk_link_east_registers1_pad28), which Yosys
# refused in the final netlist. Such nets get a suffix.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} { append new_name _ }
    $net rename $new_name
    incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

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
