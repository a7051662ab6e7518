# =============================================================================
# clock.tcl : srio_bridge clock trunks, taps and regions
# =============================================================================

# Sourced by the clock tree stage on the placed database. Positions are in
# microns from the die origin, and regions are found from the macros.

set trunk_buffer        sky130_fd_sc_hd__clkbuf_16
set pad_buffer          sky130_fd_sc_hd__clkbuf_4
set trunk_segment       1500.0
set gate_tree_fanout    32
set gate_tree_span      150.0
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffers  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc box_of {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set matched 0
        foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set matched 1 } }
        if {!$matched} continue
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        set corners [lmap value $corners { expr {$value / double($dbu)} }]
        if {$box eq {}} { set box $corners; continue }
        lassign $box x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
    if {$box eq {}} { error "clock: no macro matches $patterns" }
    return $box
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
}

# A gated net gets a tree of its own when it has many registers, or when
# they are spread so far that the gate alone would drive a slow edge
proc needs_tree {net} {
    global gate_tree_fanout gate_tree_span
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [expr {[llength $xs] > $gate_tree_fanout + 1 || $span > $gate_tree_span}]
}

# A clock gate counts where its registers are, since the tree builder
# moves it there
proc sink_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gated [[$iterm getInst] findITerm GCLK]
    set loads [expr {$gated ne "NULL" ? [[$gated getNet] getITerms] : [list $iterm]}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load $loads {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Sinks of a clock net by region: every load goes to the region nearest it
proc split_sinks {net regions} {
    set split [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [sink_point $iterm] x y
        set best ""
        dict for {name box} $regions {
            set distance [box_distance $box $x $y]
            if {$best eq "" || $distance < $nearest} { set best $name; set nearest $distance }
        }
        dict lappend split $best [list $iterm $x $y]
    }
    return $split
}

# The tap sits at the center of its sinks, held inside its region
proc tap_point {sinks box} {
    lassign $box x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    return [list [expr {min(max($sum_x / $count, $x0 + 10), $x1 - 10)}] [expr {min(max($sum_y / $count, $y0 + 10), $y1 - 10)}]]
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {$distance / $step}]
            return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

proc add_buffer {master name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc add_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Every tap is reached through the same number of buffers, spaced evenly
# along its own path from the root buffer, so trunk delays differ only by
# wire. Returns the nets of each path by region, root net first and tap net
# last.
proc build_trunk {port paths} {
    global trunk_buffer trunk_segment
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]

    set stages 1
    dict for {name points} $paths {
        set stages [expr {max($stages, int(ceil([path_length $points] / $trunk_segment)))}]
    }

    set root_net [add_clock_net ${port}_root]
    foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $root_net }
    set root_point [lindex [dict get $paths [lindex [dict keys $paths] 0]] 0]
    add_buffer $trunk_buffer ${port}_trunk_root {*}$root_point $port_net $root_net

    set trunk [dict create]
    dict for {name points} $paths {
        set length [path_length $points]
        set nets [list $root_net]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set output [add_clock_net ${port}_${name}_$stage]
            set point [point_along $points [expr {$length * $stage / $stages}]]
            add_buffer $trunk_buffer ${port}_trunk_${name}_$stage {*}$point [lindex $nets end] $output
            lappend nets $output
        }
        dict set trunk $name $nets
        puts [format "clock: %s %s tap at %.0f %.0f, %d buffers over %.0f um" $port $name {*}$point $stages $length]
    }
    return $trunk
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] \
    core_x0 core_y0 core_x1 core_y1

lassign [box_of u_retry_store*]                 retry_x0 retry_y0 retry_x1 retry_y1
lassign [box_of {u_out_store* u_read_table*}]   row_a_x0 row_a_y0 row_a_x1 row_a_y1
lassign [box_of u_in_store*]                    row_b_x0 row_b_y0 row_b_x1 row_b_y1

set regions [dict create \
    east   [list $retry_x1 $core_y0 $core_x1 $core_y1] \
    link   [list $row_a_x1 $retry_y1 $retry_x1 $core_y1] \
    north  [list $core_x0 $row_a_y1 $row_a_x1 $core_y1] \
    middle [list $core_x0 $row_b_y1 $retry_x0 $row_a_y0]]

