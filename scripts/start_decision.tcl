# =============================================================================
# start_decision.tcl : start-decision slack against the ECO reserve
# =============================================================================

# Run with openroad from the repository root. START_DB names the database,
# START_SPEF its slow parasitics, and START_RESERVE the slack in ns that the
# ECO keeps; START_RESERVE_RETRY and START_RESERVE_OUTBOUND set it for one
# store. Exits with 1 on a miss or on anything that can't be measured.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting START_DB build/srio_bridge/6_final.odb]
set spef     [setting START_SPEF ""]
set reserve  [setting START_RESERVE 0.6]
set reserves [dict create retry [setting START_RESERVE_RETRY $reserve] outbound [setting START_RESERVE_OUTBOUND $reserve]]
set launch   [setting START_LAUNCH {u_link_rx.rx_col_*}]

source $::env(BLOCK_SETUP)
set views $::env(OUT)/views

# Slow corner only
read_liberty $lib_slow
foreach master $sram_masters { read_liberty $views/${master}_slow.lib }
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    puts "start_decision: FAIL, no parasitics given (START_SPEF)"
    exit 1
}
read_spef $spef

# Control-symbol registers to the store read ports
set from [get_cells -quiet $launch]
if {![llength $from]} {
    puts "start_decision: FAIL, no launch register matches $launch"
    exit 1
}
puts "start_decision: [llength $from] launch registers"

set status 0
foreach {name pattern} {
    retry    {u_retry_store.u_*/addr0* u_retry_store.u_*/csb0 u_retry_store.u_*/web0}
    outbound {u_out_store.u_*/addr1* u_out_store.u_*/csb1}
} {
    set pins [get_pins -quiet $pattern]
    set path [lindex [find_timing_paths -from $from -to $pins -path_delay max -group_path_count 1] 0]
    if {![llength $pins] || $path eq ""} {
        puts "start_decision: FAIL, no path to the $name store"
        set status 1
        continue
    }
    set slack [get_property $path slack]
    set reserve [dict get $reserves $name]
    set verdict [expr {$slack >= $reserve ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { set status 1 }
    puts [format "start_decision: %-8s %s, slack %.3f ns against a reserve of %.3f ns at %s" \
        $name $verdict $slack $reserve [get_full_name [get_property $path endpoint]]]
}
exit $status
