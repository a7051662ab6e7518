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
global_connect

report_design_area
save_stage 2_floorplan
