# =============================================================================
# align.tcl : clock tap alignment on the routed database
# =============================================================================
# The clock stage aligns the final stages (taps) of a clock with pad
# buffers ahead of them, on placement estimates. Against sign-off
# extraction those put single taps of run r49 up to 0.26 ns late and
# 0.42 ns early, while the closing round's own extraction came within
# 0.01 ns of it (standard deviation over its 155 taps of clk_link). This
# stage reads that extraction and moves whole taps by one pad buffer at a
# time:
#
# - a tap whose latest sink comes after the target, and after the latest
#   sink of the taps that can't come in to it, loses a pad buffer;
# - a tap whose sinks capture paths with less setup slack than those that
#   they launch gains one, where its latest sink stays before that latest
#   sink, and a tap whose sinks launch such paths loses one;
#
# each only as far as the setup and hold slack of the paths that the tap's
# sinks launch and capture allow, in both directions. Hold is then repaired
# where a move took it below the block's margin, and the changed nets and
# the clock trunks are routed again, as in the closing round. The next
# round measures on the stage's own extraction.
#
# The block's settings are in flow/$design/align.tcl.

source flow/lib/common.tcl
source flow/$design/align.tcl

load_stage 5_4_close
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_cell_padding

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The closing round's extraction, or this stage's own after routing. The
# extraction runs in a session of its own, as in eco.tcl.
proc read_parasitics {stage extract} {
    global out
    if {$extract} {
        set ::env(EXTRACT_STAGE) $stage
        exec openroad -exit -no_splash flow/lib/extract.tcl >@ stdout 2>@ stderr
    }
    estimate_parasitics -placement
    foreach corner {slow fast} {
        set spef $out/${stage}_$corner.spef
        if {![file exists $spef]} { error "align: $spef is missing" }
        read_spef -corner $corner $spef
    }
}

# -----------------------------------------------------------------------------
# Taps, their pad buffers and their sinks
# -----------------------------------------------------------------------------
proc is_pad {inst} {
    if {[$inst findITerm A] eq "NULL"} { return 0 }
    set name [$inst getName]
    return [expr {[string match $::align_pad_pattern $name] || [string match $::align_pad_own $name]}]
}

# Pad buffers ahead of a tap, the one next to the tap first
proc tap_pads {tap} {
    set pads {}
    set net [[$tap findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_pad [$driver getInst]]} {
        lappend pads [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $pads
}

# Clock pins of registers and macros below a net, through buffers,
# inverters and clock gates, and the clock gates met on the way. Diodes
# and buffers with nothing on their output clock nothing.
proc tap_sinks {net} {
    set sinks {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *__diode_* [$master getName]]} continue
            set output "NULL"
            if {![$master isBlock] && [$inst findITerm SCD] eq "NULL"} {
                foreach name {GCLK X Y} {
                    if {[$inst findITerm $name] ne "NULL"} { set output [$inst findITerm $name]; break }
                }
            }
            if {$output eq "NULL"} {
                lappend sinks $iterm
            } elseif {[$output getNet] ne "NULL"} {
                if {[$output getMTerm] ne "NULL" && [[$output getMTerm] getName] eq "GCLK"} { lappend gates $inst }
                lappend pending [$output getNet]
            }
        }
    }
    return [list $sinks $gates]
}

proc pin_of {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst {values} {
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e9}]
}

# Port of a macro pin: the digit after its letters (addr0[3], dout1[7])
proc macro_port {name} {
    if {[regexp {^[a-z_]+?([0-9])} $name -> port]} { return $port }
    return ""
}

