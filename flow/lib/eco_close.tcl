# =============================================================================
# eco_close.tcl : closing round of timing ECO on the routed database
# =============================================================================
# A second round after the timing ECO stage (eco.tcl), on the parasitics
# extracted from its routed wires. The first round repairs slew on wires
# estimated from placement, and the routed wires of its new nets then break
# the limit again in places. This round repairs those on their extracted
# parasitics, and repairs setup by sizing cells only: no buffer is added or
# removed for setup and no pin is swapped, because such moves were routed
# again with detours and lost 1.0 ns in the first round (run r32). A cell
# that is sized keeps its nets, which are routed again where its pins moved.

source flow/lib/common.tcl

# Setup repair iterations of this round. Sizing only, so each iteration
# resizes one cell on a failing path.
set close_setup_iterations 3000

load_stage 5_3_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_cell_padding

set block [ord::get_db_block]

# Extraction in a session of its own, as in eco.tcl: openrcx rewrites the
# wires that it reads, and the detailed router then stops on them (DRT-1010)
proc read_extracted {stage} {
    global out
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -exit -no_splash flow/lib/extract.tcl >@ stdout 2>@ stderr
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
}

proc report_close {tag} {
    global out
    report_clock_slack
    foreach corner {slow fast} {
        puts [format "close: %-6s %-4s setup %7.3f ns, hold %7.3f ns" $tag $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    puts [format "close: %-6s slew violations %d, capacitance violations %d" $tag \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $out/5_4_close_${tag}_limits.rpt
}

read_extracted 5_3_eco
report_close before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# New nets are estimated as in eco.tcl, at 1.6 times the met2 capacitance
set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.18e-04
repair_design -verbose
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -repair_tns 100 -max_iterations $close_setup_iterations -verbose
repair_timing -hold -hold_margin 0.1 -verbose
puts "close: after repair, before routing"
report_clock_slack

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "close: $added cells added, $resized cells resized"

# New and resized cells legalized, every other cell held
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
# As in eco.tcl: nets whose pins, cells or cell places changed, every net
# with a non-default rule (openrcx reads standing ruled wires that the
# router rewrote as open), and wires that end on a worker edge (DRT-1231)
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "close: $rerouted nets with changed pins routed again"

# The rule is off for the global routes and back for the detailed one, as
# in an antenna round (common.tcl): with it on, the global route of this
# stage stopped on GRT-0183 at clk_link_link_3_branch9 in run r49, once the
# trunks kept to the clock layers.
set ruled {}
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend ruled $net
    lappend rules $net $rule
    $net setNonDefaultRule NULL
}
puts "close: [llength $ruled] nets with a non-default rule routed again"
puts "close: [clear_worker_edges] nets with wire ends on a worker edge routed again"

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/5_4_close_congestion.rpt
raise_trunk_guides close $ruled
foreach {net rule} $rules { $net setNonDefaultRule $rule }
global_connect

set_thread_count $route_threads
detailed_route -output_drc $out/5_4_close_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
antenna_rounds close $out/5_4_close_antennas $out/5_4_close_drc_antenna.rpt
set_thread_count $threads

if {![design_is_routed]} { error "close: some nets are not routed" }
save_stage 5_4_close

read_extracted 5_4_close
report_close after
report_stage 5_4_close
