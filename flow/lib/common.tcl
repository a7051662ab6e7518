# =============================================================================
# common.tcl : views, stage databases and constraints
# =============================================================================

source $::env(BLOCK_SETUP)
set out $::env(OUT)
set_thread_count $threads

proc read_libraries {} {
    global lib_slow lib_fast sram_masters out
    define_corners slow fast
    read_liberty -corner slow $lib_slow
    read_liberty -corner fast $lib_fast
    foreach master $sram_masters {
        read_liberty -corner slow $out/views/${master}_slow.lib
        read_liberty -corner fast $out/views/${master}_fast.lib
    }
}

proc read_physical {} {
    global tech_lef cell_lef sram_masters out
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $out/views/$master.lef
    }
}

proc load_stage {name} {
    global out dont_use
    read_libraries
    read_db $out/$name.odb
    set_dont_use $dont_use
}

# The flow leaves scan_en free, so that shift paths into scan inputs get
# their hold repair. Sign-off holds it in each mode by case analysis.
proc read_constraints {} {
    global sdc_func
    read_sdc $sdc_func
    unset_case_analysis [get_ports scan_en]
}

proc set_parasitic_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3
}

# Sites kept free beside each cell by legalization. Every cell keeps
# cell_padding sites each side, so that pins stay reachable on met1 in the
# densest parts; conb_1 keeps at least one, since beside some cells it
# breaks npc.2.
proc set_cell_padding {} {
    global cell_padding tie_cell
    if {$cell_padding > 0} {
        set_placement_padding -global -left $cell_padding -right $cell_padding
    }
    set tie_padding [expr {max($cell_padding, 1)}]
    set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    puts "stage: wrote $out/$name.odb"
}

# The detailed router stops with DRT-1231 when a standing wire ends inside a
# pin on the edge of one of its workers and every access point of that pin
# lies across the edge. Workers are seven gcells wide, and later passes
# shift them by one to six gcells, so any gcell line can be an edge (run
# r39 stopped so in the third pass of an antenna round). Such wires are
# taken off before each detailed route of a routed database. Only li1 and
# met1 shapes are read, since the pins are there.
proc wire_ends_on_line {net box axis line} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {li1 met1}} continue
            if {$axis eq "x"} {
                set ends [list [$shape xMin] [$shape xMax] [expr {([$shape xMin] + [$shape xMax]) / 2}]]
                set across [expr {[$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]}]
            } else {
                set ends [list [$shape yMin] [$shape yMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                set across [expr {[$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax]}]
            }
            if {$across && $line in $ends} { return 1 }
        }
    }
    return 0
}

proc clear_worker_edges {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set origin_x [lindex [$grid getGridX] 0]
    set origin_y [lindex [$grid getGridY] 0]
    set pitch_x [expr {[lindex [$grid getGridX] 1] - $origin_x}]
    set pitch_y [expr {[lindex [$grid getGridY] 1] - $origin_y}]
    set nets [dict create]
    foreach iterm [$block getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $nets [$net getName]]} continue
        set points [$iterm getPrefAccessPoints]
        if {![llength $points]} continue
        set box [$iterm getBBox]
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        foreach axis {x y} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] \
                origin [list $origin_x $origin_y] pitch [list $pitch_x $pitch_y] offset [list $inst_x $inst_y] {
            set first [expr {$origin + (($low - $origin + $pitch - 1) / $pitch) * $pitch}]
            for {set line $first} {$line <= $high} {incr line $pitch} {
                set below 0
                set above 0
                foreach point $points {
                    set coordinate [expr {$offset + [lindex [$point getPoint] [expr {$axis eq "x" ? 0 : 1}]]}]
                    if {$coordinate <= $line} { incr below }
                    if {$coordinate >= $line} { incr above }
                }
                if {$below && $above} continue
                if {[wire_ends_on_line $net $box $axis $line]} {
                    dict set nets [$net getName] $net
                    break
                }
            }
        }
    }
    dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
    return [dict size $nets]
}

# -----------------------------------------------------------------------------
# Clock trunks on the clock layers
# -----------------------------------------------------------------------------
# The global router keeps non-leaf clock nets on the clock layers when it
# routes the whole block, but not when it routes nets again incrementally or
# against standing wires. There the trunk nets of run r46 took up to 1.7 mm
# of met1 and met2 each, and the taps behind them were clocked up to 0.35 ns
# later at sign-off than the clock stage had aligned them, against 0.29 ns
# earlier behind trunks that kept met3 and met4. After such a route the
# trunks are routed once more with the signal layers raised to the clock
# layers, and the other nets of that route get their guides back.

