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

# The ECO's incremental route leaves the clock trunks on met1 and met2 where
# its guides put them (common.tcl), and a route after it can't run in the
# same session (eco.tcl). The trunks are routed here once more on the clock
# layers, before the antenna rounds, where a trunk's guides run more than
# trunk_low_limit um below the clock layers.
set ruled {}
set low 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend ruled $net $rule
    if {[guide_length_below_clock_layers [list $net]] > $trunk_low_limit} { incr low }
}
puts "eco: $low of [expr {[llength $ruled] / 2}] trunk nets with guides below the clock layers"
if {$low} {
    foreach {net rule} $ruled {
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    raise_trunk_guides eco [dict keys $ruled]
    foreach {net rule} $ruled { $net setNonDefaultRule $rule }
    global_connect
    detailed_route -output_drc $out/6_eco_trunk_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
}

# As in the base's timing ECO stage (common.tcl)
antenna_rounds eco $out/6_eco_antennas $out/6_eco_drc_antenna.rpt
set_thread_count $threads
if {![design_is_routed]} { error "eco: some nets are not routed" }

# -----------------------------------------------------------------------------
# Sizing in place
# -----------------------------------------------------------------------------
# The ECO's rerouted nets load base gates that were sized for the base's
# wires: in run r45 a nor2_1 and a nand2_1 on the path into issued[9] drove
# 0.92 and 0.72 ns of slew, and the endpoint went from +0.001 ns in the base
# to -1.008 ns. On the parasitics extracted from the routed ECO, setup is
# repaired by sizing alone. A resized cell keeps its place: the change is
# undone where the larger cell would not fit beside its neighbours with
# their padding, and registers, clock gates and clock buffers keep their
# size, so that the frozen placement and clock tree hold. The nets of the
# resized cells are then routed again.
set size_margin 0.1

proc sized_cell_fits {inst master rows macros} {
    global cell_padding
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set pad [expr {$cell_padding * [$site getWidth]}]
    lassign [$inst getLocation] x y
    set right [expr {$x + [$master getWidth]}]
    set core [$block getCoreArea]
    if {$right > [$core xMax]} { return 0 }
    set top [expr {$y + [$master getHeight]}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x0 < $right + $pad && $x1 > $x - $pad && $y0 < $top && $y1 > $y} { return 0 }
    }
    foreach other [dict get $rows $y] {
        lassign $other other_inst x0 x1
        if {$other_inst eq $inst} continue
        if {$x0 - $pad < $right + $pad && $x1 + $pad > $x - $pad} { return 0 }
    }
    return 1
}

save_stage 6_eco_antenna
extract_stage 6_eco_antenna
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_eco_antenna_$corner.spef
}
puts [format "eco: before sizing, setup %7.3f ns at ss" [sta::worst_slack -corner slow -max]]

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [$inst getMaster] }
repair_timing -setup -sequence sizeup -setup_margin $size_margin -repair_tns 100 -verbose

set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $inst $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
set kept {}
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} { error "eco: sizing added cell $name" }
    set before [dict get $masters_before $name]
    set master [$inst getMaster]
    if {$master eq $before} continue
    set clocked [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked || [$master getWidth] > [$before getWidth] && ![sized_cell_fits $inst $master $rows $macros]} {
        $inst swapMaster $before
        incr undone
        continue
    }
    lappend kept $inst
}
puts "eco: [llength $kept] cells sized in place, $undone sizings undone"

if {[llength $kept]} {
    set rerouted [dict create]
    foreach inst $kept {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set rerouted [$net getName] 1
        }
    }
    puts "eco: [dict size $rerouted] nets of sized cells routed again"
    # As in an antenna round (common.tcl): the clock trunks are routed
    # afresh, their rule off for the global route and back for the detailed
    # one, and wires on worker edges are taken off
    set ruled {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [expr {[llength $ruled] / 2}] ruled nets and [clear_worker_edges] nets on worker edges routed again"
    set_thread_count $route_threads
    global_route -congestion_iterations 10 -allow_congestion
    raise_trunk_guides eco_size [dict keys $ruled]
    foreach {net rule} $ruled { $net setNonDefaultRule $rule }
    global_connect
    detailed_route -output_drc $out/6_eco_size_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
    antenna_rounds eco_size $out/6_eco_size_antennas $out/6_eco_size_drc_antenna.rpt
    set_thread_count $threads
    if {![design_is_routed]} { error "eco: some nets are not routed after sizing" }
}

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
