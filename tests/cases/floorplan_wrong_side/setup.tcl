# =============================================================================
# setup.tcl : flow settings with the PCS pins on the north edge
# =============================================================================

# make check-floorplan-case runs the floorplan check with these settings,
# which must fail on the PCS pin side

source flow/srio_bridge/setup.tcl

set pin_sides {
    {clk_* rst_*}               south_west
    {scan_* test_mode}          south
    {pcs_* mesh_*}              north
    {apb_* irq}                 west
}
