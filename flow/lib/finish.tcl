# =============================================================================
# finish.tcl : filler, metal fill, final database and GDS
# =============================================================================

source flow/lib/common.tcl

load_stage 5_route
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
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The kit's layer map has no fill purpose, so KLayout would drop the fill.
# These lines put it on the kit's fill layers (met1 36/28 to met5 59/28),
# in a cell of its own that the top cell places once.
set layer_map $out/6_final.map
set in [open $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map]
set text [read $in]
close $in
set out_map [open $layer_map w]
puts $out_map $text
foreach {layer number} {met1 36 met2 41 met3 34 met4 51 met5 59} {
    puts $out_map [format "%-7s %-24s %-3d 28" $layer FILL $number]
}
close $out_map

# Cells come from the kit's and the SRAMs' GDS, placed as in the DEF
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set lefs [concat [list $tech_lef $cell_lef] [lmap master $sram_masters { set master $out/views/$master.lef }]]
set layouts [concat [list $cell_gds] [lmap master $sram_masters { set master $sram_dir/gds/$master.gds }]]
exec strm2gds $out/6_final.def $out/6_final.gds \
    --lefdef-map=$layer_map \
    --lefdef-no-implicit-lef \
    --lefdef-lefs=[join $lefs ,] \
    --lefdef-macro-resolution-mode=2 \
    --lefdef-lef-layouts=[join $layouts ,] \
    >@ stdout 2>@ stderr
puts "finish: wrote $out/6_final.gds"