# Latest and earliest sink at ss, and the worst setup and hold slack of
# the paths that the tap's sinks capture and launch
proc tap_figures {tap} {
    lassign [tap_sinks [[$tap findITerm Y] getNet]] sinks gates
    set times {}
    set capture_setup {}
    set capture_hold {}
    set launch_setup {}
    set launch_hold {}
    foreach iterm $sinks {
        set pin [pin_of $iterm]
        if {$pin eq ""} continue
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        lappend times $time
        set inst [$iterm getInst]
        set clock_name [[$iterm getMTerm] getName]
        set port [macro_port $clock_name]
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [$other getNet] eq "NULL"} continue
            set mterm [$other getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[[$inst getMaster] isBlock] && [macro_port [$mterm getName]] ne $port} continue
            set other_pin [pin_of $other]
            if {$other_pin eq ""} continue
            set setup [get_property $other_pin slack_max]
            set hold [get_property $other_pin slack_min]
            if {[$other isInputSignal]} {
                if {[string is double -strict $setup]} { lappend capture_setup $setup }
                if {[string is double -strict $hold]} { lappend capture_hold $hold }
            } elseif {[$other isOutputSignal]} {
                if {[string is double -strict $setup]} { lappend launch_setup $setup }
                if {[string is double -strict $hold]} { lappend launch_hold $hold }
            }
        }
    }
    foreach gate $gates {
        foreach name {GATE SCE} {
            set pin [get_pins -quiet "[$gate getName]/$name"]
            if {$pin eq ""} continue
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {[string is double -strict $setup]} { lappend capture_setup $setup }
            if {[string is double -strict $hold]} { lappend capture_hold $hold }
        }
    }
    if {![llength $times]} { return {} }
    return [dict create latest [tcl::mathfunc::max {*}$times] earliest [tcl::mathfunc::min {*}$times] \
        capture_setup [worst $capture_setup] capture_hold [worst $capture_hold] \
        launch_setup [worst $launch_setup] launch_hold [worst $launch_hold] pads [llength [tap_pads $tap]]]
}

proc taps_of {clock} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${clock}_tap_* [$inst getName]] && [$inst findITerm Y] ne "NULL"} { lappend taps $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
}

proc measure_taps {taps} {
    set figures [dict create]
    foreach tap $taps {
        set tap_figures [tap_figures $tap]
        if {[llength $tap_figures]} { dict set figures [$tap getName] $tap_figures }
    }
    return $figures
}