# Corridors that the trunks follow: the west channel, the middle band, the
# gap between row A and the retry store, and the channel above the retry store
set west_x   [expr {($core_x0 + min($row_a_x0, $row_b_x0)) / 2}]
set middle_y [expr {($row_b_y1 + $row_a_y0) / 2}]
set gap_x    [expr {($row_a_x1 + $retry_x0) / 2}]
set above_y  [expr {($retry_y1 + $row_a_y0) / 2}]
set strip_x  [expr {($retry_x1 + $core_x1) / 2}]

proc root_point {port} {
    global core_y0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_y0 + 5}]]
}

# -----------------------------------------------------------------------------
# clk_link: one tap in each region
# -----------------------------------------------------------------------------
set link_net [[$block findBTerm clk_link] getNet]
set link_sinks [split_sinks $link_net $regions]
set tap [dict create]
dict for {name box} $regions { dict set tap $name [tap_point [dict get $link_sinks $name] $box] }

set root [root_point clk_link]
set link_paths [dict create \
    middle [list $root [list $west_x [lindex $root 1]] [list $west_x $middle_y] \
                 [list [lindex [dict get $tap middle] 0] $middle_y] [dict get $tap middle]] \
    north  [list $root [list $west_x [lindex $root 1]] [list $west_x [lindex [dict get $tap north] 1]] \
                 [dict get $tap north]] \
    link   [list $root [list $west_x [lindex $root 1]] [list $west_x $middle_y] [list $gap_x $middle_y] \
                 [list $gap_x [lindex [dict get $tap link] 1]] [dict get $tap link]] \
    east   [list $root [list $west_x [lindex $root 1]] [list $west_x $middle_y] [list $gap_x $middle_y] \
                 [list $gap_x $above_y] [list $strip_x $above_y] [dict get $tap east]]]

# A clock gate adds about one buffer's delay ahead of its registers, and a
# gated tree about two more. Gates that drive their registers directly take
# their clock from the trunk stage before the tap, and gates with a tree of
# their own from the stage before that, each group through a buffer of its
# own at its center.
proc gate_group {sink} {
    set gated [[[lindex $sink 0] getInst] findITerm GCLK]
    if {$gated eq "NULL"} { return registers }
    return [expr {[needs_tree [$gated getNet]] ? "tree_gates" : "gates"}]
}

set clock_taps [dict create]
set link_trunk [build_trunk clk_link $link_paths]
dict for {name nets} $link_trunk {
    set groups [dict create registers {} gates {} tree_gates {}]
    foreach sink [dict get $link_sinks $name] { dict lappend groups [gate_group $sink] $sink }
    puts "clock: clk_link $name has [llength [dict get $groups registers]] sinks,\
        [llength [dict get $groups gates]] gates and [llength [dict get $groups tree_gates]] gates with trees"

    move_sinks [dict get $groups registers] [lindex $nets end]
    dict lappend clock_taps clk_link [lindex $nets end]
    foreach {group feed} [list gates [lindex $nets end-1] tree_gates [lindex $nets end-2]] {
        set sinks [dict get $groups $group]
        if {![llength $sinks]} continue
        set net [add_clock_net clk_link_${name}_$group]
        add_buffer $trunk_buffer clk_link_trunk_${name}_$group {*}[tap_point $sinks [dict get $regions $name]] $feed $net
        move_sinks $sinks $net
        dict lappend clock_taps clk_link $net
    }
}

# -----------------------------------------------------------------------------
# clk_mesh: up the west channel to the north band
# -----------------------------------------------------------------------------
set mesh_net [[$block findBTerm clk_mesh] getNet]
set mesh_sinks [split_sinks $mesh_net [dict create north [dict get $regions north]]]
set mesh_tap [tap_point [dict get $mesh_sinks north] [dict get $regions north]]
set root [root_point clk_mesh]
set mesh_trunk [build_trunk clk_mesh [dict create north [list $root [list $west_x [lindex $root 1]] \
    [list $west_x [lindex $mesh_tap 1]] $mesh_tap]]]
set mesh_tap_net [lindex [dict get $mesh_trunk north] end]
move_sinks [dict get $mesh_sinks north] $mesh_tap_net
dict set clock_taps clk_mesh [list $mesh_tap_net]

# clk_apb serves only the west end, so its tree starts at the port
dict set clock_taps clk_apb [list [[$block findBTerm clk_apb] getNet]]