# Pins of a net with their cells, masters and places
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getOrient] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc net_guides {nets} {
    set saved {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend saved $net $guides
    }
    return $saved
}

proc put_guides {saved} {
    foreach {net guides} $saved {
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $term
        }
    }
}

# Length in um of the guides of the given nets that run below the clock
# layers over more than one gcell. Pin access takes single gcells, on li1
# and met1, and does not count.
proc guide_length_below_clock_layers {nets} {
    global clock_layer_min
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer $clock_layer_min] getRoutingLevel]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    foreach net $nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $lowest} continue
            set box [$guide getBox]
            if {[$box dx] == [$box dy]} continue
            set length [expr {$length + max([$box dx], [$box dy]) / double($dbu)}]
        }
    }
    return $length
}

# A clock net above the leaves: every load is a buffer, an inverter or a
# diode, as the global router's own test has it
proc is_clock_branch {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *__diode_* [[$inst getMaster] getName]]} continue
        if {[$inst findITerm GCLK] ne "NULL" || [$inst findITerm SCD] ne "NULL"} { return 0 }
        if {[$inst findITerm X] eq "NULL" && [$inst findITerm Y] eq "NULL"} { return 0 }
    }
    return 1
}

# Call after a global route of the nets without wires on a routed database.
# The trunks and every other clock net above the leaves among those nets
# are raised.
proc raise_trunk_guides {tag trunks} {
    global clock_layer_min signal_layer_min signal_layer_max
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || $net in $trunks} continue
        if {[is_clock_branch $net]} {
            lappend trunks $net
        } elseif {[llength [$net getGuides]]} {
            lappend others $net
        }
    }
    set before [guide_length_below_clock_layers $trunks]
    set saved [net_guides $others]
    set_routing_layers -signal $clock_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
    global_route -congestion_iterations 10 -allow_congestion
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
    put_guides $saved
    puts [format "%s: %d trunk and branch clock nets raised to the clock layers, guides below them %.0f um before, %.0f um after" \
        $tag [llength $trunks] $before [guide_length_below_clock_layers $trunks]]
}

# Violating pins of a check_antennas report, with their nets
proc antenna_pins {report} {
    set block [ord::get_db_block]
    set pins [dict create]
    set file [open $report]
    set net ""
    set pin ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [string match "*(VIOLATED)*" $line]} { dict set pins $pin $net }
    }
    close $file
    return $pins
}

# A buffer beside an input, so that the long wire ends on the buffer
proc buffer_antenna_pin {iterm} {
    global antenna_buffer_cell
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $antenna_buffer_cell -load_pins [get_pins $pin_name] -location $location \
        -buffer_name antenna_buffer -net_name antenna_net
}

# Setup slack to spare for a buffer at a macro input
proc pin_has_slack {iterm} {
    global antenna_buffer_slack
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property $pin slack_max] >= $antenna_buffer_slack}]
}

