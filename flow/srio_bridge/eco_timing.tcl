# =============================================================================
# eco_timing.tcl : timing reports of the transmitter flow control ECO
# =============================================================================

# Each extraction runs in a session of its own, because openrcx rewrites the
# wires that it reads (see flow/lib/eco.tcl).
proc extract_stage {stage} {
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -exit -no_splash flow/lib/extract.tcl >@ stdout 2>@ stderr
}

proc report_eco_timing {tag stage} {
    global out
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
    report_clock_slack
    foreach corner {slow fast} {
        puts [format "eco: %-6s %-4s setup %7.3f ns, hold %7.3f ns" $tag $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
        -from [get_cells u_link_tx.not_blocked*]]
    puts [format "eco: %-6s start decision from not_blocked, setup %7.3f ns" $tag \
        [get_property [lindex $paths 0] slack]]

    # The count loop, from the count registers through the hook cells and
    # any_start back into them
    set count [get_cells -quiet {u_link_tx.partner_free* u_link_tx.count_mode*}]
    if {![llength $count]} return
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -from $count \
        -to [get_pins -of_objects $count -filter "direction == input"]]
    puts [format "eco: %-6s count loop, setup %7.3f ns" $tag [get_property [lindex $paths 0] slack]]
}
