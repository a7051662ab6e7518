# =============================================================================
# clock_report.tcl : link clock insertion delay and skew at ss
# =============================================================================

# Run with openroad from the repository root. CLOCK_DB names the database,
# CLOCK_SPEF optional parasitics (placement estimates otherwise), and
# MAX_INSERTION and MAX_SKEW the limits in ns. Exits with 1 on a miss or on
# anything that can't be measured.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database      [setting CLOCK_DB build/srio_bridge/4_cts.odb]
set spef          [setting CLOCK_SPEF ""]
set max_insertion [setting MAX_INSERTION 3.5]
set max_skew      [setting MAX_SKEW 0.6]
set clock_name    [setting CLOCK_NAME clk_link]

# Every clock pin below the port, through buffers, inverters and clock
# gates. A buffer with nothing on its output is a dummy load of the tree
# builder and no sink, and nor is an antenna diode.
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            # Antenna diodes on clock nets load the tree but clock nothing
            if {[string match *__diode_* [$master getName]]} continue
            set output "NULL"
            if {![$master isBlock]} {
                foreach name {GCLK X Y} {
                    if {[$inst findITerm $name] ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
                        set output [$inst findITerm $name]
                        break
                    }
                }
            }
            if {$output eq "NULL"} {
                lappend sinks $iterm
            } elseif {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $sinks
}

proc measure {} {
    global database spef max_insertion max_skew clock_name
    set ::env(BLOCK_SETUP) [setting BLOCK_SETUP flow/srio_bridge/setup.tcl]
    source $::env(BLOCK_SETUP)
    set views [file join [file dirname $database] views]

    read_liberty $lib_slow
    foreach master $sram_masters { read_liberty $views/${master}_slow.lib }
    read_db $database

    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -signal -layer met2
        set_wire_rc -clock  -layer met3
        estimate_parasitics -placement
    }
    report_worst_slack -max

    # -------------------------------------------------------------------------
    # Arrivals at every sink
    # -------------------------------------------------------------------------
    set sinks [clock_sinks $clock_name]
    if {![llength $sinks]} { error "no sinks found below $clock_name" }
    set times {}
    set macro_pins 0
    set latest ""
    set earliest ""
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "sink $name is not in the timing graph" }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || ![string is double $time] || abs($time) > 1e6} { error "sink $name has no clock arrival" }
        if {[[$inst getMaster] isBlock]} { incr macro_pins }
        if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $name $time] }
        if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $name $time] }
        lappend times $time
    }
    set insertion [lindex $latest 1]
    set skew [expr {$insertion - [lindex $earliest 1]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    puts [format "clock_report: %s at ss, %d sinks (%d macro clock pins)" $clock_name [llength $times] $macro_pins]
    puts [format "clock_report: %-10s %7.3f ns  %s" earliest [lindex $earliest 1] [lindex $earliest 0]]
    puts [format "clock_report: %-10s %7.3f ns" mean $mean]
    puts [format "clock_report: %-10s %7.3f ns  %s" latest $insertion [lindex $latest 0]]

    puts [format "clock_report: insertion %7.3f ns, limit %.3f ns %s" $insertion $max_insertion \
        [expr {$insertion <= $max_insertion ? "pass" : "FAIL"}]]
    puts [format "clock_report: skew      %7.3f ns, limit %.3f ns %s" $skew $max_skew \
        [expr {$skew <= $max_skew ? "pass" : "FAIL"}]]
    return [expr {$insertion > $max_insertion || $skew > $max_skew}]
}

if {[catch { measure } failed]} {
    puts "clock_report: FAIL, $failed"
    exit 1
}
exit $failed