# Pins that keep diodes and never get an antenna buffer: pins on clock nets,
# where a buffer delays the sinks behind it against the rest of the tree (a
# buffer on the clock pin of u_link_rx.store_wr_addr[3] made it the latest
# sink in run r46), and the block's antenna_keep_pins, whose paths have no
# delay to spare
proc antenna_buffer_allowed {iterm} {
    global antenna_keep_pins
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach pattern $antenna_keep_pins {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

# One antenna round on a routed database. Pins of macros with slack to
# spare, and pins whose nets still broke the rule after the last round, get
# a buffer beside them, since diodes alone piled up on them round after
# round (16 data inputs of the read table's SRAM kept 10 more diodes each
# round on r41's routed database, on long met4 wires to a gate area of
# 0.06 um2), unless antenna_buffer_allowed keeps them to diodes. The other
# pins get diodes. The nets of new cells, the nets on worker edges and every
# net with a non-default rule lose their wires and are routed again,
# globally against the standing wires and then in detail. A detailed route
# over standing wires of the clock trunks' rule left 39 of them open to
# openrcx (r40's timing ECO database), and with the rule off it rewrote
# them at the default width. An incremental route of the diodes alone
# stopped on DRT-1231 in run r39, and a second detailed route in the same
# session after that error left 145 shorts (run r40). Congestion is allowed, since the detailed
# router otherwise refuses the guides through its overflow (DRT-0352).
proc antenna_round {tag report previous drc_report passes} {
    set block [ord::get_db_block]

    # Placement estimates for the slack of each pin and for the buffers.
    # After the detailed route the resizer stopped on stale parasitics
    # (EST-0104) in the timing ECO stage.
    estimate_parasitics -placement
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

    set buffers {}
    dict for {pin_name net_name} [antenna_pins $report] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { error "$tag: antenna pin $pin_name not found" }
        set master [[$iterm getInst] getMaster]
        if {[string match *__diode_* [$master getName]]} continue
        if {[string match antenna_buffer* [[$iterm getInst] getName]]} continue
        if {![antenna_buffer_allowed $iterm]} continue
        if {![dict exists $previous $net_name] && !([$master isBlock] && [pin_has_slack $iterm])} continue
        buffer_antenna_pin $iterm
        lappend buffers $pin_name
    }
    if {[llength $buffers]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement -verbose
    }

    # Rule off for the repair's own global route and the round's, which
    # dropped it from clock trunks and stopped on GRT-0183 (runs r41 and
    # r44). The detailed route puts it back on the trunks it routes afresh.
    set ruled {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -allow_congestion
    foreach {net rule} $ruled {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
    }
    set edges [clear_worker_edges]
    puts "$tag: [llength $buffers] antenna buffers, [expr {$added - [llength $buffers]}] diodes,\
        $edges nets on worker edges and [expr {[llength $ruled] / 2}] ruled nets routed again"
    global_route -congestion_iterations 10 -allow_congestion
    raise_trunk_guides $tag [dict keys $ruled]
    foreach {net rule} $ruled { $net setNonDefaultRule $rule }
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1
}

# Antenna rounds on a routed database, until check_antennas passes or the
# block's round limit is reached. Returns the number of antenna nets left.
proc antenna_rounds {tag report_prefix drc_report} {
    global route_antenna_rounds antenna_route_passes
    set round 0
    set previous [dict create]
    while {[check_antennas -report_file ${report_prefix}_$round.rpt] && $round < $route_antenna_rounds} {
        set report ${report_prefix}_$round.rpt
        incr round
        antenna_round "$tag round $round" $report $previous $drc_report $antenna_route_passes
        set previous [dict create]
        dict for {pin net} [antenna_pins $report] { dict set previous $net 1 }
    }
    set left [check_antennas -report_file ${report_prefix}.rpt]
    puts "$tag: $round antenna rounds, $left antenna nets left"
    return $left
}

# Worst and total negative setup slack of each clock at ss
proc report_clock_slack {} {
    puts [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
        set worst [find_timing_paths -path_group $name -path_delay max -corner slow -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        puts [format "%-10s %10.3f %12.3f %10d" $name $wns $total [llength $paths]]
    }
}

proc report_stage {name} {
    global out
    set report $out/$name.rpt
    report_design_area
    report_clock_slack
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -corner slow > $report
    report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# GDS of a stage, streamed from its DEF. The kit's layer map has no fill
# purpose, so KLayout would drop the fill: lines added to a copy put it on
# the kit's fill layers (met1 36/28 to met5 59/28). Cells come from the
# kit's and the SRAMs' GDS. LEF paths are made absolute, since KLayout reads
# relative ones from the DEF's folder and drops the vias of LEFs that it
# can't find with only a warning.
proc stream_gds {name} {
    global out tech_lef cell_lef sram_masters sram_dir
    write_def $out/$name.def

    set layer_map $out/$name.map
    set in [open $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map]
    set text [read $in]
    close $in
    set map [open $layer_map w]
    puts $map $text
    foreach {layer number} {met1 36 met2 41 met3 34 met4 51 met5 59} {
        puts $map [format "%-7s %-24s %-3d 28" $layer FILL $number]
    }
    close $map

    set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
    set lefs [concat [list $tech_lef $cell_lef] [lmap master $sram_masters { file normalize $out/views/$master.lef }]]
    set layouts [concat [list $cell_gds] [lmap master $sram_masters { set master $sram_dir/gds/$master.gds }]]
    exec strm2gds $out/$name.def $out/$name.gds \
        --lefdef-map=$layer_map \
        --lefdef-no-implicit-lef \
        --lefdef-lefs=[join $lefs ,] \
        --lefdef-macro-resolution-mode=2 \
        --lefdef-lef-layouts=[join $layouts ,] \
        >@ stdout 2>@ stderr
    puts "stage: wrote $out/$name.gds"
}
