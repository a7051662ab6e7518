# =============================================================================
# floorplan.tcl : outline, macros, pins, grid, taps and scan flops
# =============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

read_physical
read_libraries
read_verilog $out/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline from the synthesized netlist
# -----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, with every flop
# already at its scan twin's size. Taps fill about one tap width in every
# two tap distances of free row.
set cell_area 0.0
set macro_area 0.0
set macro_halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } else {
        if {[regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_(\d+)$} [$master getName] -> kind drive]} {
            set width [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive] getWidth] / double($dbu)}]
        }
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $macro_halo_area) / ($utilization - $tap_share)}]

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set row_height [expr {[$found getHeight] / double($dbu)}] }
}
set core_height [expr {ceil(sqrt($core_area / $aspect_max) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / 0.46) * 0.46}]

puts [format "outline: cells %.0f um2, macros %.0f um2, taps %.2f%% of free rows" $cell_area $macro_area [expr {100 * $tap_share}]]
puts [format "outline: core %.0f um2 at %.0f%% gives %.2f x %.2f um (%.2f:1)" \
    $core_area [expr {100 * $utilization}] $core_width $core_height [expr {$core_width / $core_height}]]

# A held outline replaces the derived one, which is still printed
if {[info exists core_outline]} {
    lassign $core_outline core_width core_height
    puts [format "outline: held at %.2f x %.2f um, %.1f%% utilization" $core_width $core_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height) + 100 * $tap_share}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]]

# The core snaps to the site grid, so the block floorplan works from the result
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_width [expr {[$core_box xMax] / double($dbu) - $core_x0}]
set core_height [expr {[$core_box yMax] / double($dbu) - $core_y0}]
source $platform_dir/make_tracks.tcl

# -----------------------------------------------------------------------------
# Block floorplan: macros, pins, blockages, taps and power grid
# -----------------------------------------------------------------------------
source flow/$design/floorplan.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_replace

# -----------------------------------------------------------------------------
# Constant macro inputs
# -----------------------------------------------------------------------------
# Synthesis keeps the store wrappers apart until mapping, so a tied port
# reaches its macros through an inverter of a tie cell, as one net across
# both halves. Such a net carries no timing path, so repair leaves its slew,
# and the antenna rounds pile diodes on it (web0 of the outbound store:
# 4.2 ns, 50 diodes, run r25). Each constant macro input gets a tie cell of
# its own, which placement puts beside the pin.
proc tie_value {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match *__conb_* $master]} { return [expr {$pin eq "HI" ? 1 : 0}] }
    if {![regexp {__(clk)?(inv|buf)_} $master -> clock kind]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} { return "" }
    set value [expr {[[$driver getMTerm] getName] eq "HI" ? 1 : 0}]
    return [expr {$kind eq "inv" ? 1 - $value : $value}]
}

set tie_master [[ord::get_db] findMaster $tie_cell]
set tied 0
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set value [tie_value $driver]
        if {$value eq ""} continue
        set name [string map {[ _ ] ""} "[$inst getName]_[[$iterm getMTerm] getName]"]
        set tie [odb::dbInst_create $block $tie_master tie_$name]
        set net [odb::dbNet_create $block tie_${name}_net]
        $iterm disconnect
        $iterm connect $net
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        incr tied
        set source [$driver getInst]
        set input [$source findITerm A]
        if {$input ne "NULL"} { lappend detached [[[[$input getNet] getFirstOutput] getInst] getName] }
        lappend detached [$source getName]
    }
}

# Inverters and tie cells left without loads
# Inverters go first, so that their tie cells are then free.
set removed 0
set inverters {}
set ties {}
# By name: an object handle's text holds its address, whose order differs
# between runs, and the order of removal sets the order of the database's
# free entries, which the placer's sums follow (run r34)
foreach name [lsort -unique $detached] {
    set inst [$block findInst $name]
    if {[string match *__conb_* [[$inst getMaster] getName]]} { lappend ties $inst } else { lappend inverters $inst }
}
foreach inst [concat $inverters $ties] {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "floorplan: $tied constant macro inputs tied at the pin, $removed cells left without loads removed"

global_connect

report_design_area
save_stage 2_floorplan
