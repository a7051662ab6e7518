# =============================================================================
# pins.tcl : pin placement by edge
# =============================================================================

# Each group of port patterns in pin_sides goes to one edge. The south-west
# corner is the first corner_span of the south edge, and the south side
# proper runs from there to the middle of that edge.
proc place_pins_by_side {} {
    global pin_sides corner_span pin_layer_horizontal pin_layer_vertical
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set west [expr {[$core xMin] / double($dbu)}]
    set middle [expr {[$die xMax] / 2.0 / $dbu}]
    set regions [dict create \
        south_west [format "bottom:%.2f-%.2f" $west [expr {$west + $corner_span}]] \
        south      [format "bottom:%.2f-%.2f" [expr {$west + $corner_span}] $middle] \
        east       right:* \
        north      top:* \
        west       left:*]
    foreach {patterns side} $pin_sides {
        set names [lmap port [get_ports $patterns] { get_full_name $port }]
        set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0 -min_distance 2
}
