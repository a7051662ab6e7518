# =============================================================================
# floorplan.tcl : srio_bridge macros, pins, taps and power grid
# =============================================================================

# Sourced by the floorplan stage with the core outline in place. Positions
# below are in microns from the core's lower left corner.

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: $pattern matches [llength $found] macros" }
    return [lindex $found 0]
}

# Positions are rounded up to 0.01 um and kept exact, since snapping to the
# track grid can take a channel below its width
proc place_at {pattern x y} {
    global core_x0 core_y0 macro_orient
    set inst [find_macros $pattern]
    set location [list [expr {ceil(($core_x0 + $x) * 100 - 1e-6) / 100}] [expr {ceil(($core_y0 + $y) * 100 - 1e-6) / 100}]]
    place_macro -macro_name [$inst getName] -location $location -orientation [dict get $macro_orient $pattern] -exact
    $inst setPlacementStatus FIRM
    return $inst
}

proc soft_blockage {x0 y0 x1 y1} {
    global core_x0 core_y0 dbu
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
        [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
    $blockage setSoft
}

set store [[ord::get_db] findMaster $sram_store]
set store_width [expr {[$store getWidth] / double($dbu)}]
set store_height [expr {[$store getHeight] / double($dbu)}]
set table [[ord::get_db] findMaster $sram_table]
set table_width [expr {[$table getWidth] / double($dbu)}]

# -----------------------------------------------------------------------------
# Retry store, south-east
# -----------------------------------------------------------------------------
# The halves face each other across a bus channel with their port 0 data,
# and mirror in y so that the port 0 address and control pins face the
# start decision in the east strip.
set retry_x [expr {$core_width - $east_strip - $store_width}]
set retry_low_y $core_edge_gap
set retry_high_y [expr {$retry_low_y + $store_height + $channel_bus}]
set retry_top [expr {$retry_high_y + $store_height}]
place_at u_retry_store*u_lo $retry_x $retry_low_y
place_at u_retry_store*u_hi $retry_x $retry_high_y

# -----------------------------------------------------------------------------
# Row B, inbound store, south-west
# -----------------------------------------------------------------------------
# Port 0 faces the south channel that brings link_rx writes from the east,
# and port 1 read data faces the middle band.
set row_b_y $channel_bus
set in_low_x $channel_min
set in_high_x [expr {$in_low_x + $store_width + $channel_min}]
set row_b_east [expr {$in_high_x + $store_width}]
place_at u_in_store*u_lo $in_low_x $row_b_y
place_at u_in_store*u_hi $in_high_x $row_b_y

# -----------------------------------------------------------------------------
# Row A, read table and outbound store, below the north band
# -----------------------------------------------------------------------------
# Write ports face the north band, read ports the middle band. The outbound
# store sits east, nearest link_tx, and clears the retry store by a bus
# channel.
set row_a_y [expr {$retry_top + $channel_bus}]
set out_low_x [expr {$channel_min + $table_width + $channel_min}]
set out_high_x [expr {$out_low_x + $store_width + $channel_min}]
set row_a_east [expr {$out_high_x + $store_width}]
place_at u_read_table* $channel_min $row_a_y
place_at u_out_store*u_lo $out_low_x $row_a_y
place_at u_out_store*u_hi $out_high_x $row_a_y

set north_band [expr {$core_height - $row_a_y - $store_height}]
set middle_band [expr {$row_a_y - $row_b_y - $store_height}]
puts [format "floorplan: north band %.0f um, middle band %.0f um, link region %.0f um wide" \
    $north_band $middle_band [expr {$core_width - $east_strip - $row_a_east}]]
if {$north_band < $channel_bus || $row_b_east + $channel_min > $retry_x} {
    error "floorplan: the macro rows do not fit the core"
}

# -----------------------------------------------------------------------------
# Soft blockages in store-bus channels
# -----------------------------------------------------------------------------
soft_blockage $retry_x [expr {$retry_low_y + $store_height}] [expr {$retry_x + $store_width}] $retry_high_y
soft_blockage $in_low_x 0 $row_b_east $row_b_y
soft_blockage [expr {$retry_x - $channel_min}] $retry_top [expr {$row_a_east + $channel_min}] $row_a_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
place_pins_by_side

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern "^$sram_power_pin\$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^$sram_ground_pin\$"
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn_met4_width -pitch $pdn_met4_pitch -offset [expr {$pdn_met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $pdn_met5_width -pitch $pdn_met5_pitch -offset [expr {$pdn_met5_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM rings are met4 on the east and west sides, reached by the met5
# straps that cross each macro
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Block supply pins are the met5 strap ends on the east and west edges,
# where the chip grid joins
set die_box [$block getDieArea]
set pin_length [expr {round(2 * $pdn_met5_width * $dbu)}]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$die_box xMin] || [$box xMax] < [$die_box xMax]} continue
            foreach {x0 x1} [list [$die_box xMin] [expr {[$die_box xMin] + $pin_length}] \
                                  [expr {[$die_box xMax] - $pin_length}] [$die_box xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}
