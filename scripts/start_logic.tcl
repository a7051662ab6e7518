# =============================================================================
# start_logic.tcl : start-decision logic delay without wires
# =============================================================================

# Run with openroad from the repository root on an unplaced database. Clocks
# are ideal and nets have no wire, so each figure is cell delay alone at ss.
# Exits with 1 when a group has no path.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting LOGIC_DB build/srio_bridge/2_floorplan.odb]
set budget   [setting LOGIC_BUDGET 6.0]
set launch   [setting LOGIC_LAUNCH {u_link_rx.rx_col_*}]

source $::env(BLOCK_SETUP)
set views $::env(OUT)/views

read_liberty $lib_slow
foreach master $sram_masters { read_liberty $views/${master}_slow.lib }
read_db $database
read_sdc $sdc_func

set from [get_cells -quiet $launch]
if {![llength $from]} {
    puts "start_logic: FAIL, no launch register matches $launch"
    exit 1
}

set status 0
foreach {name pattern kind} {
    retry_store    {u_retry_store.u_*/addr0* u_retry_store.u_*/csb0 u_retry_store.u_*/web0} pins
    outbound_store {u_out_store.u_*/addr1* u_out_store.u_*/csb1}                        pins
    sequence_addr  {u_link_tx.sequence_addr*}                                           cells
    next_ackid     {u_link_tx.next_ackid*}                                              cells
    slot_table     {u_link_tx.g_slot*}                                                  cells
    window_flags   {u_link_tx.in_window* u_link_tx.higher_later*}                       cells
} {
    if {$kind eq "pins"} {
        set to [get_pins -quiet $pattern]
    } else {
        set to [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
    }
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {![llength $to] || $path eq ""} {
        puts "start_logic: FAIL, no path to $name"
        set status 1
        continue
    }
    set points  [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set levels  [expr {[llength $points] / 2}]
    puts [format "start_logic: %-14s %.3f ns of cell delay in about %d stages (budget %.1f ns) at %s" \
        $name $arrival $levels $budget [get_full_name [get_property $path endpoint]]]
}

report_checks -from $from -to [get_pins -quiet {u_retry_store.u_*/addr0* u_retry_store.u_*/csb0 u_retry_store.u_*/web0}] \
    -path_delay max -fields {fanout cap slew} -digits 3
exit $status
