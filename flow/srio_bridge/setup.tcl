# =============================================================================
# setup.tcl : srio_bridge flow settings
# =============================================================================

set design          srio_bridge
set threads         4

# -----------------------------------------------------------------------------
# Kit and macro views
# -----------------------------------------------------------------------------
set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_slow        $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast        $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

set sram_store      sky130_sram_2kbyte_1rw1r_32x512_8
set sram_table      sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters    [list $sram_store $sram_table]

set sdc_func        constraints/srio_bridge_func.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set synth_period_ps 12000
set synth_delay_units {link_tx}
set abc_driving_cell sky130_fd_sc_hd__buf_2
set abc_load_pf     0.005
set dont_use {
    sky130_fd_sc_hd__probe_p_*    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*     sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__sdf*         sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*         sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrbp*       sky130_fd_sc_hd__dfsbp*
    sky130_fd_sc_hd__dfxbp*       sky130_fd_sc_hd__dfrtn*
}
set tie_cell        sky130_fd_sc_hd__conb_1
set assign_buffer   sky130_fd_sc_hd__buf_2

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site            unithd
set utilization     0.45
set aspect_max      1.5

# Held outline. The r06 outline (2942.62 x 1966.56 um) gave 46.1% on the
# netlist of the transmitter and response-path mends (61,078 cells), and the
# 45% outline of that netlist (2979.42 x 1988.32 um) would break the die-area
# limit of 5.9 mm2. This is the largest core at or under 1.5:1 whose die keeps
# to that limit: rows and sites snap it to 2944.00 x 1969.28 um (1.495:1) in a
# die of 2964.12 x 1990.16 um (5.899 mm2), which the mended netlist fills to
# 45.96%.
set core_outline    {2944.12 1970.16}
set die_margin      10.0
set macro_halo      4.0
set core_edge_gap   14.0
set channel_min     60.0
set channel_bus     130.0
set channel_middle  200.0
set east_strip      150.0

# Pin edges by port name, in the order they are placed
set pin_sides {
    {clk_* rst_*}               south_west
    {scan_* test_mode}          south
    {pcs_*}                     east
    {mesh_*}                    north
    {apb_* irq}                 west
}
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set corner_span     60.0

# Each macro: instance pattern, master and orientation. R0 has port 0 on the
# south edge and west side, port 1 on the north edge and east side.
set macro_orient {
    u_retry_store*u_lo      R180
    u_retry_store*u_hi      MY
    u_out_store*u_lo        MX
    u_out_store*u_hi        MX
    u_read_table*           MX
    u_in_store*u_lo         R180
    u_in_store*u_hi         R180
}

# Power grid
set pdn_rail_width  0.48
set pdn_met4_width  1.6
set pdn_met4_pitch  120.0
set pdn_met5_width  3.2
set pdn_met5_pitch  120.0
set power_net       VPWR
set ground_net      VGND
set sram_power_pin  vccd1
set sram_ground_pin vssd1

set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14.0

# Scan: one chain per scan_in bit, each kept inside one clock
set scan_chain_clocks {clk_link clk_link clk_link clk_link clk_link clk_link clk_mesh clk_apb}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set signal_layer_min met1
set signal_layer_max met4
set clock_layer_min  met3
# Cells take about a fifth of the free rows (0.71 of 3.88 mm2), so the
# target can spread each unit beyond the islands that overflowed global
# routing at 0.55 (6,039 against 1,264 overflow after three rounds, run r23)
set place_density    0.45
# Sites kept free each side of every cell in legalization (cell_padding)
# and in global placement (gpl_padding). Without them the islands of logic
# left the first detailed route 1,202 violations after ten passes, mostly
# met1 shorts (run r11), and and2_0 abutting o21ai_0 or buf_1 broke npc.2.
# One site in global placement spreads link_tx's slot logic, and global
# route overflow after ten rounds fell from 216 to 21 (run r23).
set gpl_padding      1
set cell_padding     1
set layer_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Global-route capacity held back on each layer. met1 and met2 are held back
# most, so that the router moves long wires up. At 0.3 and 0.2 the first
# detailed-route pass left 81,877 violations, 43,650 of them met1 shorts.
set route_adjustment {met1 0.5 met2 0.35 met3 0.1 met4 0.05}

# Detailed routing is most of the run, so it gets more threads than the
# other stages. The count is fixed, because the result can depend on it.
set route_threads   12
# Detailed routing runs to convergence: the router stops by itself once no
# violation is left, and the pass limit is its own default. Six passes had
# left 2,502 markers on the crowded islands of the earlier floorplan (run
# r19). Antenna rounds of repair and detailed routing follow each other
# until check_antennas passes, at most six times. Four rounds on r41's
# routed database left 101, 11, 5, 5 and 1 antenna nets, since every round
# routes about 900 nets on worker edges and the clock trunks afresh.
set route_passes    64
set route_antenna_rounds 6
set antenna_route_passes 64
set antenna_buffer_cell  sky130_fd_sc_hd__buf_4
set antenna_buffer_slack 1.0
# Store read-port inputs of the start decision (plan section 6, the
# paths of make check-start-final), which keep diodes: an antenna buffer
# before u_out_store.u_lo/addr1[4] led the base's worst path in run r46
set antenna_keep_pins {
    u_retry_store.u_*/addr0* u_retry_store.u_*/csb0 u_retry_store.u_*/web0
    u_out_store.u_*/addr1*   u_out_store.u_*/csb1
}

# Guide length in um below the clock layers, pin access aside, beyond
# which a clock trunk counts as routed off them (common.tcl)
set trunk_low_limit 50.0

# Timing repair rounds on global-route parasitics, each a round number and
# its setup repair iterations
set route_repair_rounds {1 1500}

# Timing ECO on the routed database (flow/lib/eco.tcl), on extracted
# parasitics, for slew, capacitance and hold. Setup repair is left out,
# because its pin swaps and buffers are routed again with detours and lost
# 1.0 ns on the routed base of f5095e6 (run r32).
set eco_repair           1
set eco_setup_iterations 0
# The ECO's detailed route runs to convergence like the routing stage
set eco_route_passes     64
