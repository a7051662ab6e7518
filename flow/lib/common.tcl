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

# detailed_route with recovery from DRT-1231. The router stops with
# DRT-1231 when a pin of a net that it works on has no access point inside
# the worker that holds the net's wire end. In run r39 it stopped so in the
# second pass of an antenna round of the timing ECO stage, on a reset pin
# of a net that the round had not touched, and the stage had no database.
# The Tcl error names only the message number, so the router's output is
# kept for each call (tee) and the pin is read from it. That pin's net loses
# its wires, is given a global route, and the detailed route runs again, at
# most drt_recoveries times; any other error, or one more DRT-1231, stops
# the stage as before.
set drt_recoveries 3
proc route_detail {args} {
    global out drt_recoveries
    set block [ord::get_db_block]
    set log $out/detailed_route_call.log
    for {set attempt 0} {1} {incr attempt} {
        file delete -force $log
        set failed [catch {tee -file $log [list detailed_route {*}$args]} message options]
        if {!$failed} { return }
        if {![string match *DRT-1231* $message] || $attempt >= $drt_recoveries} {
            return -options $options $message
        }
        set in [open $log]
        set text [read $in]
        close $in
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "route: DRT-1231 without a pin name in the router's log"
        }
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set term_name [string range $pin [expr {$slash + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "route: DRT-1231 pin $pin not found in the block" }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "route: DRT-1231 pin $pin has no net in the block"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "route: DRT-1231 on $pin, net [$net getName] routed again (recovery [expr {$attempt + 1}])"
        global_route -allow_congestion -congestion_iterations 10
    }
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
