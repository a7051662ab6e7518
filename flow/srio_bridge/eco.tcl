# =============================================================================
# eco.tcl : transmitter flow control ECO on the base database
# =============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

set base_out  $::env(BASE_OUT)
set eco_synth $out/1_synth.v

# -----------------------------------------------------------------------------
# Base timing
# -----------------------------------------------------------------------------
source flow/srio_bridge/eco_timing.tcl

file delete $out/6_base.odb
file link -symbolic $out/6_base.odb [file normalize $base_out/6_final.odb]
extract_stage 6_base

load_stage 6_base
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
report_eco_timing before 6_base

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Patch from the ECO netlist
# -----------------------------------------------------------------------------
# scripts/eco_patch.py finds the count logic in the ECO netlist from the
# database listing, and checks the patched netlist against it.
source flow/srio_bridge/eco_patch.tcl
write_listing $out/6_base_cells.txt

set liberty [concat [list $lib_slow] [lmap master $sram_masters { set master $out/views/${master}_slow.lib }]]
exec python3 scripts/eco_patch.py --base $out/6_base_cells.txt --eco $eco_synth \
    --liberty {*}$liberty --tcl $out/eco_patch.tcl >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

# The detailed router rewrites the standing wires of nets with a
# non-default rule wherever it passes, and openrcx then read trunk nets as
# open. The trunk nets, found as flow/lib/route.tcl finds them, are sure of
# their rule and are routed afresh after the edits, so that they extract
# whole.
set trunk_rule [$block findNonDefaultRule clock_double]
if {$trunk_rule eq "NULL"} { error "eco: the base has no clock_double rule" }
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_*_trunk_* [[$driver getInst] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL")} { set leaf 1 }
    }
    if {$leaf} continue
    $net setNonDefaultRule $trunk_rule
    lappend trunk_nets $net
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

source $out/eco_patch.tcl
puts "eco: [llength $added] cells added, [llength $added_registers] of them registers"

# -----------------------------------------------------------------------------
# First places
# -----------------------------------------------------------------------------
# Each added cell starts at the middle of the cells on its nets, nets of more
# than 16 pins left out. New cells that see only new cells are placed after
# them.
proc cell_middle {inst placed {skipped {}}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        if {[dict exists $skipped [$net getName]]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} { dict set placed $inst 1 }
}
set waiting $added
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
    set later {}
    foreach inst $waiting {
        set middle [cell_middle $inst $placed]
        if {![llength $middle]} { lappend later $inst; continue }
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    set waiting $later
}
if {[llength $waiting]} { error "eco: [llength $waiting] added cells have no placed neighbour" }

# The count registers start at the middle of the hook cells, the only base
# cells that the count drives. From the middle of their own nets they went
# 1.9 mm away on the base of run r27, so the relaxed places below leave them
# there too.
set hooks {}
foreach iterm $moved_pins {
    set inst [$iterm getInst]
    if {[lsearch -exact $hooks $inst] < 0} { lappend hooks $inst }
}
if {![llength $hooks]} { error "eco: the patch moved no hook pin" }
set anchor_x 0
set anchor_y 0
foreach inst $hooks {
    lassign [$inst getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $hooks]}]
set anchor_y [expr {$anchor_y / [llength $hooks]}]
foreach name $added_registers {
    [$block findInst $name] setLocation $anchor_x $anchor_y
}
puts [format "eco: %d hook cells, count registers start at their middle %.0f %.0f" [llength $hooks] \
    [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]]

# -----------------------------------------------------------------------------
# Relaxed places
# -----------------------------------------------------------------------------
# The first places leave chains of added cells strung out between their base
# neighbours. Every added cell that drives only added cells is moved to the
# middle of its neighbours, twenty times over, which draws each chain into a
# short line between its ends. Gates that drive base loads and the count
# registers stay where they are.
set anchored [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $added_set [$load getInst]]} { dict set anchored $inst 1 }
        }
    }
}
foreach name $added_registers { dict set anchored [$block findInst $name] 1 }
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored $inst]} continue
        set middle [cell_middle $inst $placed]
        if {[llength $middle]} { $inst setLocation {*}$middle }
    }
}

# -----------------------------------------------------------------------------
# Drive strength
# -----------------------------------------------------------------------------
# The ECO netlist's gates are sized for its own placement. Each added cell
# takes the 2x drive of its kind, or the 4x one where its net has four or
# more loads (a 4x load counts twice) or spans more than 100 um. Cells with
# an input on a base net keep at most the 2x drive, to spare the start
# decision's nets their input load, and the new registers are among them
# through their reset.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set resized 0
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> kind drive]} continue
    set on_base 0
    set loads 0
    set span 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads [expr {[string match *_4 [[[$load getInst] getMaster] getName]] ? 2 : 1}]
            }
            set span [net_span $net]
        } elseif {![string match u_link_tx.eco_* [$net getName]] && ![string match u_link_tx.partner_free* [$net getName]] \
                      && [$net getName] ne "u_link_tx.count_mode"} {
            set on_base 1
        }
    }
    set wanted [expr {$loads >= 4 || $span > 100.0 ? 4 : 2}]
    if {$on_base} { set wanted 2 }
    if {$wanted <= $drive} continue
    set stronger [$db findMaster ${kind}_$wanted]
    if {$stronger eq "NULL"} continue
    $inst swapMaster $stronger
    incr resized
}
puts "eco: $resized added cells given a stronger drive"

