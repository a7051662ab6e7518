# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

source flow/lib/common.tcl

load_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_cell_padding

set block [ord::get_db_block]

if {!$eco_repair} {
    puts "eco: repair off in the block's settings, database passed through"
    save_stage 5_3_eco
    exit
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# The extraction runs in a session of its own, because openrcx rewrites the
# wires that it reads, and the detailed router then stops on them (DRT-1010).
# Placement estimates are set first and then overwritten by the SPEF, so
# that nets which repair changes get estimates instead of wire load models
# (EST-0027).
proc read_extracted {stage} {
    global out
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -exit -no_splash flow/lib/extract.tcl >@ stdout 2>@ stderr
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
}

proc report_eco {tag} {
    global out
    report_clock_slack
    foreach corner {slow fast} {
        puts [format "eco: %-6s %-4s setup %7.3f ns, hold %7.3f ns" $tag $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    puts [format "eco: %-6s slew violations %d, capacitance violations %d" $tag \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $out/5_3_eco_${tag}_limits.rpt
}

read_extracted 5_route
report_eco before

set clean [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 \
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
    puts "eco: no misses, database passed through"
    save_stage 5_3_eco
    exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Pins of every net before repair (common.tcl)
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# Global routing is not started before repair. Its routes, rebuilt from the
# detailed wires, miss pins, and the resizer then stops on them (RSZ-0074).
#
# Nets that repair changes are estimated from placement, at 1.6 times the
# capacitance per micron of met2, because the extracted wire capacitance of
# the routed nets averages 1.63 times the met2 estimate. The hold margin
# covers the 0.08 ns by which hold slack at ff moves once the router has
# taken up the clock trunks.
set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.18e-04
repair_design -verbose
if {$eco_setup_iterations > 0} {
    repair_timing -setup -max_iterations $eco_setup_iterations -verbose
}
repair_timing -hold -hold_margin 0.1 -verbose
puts "eco: after repair, before routing"
report_clock_slack

# New and resized cells legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets routed again
# -----------------------------------------------------------------------------
# A net whose pins, cells or cell places changed loses its wire. This covers
# new, resized, moved and removed cells and swapped pins. A stale wire left
# on such a net stops the router (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $rerouted nets with changed pins routed again"

# The detailed router rewrites every standing wire that carries a
# non-default rule, and openrcx then read 44 of the 73 clock trunk nets as
# open, so sign-off's parasitics check failed. Routed afresh, with their
# rule, they extract whole. With the rule taken off instead, the router
# rewrote their wires at the default width.
set ruled {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend ruled $net
}
puts "eco: [llength $ruled] nets with a non-default rule routed again"

puts "eco: [clear_worker_edges] nets with wire ends on a worker edge routed again"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Only nets without wires are routed, against the standing wires. The
# congestion rounds are few and overflow is left to the detailed router,
# because a hundred rounds took ten minutes and still left 419 overflows.
foreach {layer adjustment} {met1 0.5 met2 0.35 met3 0.1 met4 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/5_3_eco_congestion.rpt
raise_trunk_guides eco $ruled
global_connect
write_db $out/5_3_eco_grt.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter $eco_route_passes -verbose 1

write_db $out/5_3_eco_drt.odb

antenna_rounds eco $out/5_3_eco_antennas $out/5_3_eco_drc_antenna.rpt
set_thread_count $threads

if {![design_is_routed]} { error "eco: some nets are not routed" }
save_stage 5_3_eco

read_extracted 5_3_eco
report_eco after
report_stage 5_3_eco
