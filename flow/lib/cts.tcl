# =============================================================================
# cts.tcl : clock trunks, leaf trees and timing repair
# =============================================================================

source flow/lib/common.tcl

load_stage 3_place
read_constraints
set_parasitic_estimates
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_cell -left 1 -right 1

# Loads below a clock net, through buffers and clock gates, and the gated
# nets met on the way
proc clock_leaves {net} {
    set leaves {}
    set gated {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm GCLK]
            if {$output eq "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} { set output [$inst findITerm Y] }
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend gated [$output getNet] }
                lappend leaves $iterm
                lappend pending [$output getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return [list $leaves $gated]
}

# Latest rising arrivals at the registers and macros below a tap, at ss
proc tap_arrivals {net} {
    set times {}
    foreach iterm [lindex [clock_leaves $net] 0] {
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL" || [$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} { lappend times $time }
    }
    return $times
}

proc report_tap_latency {clock_taps} {
    puts [format "%-24s %6s %9s %9s %9s" tap sinks min_ns mean_ns max_ns]
    foreach net [concat {*}[dict values $clock_taps]] {
        set times [tap_arrivals $net]
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-24s %6d %9.3f %9.3f %9.3f" [$net getName] [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# Delay the taps of a clock whose latest sinks come early, with buffers
# ahead of the tap buffer, until every tap's latest sink is within half a
# buffer delay of the latest of all. Each round adds the buffers that the
# last measured delay per buffer calls for.
proc pad_tap {net count} {
    global pad_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$driver findITerm A]
        set feed [$input getNet]
        set name [$net getName]_pad[incr ::clock_pads]
        set padded [add_clock_net $name]
        $input disconnect
        add_buffer $pad_buffer $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed $padded
        $input connect $padded
    }
}

proc align_taps {nets} {
    set step 0.3
    set added 0
    foreach net $nets { dict set latest $net [tcl::mathfunc::max {*}[tap_arrivals $net]] }
    for {set round 0} {$round < 3} {incr round} {
        set target [tcl::mathfunc::max {*}[dict values $latest]]
        set padded {}
        foreach net $nets {
            set count [expr {int(round(($target - [dict get $latest $net]) / $step))}]
            if {$count < 1} continue
            pad_tap $net $count
            dict set padded $net $count
            incr added $count
        }
        if {![dict size $padded]} break
        estimate_parasitics -placement
        set gained 0.0
        set count 0
        dict for {net buffers} $padded {
            set now [tcl::mathfunc::max {*}[tap_arrivals $net]]
            set gained [expr {$gained + $now - [dict get $latest $net]}]
            incr count $buffers
            dict set latest $net $now
        }
        set step [expr {max($gained / $count, 0.05)}]
    }
    foreach net $nets { puts [format "cts: %s latest sink at %.3f ns" [$net getName] [dict get $latest $net]] }
    puts [format "cts: %d pad buffers of %.3f ns" $added $step]
}

# -----------------------------------------------------------------------------
# Trunks and taps
# -----------------------------------------------------------------------------
source flow/$design/clock.tcl
global_connect

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------
# Each tap net gets a tree unless the block lists it in direct_taps, and so
# does each gated net below it that the block's needs_tree picks. Only these
# are listed, so the trunk stays as placed. Non-default rules go on at global route, since repair_timing can
# stop on them (ODB-0445).
set tree_nets {}
foreach net [concat {*}[dict values $clock_taps]] {
    if {$net ni $direct_taps} { lappend tree_nets [$net getName] }
    foreach gated [lindex [clock_leaves $net] 1] {
        if {[needs_tree $gated]} { lappend tree_nets [$gated getName] }
    }
}
puts "cts: [llength [concat {*}[dict values $clock_taps]]] taps, [llength $tree_nets] tree nets"

clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_leaf_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tap_latency $clock_taps

# -----------------------------------------------------------------------------
# Tap alignment
# -----------------------------------------------------------------------------
dict for {clock nets} $clock_taps {
    if {[llength $nets] > 1} { align_taps $nets }
}
report_tap_latency $clock_taps

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing repair with the tree in place
# -----------------------------------------------------------------------------
# Port budgets now count from the tree's mean arrival, so the SDC is read
# again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP_PASSES bounds setup repair, or skips it at 0, while the RTL still
# misses by whole periods and each pass gains little
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 10000}]
set hold_margin 0.05

repair_design
if {$setup_passes > 0} { repair_timing -setup -max_passes $setup_passes -verbose }
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tap_latency $clock_taps
report_stage 4_cts
save_stage 4_cts
