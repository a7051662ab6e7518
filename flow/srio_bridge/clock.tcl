# =============================================================================
# clock.tcl : srio_bridge clock trunks, taps and regions
# =============================================================================

# Sourced by the clock tree stage on the placed database. Positions are in
# microns from the die origin, and regions are found from the macros.

# Segments are long enough that the farthest taps, up to 4.0 mm from the
# pins along their corridors, are three stages away. At 1150 um the link and
# east taps took five stages, and the alignment then delayed every tap to
# 4.1 ns at ss (run r22). At 1300 um an east corridor of 3,902 um took five
# again, with every sink 0.56 ns later (run r35).
set trunk_stage         sky130_fd_sc_hd__clkinv_16
set trunk_segment       1350.0
set trunk_buffer        sky130_fd_sc_hd__clkbuf_16
set tap_fanout          4
set macro_buffer        sky130_fd_sc_hd__clkbuf_8
set lone_buffer         sky130_fd_sc_hd__clkbuf_4
# Gates, leaf clusters and register groups are kept small for the 150 ps
# clock slew allowed at tt. Leaves of 31 to 40 registers over 120 um, and
# sdlclkp_4 gates driving 11 to 20 registers directly, put 4,134 register
# clock pins up to 244 ps (run r15). Half the registers on each tap keep
# the smaller clusters to the old number of tree levels (run r16).
set gate_tree_fanout    8
set gate_tree_span      80.0
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffers  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cluster_size        16
set cluster_diameter    50.0
# A register farther than this from the driver of its leaf moves to a
# nearer leaf of its tree. u_link_rx.store_wr_addr[3] sat 440 um from the
# other registers of its leaf and was the latest sink (run r46).
set leaf_reach          100.0
set group_size          240
set gate_group_size     64
set tree_group_size     16
# A part of clock gates spans at most this much, because its final stage
# drives the gates directly. A part that reached from the slot gates to the
# outbound word gate 1.1 mm away clocked that gate's registers 0.7 ns after
# the rest of its tap (run r22).
set gate_group_span     300.0
# Every gate over more registers or a wider span than one gate can drive is
# repeated until each copy drives its registers directly. With a tree below
# them the slot gates of link_tx were clocked 1.3 ns before the registers
# that launch their enables, and the gated trees held the latest sinks, to
# which every other tap was padded (run r40).
set gate_split_limit    [expr {$gate_tree_fanout + 1}]
set gate_split_size     [expr {$gate_tree_fanout + 1}]
set gate_split_span     $gate_tree_span
# SRAM clock pins on one final trunk stage. Four clkbuf_8 pin buffers over
# two macros' length on one stage broke the 0.75 ns slew limit at their
# inputs (run r15).
set macro_group_size    2

# Tap alignment buffers. The first one ahead of a final stage drives that
# stage's large input and takes about 0.42 ns at ss, each further one 0.23 ns.
set pad_buffer          sky130_fd_sc_hd__clkbuf_4
set pad_first           0.42
set pad_step            0.23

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

