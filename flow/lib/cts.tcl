# =============================================================================
# cts.tcl : clock trunks, leaf trees and timing repair
# =============================================================================

source flow/lib/common.tcl

load_stage 3_place
read_constraints
set_parasitic_estimates
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_cell_padding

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
# ahead of the final stage. The latest tap without buffers sets the target,
# and no tap is delayed more than 0.05 ns past it. The first buffer ahead of a
# final stage costs more than each further one (pad_first, pad_step), and
# every round measures again, since a buffer also lightens the trunk stage
# that feeds its neighbours.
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
    global pad_first pad_step
    set added 0
    set padded {}
    for {set round 0} {$round < 4} {incr round} {
        foreach net $nets { dict set latest $net [tcl::mathfunc::max {*}[tap_arrivals $net]] }
        set fixed [lmap net $nets { expr {[dict exists $padded $net] ? [continue] : [dict get $latest $net]} }]
        set target [tcl::mathfunc::max {*}$fixed]
        set count_now 0
        foreach net $nets {
            set gap [expr {$target - [dict get $latest $net] + 0.05}]
            if {[dict exists $padded $net]} {
                set count [expr {int(floor($gap / $pad_step))}]
            } else {
                set count [expr {$gap < $pad_first ? 0 : 1 + int(floor(($gap - $pad_first) / $pad_step))}]
            }
            if {$count < 1} continue
            pad_tap $net $count
            dict incr padded $net $count
            incr count_now $count
        }
        if {!$count_now} break
        incr added $count_now
        estimate_parasitics -placement
    }
    foreach net $nets { puts [format "cts: %s latest sink at %.3f ns" [$net getName] [tcl::mathfunc::max {*}[tap_arrivals $net]]] }
    puts "cts: $added pad buffers"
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
# are listed, so the trunk stays as placed. Non-default rules go on at global
# route, since repair_timing can stop on them (ODB-0445).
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

# A register that the tree builder hangs straight on a branch buffer, among
# leaf buffers, gets a leaf buffer of its own beside it. It would otherwise
# be clocked one level early.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lone_sinks 0
foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            incr buffers
        } elseif {$output eq "NULL" && [$inst findITerm Y] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            lappend registers $iterm
        }
    }
    if {!$buffers} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        incr lone_sinks
        set leaf [add_clock_net clock_leaf_$lone_sinks]
        $iterm disconnect
        add_buffer $lone_buffer clock_leaf_buffer_$lone_sinks [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            $net $leaf
        $iterm connect $leaf
    }
}
puts "cts: $lone_sinks registers on branch buffers given a leaf buffer"

# The tree builder puts a root buffer of its own beside each final trunk
# stage. It is removed and its loads joined to the tap net, because the
# final stage is stronger and the buffer only adds a level.
set joined 0
foreach net [concat {*}[dict values $clock_taps]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $trunk_stage} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} continue
    set tree_net [[$root findITerm X] getNet]
    foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $tree_net
    incr joined
}
puts "cts: $joined tree root buffers removed"

# -----------------------------------------------------------------------------
# Registers far from their leaf
# -----------------------------------------------------------------------------
# The tree builder's clusters can take in a register placed far from the
# rest, which then ends a long leaf wire and is clocked late. Such a register
# moves to the nearest leaf of the same tree and depth whose driver lies
# within the block's leaf_reach of it. Where there is none, the strays of a
# leaf get leaf buffers of their own beside them, on the net that feeds the
# leaf's driver, so that they keep its depth.
proc is_register {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" || ([$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL")}]
}

proc is_tree_buffer {inst} {
    set name [$inst getName]
    return [expr {([string match clkbuf_* $name] || [string match clock_leaf_buffer_* $name]) \
        && [$inst findITerm X] ne "NULL"}]
}

proc inst_center {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The net at the top of a tree builder's tree, and the number of tree
# buffers between it and the given net
proc tree_root {net} {
    set depth 0
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_tree_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    return [list [$net getName] $depth]
}

proc rehome_far_registers {} {
    global leaf_reach cluster_diameter clock_leaf_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Leaves: nets driven by a tree buffer with registers on them
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
        set registers [lmap iterm [$net getITerms] \
            { expr {[$iterm isInputSignal] && [is_register [$iterm getInst]] ? $iterm : [continue]} }]
        if {![llength $registers]} continue
        dict set leaves [$net getName] [list [tree_root $net] [inst_center [$driver getInst]] $registers]
    }
    set by_tree [dict create]
    dict for {name leaf} $leaves { dict lappend by_tree [lindex $leaf 0] [list $name {*}[lindex $leaf 1]] }

    set moved 0
    set strays [dict create]
    dict for {name leaf} $leaves {
        lassign $leaf key center registers
        lassign $center leaf_x leaf_y
        foreach iterm $registers {
            lassign [inst_center [$iterm getInst]] x y
            if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $leaf_reach} continue
            set best ""
            foreach other [dict get $by_tree $key] {
                lassign $other other_name other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$distance <= $leaf_reach && ($best eq "" || $distance < $nearest)} {
                    set best $other_name
                    set nearest $distance
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect [$block findNet $best]
                incr moved
            } else {
                dict lappend strays $name [list $iterm $x $y]
            }
        }
    }

    set buffered 0
    set added 0
    dict for {name sinks} $strays {
        set net [$block findNet $name]
        set feed [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        foreach group [split_group $sinks 1000000 $cluster_diameter] {
            lassign [tap_point $group [list -1e9 -1e9 1e9 1e9]] x y
            set leaf [add_clock_net clock_stray_[incr added]]
            add_buffer [lindex $clock_leaf_buffers 0] clock_stray_buffer_$added $x $y $feed $leaf
            move_sinks $group $leaf
            incr buffered [llength $group]
        }
    }
    puts "cts: $moved registers moved to a nearer leaf, $buffered on $added leaf buffers of their own"
}
rehome_far_registers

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
check_placement -verbose

estimate_parasitics -placement
report_tap_latency $clock_taps
report_stage 4_cts_legal
save_stage 4_cts_legal
