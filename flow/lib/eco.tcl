# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

# With eco_repair set in the block's settings, loads the routed database,
# extracts its wires at max and min RC, and repairs setup and hold on the
# extracted parasitics: cells that were there before stay where they
# are, only new and resized cells are legalized, and only the nets whose
# pins changed are routed again. A database that meets timing passes through
# unchanged.

source flow/lib/common.tcl

load_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_cell_padding

set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Parasitics of the routed wires: max RC at the slow corner, min RC at the
# fast one, as sign-off extracts them
proc extract_corners {tag} {
    global out rules_dir
    foreach {corner rules} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $out/5_3_eco_${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out/5_3_eco_${tag}_$corner.spef
    }
}

# With repair off the database passes through, and sign-off's own
# extraction gives the routed slack
if {!$eco_repair} {
    puts "eco: repair off in the block's settings, database passed through"
    save_stage 5_3_eco
    exit
}

extract_corners before
puts "eco: before"
report_clock_slack
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: setup %.3f ns, hold %.3f ns before" $setup_before $hold_before]

if {$setup_before < 0 || $hold_before < 0} {
    # Cells that stand now are locked through legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    if {$setup_before < 0} { repair_timing -setup -max_iterations $eco_setup_iterations -verbose }
    repair_timing -hold -hold_margin 0.02 -verbose
    detailed_placement

    # Nets of new and resized cells lose their wires and are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets routed again"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    global_connect

    set_thread_count $route_threads
    detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1
    set_thread_count $threads

    extract_corners after
    puts "eco: after"
    report_clock_slack
    puts [format "eco: setup %.3f ns, hold %.3f ns after" [sta::worst_slack -max] [sta::worst_slack -min]]
}

if {![design_is_routed]} { error "eco: some nets are not routed" }
report_stage 5_3_eco
save_stage 5_3_eco