proc load_center {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# A clock gate counts where its registers are
proc sink_point {iterm} {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL"} { return [load_center [$gated getNet]] }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set pin [expr {[$cell findMTerm X] ne "NULL" ? "X" : "Y"}]
    [$inst findITerm $pin] connect $output
    return $inst
}

proc add_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Every tap is reached through the same number of stages, spaced evenly
# along its own path, so trunk delays differ only by wire. The paths that
# leave the corner along one corridor share a first stage beside the root
# buffer, which then drives only one inverter for each corridor. The last
# stage is left to the caller, which puts one at the center of each group of
# sinks. An inverting stage makes the count even. Returns the nets of each
# path by region, root net first and tap net last.
proc build_trunk {port paths} {
    global trunk_stage trunk_buffer trunk_segment
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]

    set stages 1
    dict for {name points} $paths {
        set stages [expr {max($stages, int(ceil([path_length $points] / $trunk_segment)))}]
    }
    if {[[[ord::get_db] findMaster $trunk_stage] findMTerm Y] ne "NULL"} {
        set stages [expr {$stages + ($stages + 1) % 2}]
    }

    set root_net [add_clock_net ${port}_root]
    foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $root_net }
    set root_point [lindex [dict get $paths [lindex [dict keys $paths] 0]] 0]
    add_buffer $trunk_buffer ${port}_trunk_root {*}$root_point $port_net $root_net

    set firsts [dict create]
    set trunk [dict create]
    dict for {name points} $paths {
        set corridor [lindex $points 1]
        if {![dict exists $firsts $corridor]} {
            set index [expr {[dict size $firsts] + 1}]
            set output [add_clock_net ${port}_first_$index]
            add_buffer $trunk_stage ${port}_trunk_first_$index {*}$root_point $root_net $output
            dict set firsts $corridor $output
        }
        set length [path_length $points]
        set nets [list $root_net [dict get $firsts $corridor]]
        for {set stage 2} {$stage <= $stages} {incr stage} {
            set output [add_clock_net ${port}_${name}_$stage]
            set point [point_along $points [expr {$length * ($stage - 1) / $stages}]]
            add_buffer $trunk_stage ${port}_trunk_${name}_$stage {*}$point [lindex $nets end] $output
            lappend nets $output
        }
        dict set trunk $name $nets
        puts [format "clock: %s %s tap at %.0f %.0f, %d stages and one per group over %.0f um" $port $name \
            {*}[lindex $points end] $stages $length]
    }
    return $trunk
}

# Halve a group of sinks across its longer side until no part holds more
# than the given number of sinks or spans more than the given length
proc split_group {sinks limit {span 1e9}} {
    if {[llength $sinks] <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} { return [list $sinks] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
        [split_group [lrange $sorted $middle end] $limit $span]]
}