# -----------------------------------------------------------------------------
# Clock and reset of the new registers
# -----------------------------------------------------------------------------
# The tree is frozen, so the registers join a leaf of link_tx that drives
# ungated registers, the nearest one that clocks none of the start
# decision's launch registers (rx_col in link_rx, may_start, not_blocked)
# and has at least as many sinks as the new registers. On a leaf of two
# sinks in the east strip, the start decision lost 0.14 ns. Their reset is
# the one of that leaf's registers, found through its buffers.
proc leaf_is_gated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

set launch_nets [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $added_set $inst]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[regexp {^u_link_tx\.(may_start|may_start_acked|not_blocked)\\\[|^u_link_rx\.rx_col_} $name]} {
        dict set launch_nets $clock 1
    }
    if {![string match u_link_tx.* $name]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk_link" || [leaf_is_gated $clock]} continue
    dict lappend leaves $clock $inst
}

proc registers_middle {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set new_registers [lmap name $added_registers { $block findInst $name }]
lassign [registers_middle $new_registers] target_x target_y
set leaf ""
dict for {clock sinks} $leaves {
    if {[dict exists $launch_nets $clock] || [llength $sinks] < [llength $new_registers]} continue
    lassign [registers_middle $sinks] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$leaf eq "" || $distance < $nearest} {
        set leaf $clock
        set nearest $distance
    }
}
if {$leaf eq ""} { error "eco: no ungated clk_link leaf in link_tx" }
puts [format "eco: registers on leaf %s (%d sinks), %.0f um from them" [$leaf getName] \
    [llength [dict get $leaves $leaf]] [expr {$nearest / $dbu}]]

# Reset root through buffers
proc reset_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match *buf* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

set leaf_register [lindex [dict get $leaves $leaf] 0]
foreach inst $new_registers {
    [$inst findITerm CLK] connect $leaf
    # A register that resets to 1 has SET_B instead of RESET_B. Both are
    # active low and come from the same reset root, so either joins the
    # leaf's reset net (the set net of r41 was left on its own, at 3.27 ns
    # of slew).
    foreach pin {RESET_B SET_B} {
        set reset [$inst findITerm $pin]
        if {$reset eq "NULL"} continue
        set leaf_reset [[$leaf_register findITerm RESET_B] getNet]
        if {$leaf_reset ne "NULL" && [reset_root $leaf_reset] eq [reset_root [$reset getNet]]} {
            touch [$reset getNet]
            $reset disconnect
            $reset connect $leaf_reset
        }
        touch [$reset getNet]
    }
}
touch $leaf

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The new registers are stitched into the chain after the nearest link_tx
# register of the leaf's chain, in order of distance, with SCE from that
# register's own scan enable net.
set after ""
foreach inst [dict get $leaves $leaf] {
    set successor ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set successor $iterm }
    }
    if {$successor eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$after eq "" || $distance < $best} {
        set after $inst
        set next_scan $successor
        set best $distance
    }
}
if {$after eq ""} { error "eco: no chained register on the leaf" }

set ordered {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    lassign [$after getLocation] after_x after_y
    lappend ordered [list $inst [expr {abs($x - $after_x) + abs($y - $after_y)}]]
}
set scan_enable [[$after findITerm SCE] getNet]
set previous [[$after findITerm Q] getNet]
foreach item [lsort -real -index 1 $ordered] {
    set inst [lindex $item 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    touch $previous
    set previous [[$inst findITerm Q] getNet]
}
touch [$next_scan getNet]
$next_scan disconnect
$next_scan connect $previous
touch $previous
touch $scan_enable
puts "eco: [llength $new_registers] registers stitched after [$after getName]"

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
set_cell_padding
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $added_set $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $added {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# A net whose pins changed loses its wire
set rerouted 0
dict for {name net} $touched {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets with changed pins routed again, [dict size $touched] nets touched"

# The rule is off for the global route and back for the detailed one, as
# in the base's antenna rounds (common.tcl), where a global route with it on
# stopped on GRT-0183 (run r49's closing round)
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setNonDefaultRule NULL
}
puts "eco: [llength $trunk_nets] clock trunk nets routed again with their rule"

global_route -end_incremental -congestion_report_file $out/6_eco_congestion.rpt
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
global_connect

set_thread_count $route_threads
detailed_route -output_drc $out/6_eco_drc.rpt -droute_end_iter $eco_route_passes -verbose 1

set_thread_count $threads

# The antenna rounds run in a session of their own (eco_finish.tcl), because
# a global route after the incremental one stopped in the same session (run
# r42: ODB-0269, then a vector range check)
save_stage 6_eco_route