proc report_taps {tag figures} {
    global out
    set file [open $out/5_5_align_$tag.rpt w]
    puts $file [format "%-34s %4s %8s %8s %9s %9s %9s %9s" tap pads latest earliest cap_setup launch_setup \
        cap_hold launch_hold]
    set latest {}
    set earliest {}
    dict for {name tap} $figures {
        puts $file [format "%-34s %4d %8.3f %8.3f %9.3f %9.3f %9.3f %9.3f" $name [dict get $tap pads] \
            [dict get $tap latest] [dict get $tap earliest] [dict get $tap capture_setup] \
            [dict get $tap launch_setup] [dict get $tap capture_hold] [dict get $tap launch_hold]]
        lappend latest [dict get $tap latest]
        lappend earliest [dict get $tap earliest]
    }
    close $file
    set high [tcl::mathfunc::max {*}$latest]
    set low [tcl::mathfunc::min {*}$earliest]
    puts [format "align: %-6s %d taps, latest sink %.3f ns, earliest %.3f ns, skew %.3f ns" $tag \
        [dict size $figures] $high $low [expr {$high - $low}]]
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------
# A pad buffer moves a tap by about align_pad_first at ss when it is the
# only one and by align_pad_step for each further one; at ff by
# align_fast_ratio of that.
proc pad_delay {pads} {
    global align_pad_first align_pad_step
    return [expr {$pads <= 1 ? $align_pad_first : $align_pad_step}]
}

# Whether moving a tap by delta ns keeps its paths within the guards
proc move_allowed {tap delta} {
    global align_setup_guard align_hold_guard align_fast_ratio
    set fast [expr {$delta * $align_fast_ratio}]
    if {$delta < 0} {
        # Earlier: its captures lose setup slack, its launches hold slack
        if {[dict get $tap capture_setup] + $delta < $align_setup_guard} { return 0 }
        if {[dict get $tap launch_hold] + $fast < $align_hold_guard} { return 0 }
    } else {
        # Later: its launches lose setup slack, its captures hold slack
        if {[dict get $tap launch_setup] - $delta < $align_setup_guard} { return 0 }
        if {[dict get $tap capture_hold] - $fast < $align_hold_guard} { return 0 }
    }
    return 1
}

proc remove_pad {tap} {
    set pad [lindex [tap_pads $tap] 0]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

proc add_pad {tap} {
    global align_pad_buffer
    set block [ord::get_db_block]
    set input [$tap findITerm A]
    set feed [$input getNet]
    set name [$tap getName]_align[incr ::align_pads]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $align_pad_buffer] $name]
    lassign [$tap getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    $input disconnect
    $input connect $net
}

# -----------------------------------------------------------------------------
# Alignment
# -----------------------------------------------------------------------------
# One round: measure every tap, plan and make the moves, repair hold, and
# route the changed nets again. Returns the number of taps moved.
proc align_round {round stage} {
    global align_clock align_target align_tolerance align_skew align_setup_goal align_max_pads
    global align_hold_margin align_pad_own route_adjustment route_threads threads eco_route_passes out
    set block [ord::get_db_block]
    set figures [measure_taps [taps_of $align_clock]]
    report_taps round$round $figures

    # The target: the block's, or the latest tap that has no pad buffer to
    # lose, whichever is later. No tap moves earlier than align_skew before
    # the target or the latest sink, whichever is later.
    set fixed {}
    set latest_all {}
    dict for {name tap} $figures {
        if {![dict get $tap pads]} { lappend fixed [dict get $tap latest] }
        lappend latest_all [dict get $tap latest]
    }
    set target [expr {max($align_target, [llength $fixed] ? [tcl::mathfunc::max {*}$fixed] : 0.0)}]
    set low [expr {max($target + $align_tolerance, [tcl::mathfunc::max {*}$latest_all]) - $align_skew}]
    puts [format "align: round %d target %.3f ns (block %.3f ns), earliest allowed %.3f ns" $round $target \
        $align_target $low]

    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
    }

    # The latest sink once every tap has come in toward the target as far
    # as its paths allow. Only taps after it come in, since no other move
    # lowers it, and a useful-skew move may go up to it.
    set ceiling $target
    dict for {name tap} $figures {
        set pads [dict get $tap pads]
        set delta 0.0
        while {$pads > 0 && [dict get $tap latest] + $delta > $target + $align_tolerance} {
            set step [expr {-[pad_delay $pads]}]
            if {![move_allowed $tap [expr {$delta + $step}]]} break
            set delta [expr {$delta + $step}]
            incr pads -1
        }
        set ceiling [expr {max($ceiling, [dict get $tap latest] + $delta)}]
    }
    puts [format "align: round %d latest sink once the late taps are in %.3f ns" $round $ceiling]

    set removed 0
    set added 0
    set moves {}
    dict for {name tap} $figures {
        set inst [$block findInst $name]
        set pads [dict get $tap pads]
        set latest [dict get $tap latest]
        set earliest [dict get $tap earliest]
        set delta 0.0
        set why ""
        # Late taps come in
        while {$pads > 0 && $latest + $delta > $ceiling + $align_tolerance} {
            set step [expr {-[pad_delay $pads]}]
            if {![move_allowed $tap [expr {$delta + $step}]]} break
            set delta [expr {$delta + $step}]
            incr pads -1
            set why late
        }
        # Useful skew where the worse of capture and launch is below the
        # block's setup goal and the other side is better by more than two
        # pad buffers
        if {$why eq ""} {
            set capture [dict get $tap capture_setup]
            set launch [dict get $tap launch_setup]
            while {$capture + $delta < $align_setup_goal \
                    && $capture + $delta < $launch - $delta - 2 * [pad_delay [expr {$pads + 1}]]} {
                set step [pad_delay [expr {$pads + 1}]]
                if {$latest + $delta + $step > $ceiling - $align_tolerance} break
                if {$pads + 1 > $align_max_pads || ![move_allowed $tap [expr {$delta + $step}]]} break
                set delta [expr {$delta + $step}]
                incr pads
                set why capture
            }
            while {$why eq "" && $pads > 0 && $launch - $delta < $align_setup_goal \
                    && $launch - $delta < $capture + $delta - 2 * [pad_delay $pads]} {
                set step [expr {-[pad_delay $pads]}]
                if {$earliest + $delta + $step < $low || ![move_allowed $tap [expr {$delta + $step}]]} break
                set delta [expr {$delta + $step}]
                incr pads -1
                set why launch
            }
        }
        set change [expr {$pads - [dict get $tap pads]}]
        if {!$change} continue
        for {set index 0} {$index < -$change} {incr index} { remove_pad $inst; incr removed }
        for {set index 0} {$index < $change} {incr index} { add_pad $inst; incr added }
        lappend moves $name
        puts [format "align: %-34s %-7s %+d pad buffers, latest %.3f ns, expected %.3f ns, setup capture %.3f launch %.3f" \
            $name $why $change $latest [expr {$latest + $delta}] [dict get $tap capture_setup] \
            [dict get $tap launch_setup]]
    }
    puts "align: round $round, [llength $moves] taps moved, $removed pad buffers removed, $added added"
    # ALIGN_PLAN=1 stops here, with the moves listed and nothing saved
    if {[info exists ::env(ALIGN_PLAN)] && $::env(ALIGN_PLAN)} { exit 0 }
    if {![llength $moves]} { return 0 }

    # Hold, where a move took more than the estimate allowed, is repaired as
    # in the closing round, on the extraction with the new nets estimated
    # from placement. The extraction is read again after the moves, since
    # the resizer stops on parasitics read before them (EST-0104).
    read_parasitics $stage 0
    set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.18e-04
    set cells_before [dict create]
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
    repair_timing -hold -hold_margin $align_hold_margin -verbose
    set hold_cells 0
    foreach inst [$block getInsts] { if {![dict exists $cells_before [$inst getName]]} { incr hold_cells } }
    puts "align: round $round, $hold_cells cells added by hold repair"

    # New cells legalized, every other cell held
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]] \
                || [string match $align_pad_own [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets routed again, as in the closing round (eco_close.tcl)
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "align: round $round, $rerouted nets with changed pins routed again"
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
    puts "align: round $round, [llength $ruled] nets with a non-default rule and\
        [clear_worker_edges] nets with wire ends on a worker edge routed again"
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/5_5_align_congestion.rpt
    raise_trunk_guides align $ruled
    foreach {net rule} $rules { $net setNonDefaultRule $rule }
    global_connect
    set_thread_count $route_threads
    detailed_route -output_drc $out/5_5_align_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
    antenna_rounds align $out/5_5_align_antennas $out/5_5_align_drc_antenna.rpt
    set_thread_count $threads
    if {![design_is_routed]} { error "align: some nets are not routed" }
    save_stage 5_5_align
    read_parasitics 5_5_align 1
    return [llength $moves]
}

read_parasitics 5_4_close 0
report_clock_slack
set moved 0
for {set round 1} {$round <= $align_rounds} {incr round} {
    set count [align_round $round [expr {$round == 1 ? "5_4_close" : "5_5_align"}]]
    if {!$count} break
    incr moved $count
    report_clock_slack
}
# A stage without moves saves the closing round's database unchanged
if {!$moved} { save_stage 5_5_align }
report_taps after [measure_taps [taps_of $align_clock]]
foreach corner {slow fast} {
    puts [format "align: after %-4s setup %7.3f ns, hold %7.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts [format "align: after slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_stage 5_5_align