# Each SRAM clock pin gets a buffer of its own just outside the macro edge
# nearest the pin, because the pins of one region lie up to 2 mm apart and
# the macro view allows only 0.5 ns of slew.
proc buffer_macro_pins {sinks net} {
    global macro_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        set box [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set edges [dict create \
            west  [expr {$x - [$box xMin] / double($dbu)}] east  [expr {[$box xMax] / double($dbu) - $x}] \
            south [expr {$y - [$box yMin] / double($dbu)}] north [expr {[$box yMax] / double($dbu) - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
        switch $side {
            west  { set x [expr {[$box xMin] / double($dbu) - 12}] }
            east  { set x [expr {[$box xMax] / double($dbu) + 5}] }
            south { set y [expr {[$box yMin] / double($dbu) - 8}] }
            north { set y [expr {[$box yMax] / double($dbu) + 5}] }
        }
        set output [add_clock_net [$inst getName]_[[$iterm getMTerm] getName]_clock]
        add_buffer $macro_buffer [$inst getName]_[[$iterm getMTerm] getName]_buffer $x $y $net $output
        $iterm disconnect
        $iterm connect $output
    }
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
set retry_low_top   [lindex [box_of u_retry_store*u_lo] 3]
set retry_high_foot [lindex [box_of u_retry_store*u_hi] 1]
lassign [box_of {u_in_store* u_out_store*}]     block_x0 block_y0 block_x1 block_y1
lassign [box_of u_read_table*]                  table_x0 table_y0 table_x1 table_y1

# The west region holds most registers of the mesh-side units, so it is cut
# in two halves to keep each leaf tree shallow
set west_half [expr {($core_y0 + $core_y1) / 2}]
set regions [dict create \
    west_south [list $core_x0 $core_y0 $block_x0 $west_half] \
    west_north [list $core_x0 $west_half $block_x0 $core_y1] \
    south      [list $block_x0 $core_y0 $retry_x0 $block_y0] \
    north      [list $block_x0 $block_y1 $block_x1 $core_y1] \
    link       [list $block_x1 $retry_y1 $retry_x1 $core_y1] \
    east       [list $retry_x1 $core_y0 $core_x1 $core_y1]]

# Corridors that the trunks follow: the strip west of the read table, the
# south and north channels, the gap between the store block and the retry
# store, and the retry store channel
set west_x    [expr {($core_x0 + $table_x0) / 2}]
set south_y   [expr {($core_y0 + $block_y0) / 2}]
set north_y   [expr {($block_y1 + $core_y1) / 2}]
set pocket_x  [expr {($block_x1 + $retry_x0) / 2}]
set channel_y [expr {($retry_low_top + $retry_high_foot) / 2}]
set strip_x   [expr {($retry_x1 + $core_x1) / 2}]

proc root_point {port} {
    global core_y0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_y0 + 5}]]
}

# -----------------------------------------------------------------------------
# Wide clock gates split by location
# -----------------------------------------------------------------------------
# A gate over a whole 64-bit word, or over registers spread far apart, is
# repeated, one copy for each group of registers, with the same inputs, so
# that its tree has the one level that the other gates have. The outbound
# word gate alone, with 64 registers over 400 um, clocked them 0.6 ns after
# the rest of its region, and the packet CRC gates of in_convert, with 32
# registers over 1 mm, 0.4 ns, and the alignment then delayed every tap by
# as much (runs r22 and r24).
set link_net [[$block findBTerm clk_link] getNet]
set copies 0
foreach iterm [$link_net getITerms] {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set net [$gated getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend loads [list $load [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set parts [split_group $loads $gate_split_limit $gate_split_span]
    if {[llength $parts] == 1} continue
    set index 0
    foreach part [lrange [split_group $loads $gate_split_size $gate_split_span] 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[incr index]]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set output [add_clock_net [$net getName]_copy$index]
        [$copy findITerm GCLK] connect $output
        move_sinks $part $output
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock: clk_link $copies clock gate copies"

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------
# Each gate of clk_link is moved to the center of its registers, so that a
# gate can drive a compact group directly. Detailed placement legalizes it
# after the tree is built.
set moved_gates 0
foreach iterm [$link_net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    lassign [load_center [$gated getNet]] x y
    [$iterm getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved_gates
}
puts "clock: clk_link $moved_gates gates moved to their registers"

# -----------------------------------------------------------------------------
# clk_link: one tap in each region
# -----------------------------------------------------------------------------
set link_sinks [split_sinks $link_net $regions]
set tap [dict create]
dict for {name box} $regions { dict set tap $name [tap_point [dict get $link_sinks $name] $box] }

set root [root_point clk_link]
lassign $root root_x root_y
proc to_tap {name} { return [dict get $::tap $name] }
proc tap_x {name} { return [lindex [dict get $::tap $name] 0] }
proc tap_y {name} { return [lindex [dict get $::tap $name] 1] }

set link_paths [dict create \
    west_south [list $root [list $west_x $root_y] [list $west_x [tap_y west_south]] [to_tap west_south]] \
    west_north [list $root [list $west_x $root_y] [list $west_x [tap_y west_north]] [to_tap west_north]] \
    north      [list $root [list $west_x $root_y] [list $west_x $north_y] [list [tap_x north] $north_y] \
                     [to_tap north]] \
    south      [list $root [list $root_x $south_y] [list [tap_x south] $south_y] [to_tap south]] \
    link       [list $root [list $root_x $south_y] [list $pocket_x $south_y] [list $pocket_x [tap_y link]] \
                     [to_tap link]] \
    east       [list $root [list $root_x $south_y] [list $pocket_x $south_y] [list $pocket_x $channel_y] \
                     [list $strip_x $channel_y] [list $strip_x [tap_y east]] [to_tap east]]]

# Each region's registers, clock gates and SRAM clock pins hang on final
# trunk stages of their own, one at the center of each group of sinks.
# Registers come in parts small enough for a tree of one level of clusters,
# which the tree builder makes. Clock gates are driven directly by their
# final stage, in parts of their own, and are split by what hangs below
# them: registers alone, a tree that exists only because its registers are
# spread out, or a tree over more registers than one gate can drive. The
# alignment then delays each part on its own. The last trunk stage of a
# region is repeated at its place for every four groups, so that no stage
# drives more than four final stages across the region.
proc sink_group {sink} {
    set inst [[lindex $sink 0] getInst]
    if {[[$inst getMaster] isBlock]} { return macros }
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL"} { return registers }
    if {![needs_tree [$gated getNet]]} { return gates }
    return [expr {[llength [[$gated getNet] getITerms]] > $::gate_tree_fanout + 1 ? "tree_gates" : "spread_gates"}]
}

set clock_taps [dict create]
set direct_taps {}
set link_trunk [build_trunk clk_link $link_paths]
dict for {name nets} $link_trunk {
    set groups [dict create registers {} gates {} spread_gates {} tree_gates {} macros {}]
    foreach sink [dict get $link_sinks $name] { dict lappend groups [sink_group $sink] $sink }
    puts "clock: clk_link $name has [llength [dict get $groups registers]] registers,\
        [llength [dict get $groups gates]] gates, [llength [dict get $groups spread_gates]] spread gates,\
        [llength [dict get $groups tree_gates]] gates with trees and [llength [dict get $groups macros]] SRAM clock pins"

    set parts [dict create]
    foreach {group limit span} [list registers $group_size 1e9 gates $gate_group_size $gate_group_span \
            spread_gates $tree_group_size $gate_group_span tree_gates $tree_group_size $gate_group_span \
            macros $macro_group_size 1e9] {
        if {![llength [dict get $groups $group]]} continue
        set index 0
        foreach part [split_group [dict get $groups $group] $limit $span] { dict set parts $group[incr index] $part }
    }

    set box [dict get $regions $name]
    set points [lmap {group sinks} $parts { list $group {*}[tap_point $sinks $box] }]
    set last [lindex $nets end]
    set stage [[$last getFirstOutput] getInst]
    lassign [$stage getLocation] stage_x stage_y
    set branch 0
    foreach share [split_group $points $tap_fanout] {
        if {[incr branch] == 1} {
            set feed $last
        } else {
            set feed [add_clock_net [$last getName]_branch$branch]
            add_buffer $trunk_stage [$stage getName]_branch$branch [expr {$stage_x / double($dbu)}] \
                [expr {$stage_y / double($dbu)}] [lindex $nets end-1] $feed
        }
        foreach point $share {
            lassign $point group x y
            set sinks [dict get $parts $group]
            set net [add_clock_net clk_link_${name}_$group]
            add_buffer $trunk_stage clk_link_tap_${name}_$group $x $y $feed $net
            if {[string match macros* $group]} { buffer_macro_pins $sinks $net } else { move_sinks $sinks $net }
            dict lappend clock_taps clk_link $net
            if {![string match registers* $group]} { lappend direct_taps $net }
        }
    }
}

# -----------------------------------------------------------------------------
# clk_mesh: up the west strip to the mesh-side units
# -----------------------------------------------------------------------------
set mesh_net [[$block findBTerm clk_mesh] getNet]
set mesh_box [list $core_x0 $west_half $block_x1 $core_y1]
set mesh_sinks [split_sinks $mesh_net [dict create north $mesh_box]]
set mesh_tap [tap_point [dict get $mesh_sinks north] $mesh_box]
set root [root_point clk_mesh]
set mesh_trunk [build_trunk clk_mesh [dict create north [list $root [list $west_x [lindex $root 1]] \
    [list $west_x [lindex $mesh_tap 1]] $mesh_tap]]]
set mesh_tap_net [add_clock_net clk_mesh_north_tap]
add_buffer $trunk_stage clk_mesh_tap_north {*}$mesh_tap [lindex [dict get $mesh_trunk north] end] $mesh_tap_net
move_sinks [dict get $mesh_sinks north] $mesh_tap_net
dict set clock_taps clk_mesh [list $mesh_tap_net]

# clk_apb serves only the west end. A root buffer beside the port drives its
# tree, since the port alone, driving the wire to the tree builder's root
# buffer, broke the 0.75 ns slew limit (run r15).
set apb_port_net [[$block findBTerm clk_apb] getNet]
set apb_net [add_clock_net clk_apb_root]
foreach iterm [$apb_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $apb_net
}
add_buffer $clock_root_buffer clk_apb_trunk_root {*}[root_point clk_apb] $apb_port_net $apb_net
dict set clock_taps clk_apb [list $apb_net]
