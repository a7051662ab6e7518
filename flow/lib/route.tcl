# =============================================================================
# route.tcl : global route, antenna repair and detailed route
# =============================================================================

# ROUTE_STEP selects the step: global (4_cts to 5_1_grt) or detailed
# (5_1_grt to 5_route), so that each restarts from its own database.

source flow/lib/common.tcl

set step $::env(ROUTE_STEP)
if {$step ni {global detailed}} { error "route: ROUTE_STEP must be global or detailed, not '$step'" }

load_stage [expr {$step eq "global" ? "4_cts" : "5_1_grt"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_cell_padding

if {$step eq "global"} {

    # -------------------------------------------------------------------------
    # Clock wiring rule
    # -------------------------------------------------------------------------
    # Applied here and not at the tree, because repair after the tree stops
    # on it (ODB-0445). Only the trunk stages that the clock stage builds get
    # it. With the rule also on the tree builder's 626 nets, global route took
    # 80 extra rounds and 16 minutes to clear overflow, and its detours cost
    # 0.5 ns of clk_link slack. On the 225 trunk and final-stage nets of the
    # floorplan of run r23 it still had overflow after 103 rounds, and the
    # router had dropped the rule on two trunk nets in the link region. Nets
    # that reach registers or macros keep the default rule.
    create_ndr -name clock_double -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![string match clk_*_trunk_* $name]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL")} { set leaf 1 }
        }
        if {$leaf} continue
        assign_ndr -ndr clock_double -net [$net getName]
        lappend trunks $net
    }
    puts "route: double width and spacing on [llength $trunks] trunk nets"

    # -------------------------------------------------------------------------
    # Global route
    # -------------------------------------------------------------------------
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -congestion_report_file $out/5_1_grt_congestion.rpt -verbose

    # The incremental routes of the repairs below move clock nets above the
    # leaves that they route again to met1 and met2 (common.tcl). Detailed
    # placement turned the cells of 533 of the 712 such nets of run r49 and
    # so marked those nets for routing again. The cells of these nets are
    # therefore held in place through the stage, and the guides of this
    # first route are put back at the end on every such net whose pins are
    # unchanged.
    set branches [lmap net [[ord::get_db_block] getNets] { expr {[is_clock_branch $net] ? $net : [continue]} }]
    set held {}
    foreach net $branches {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set branch_guides [net_guides $branches]
    set branch_pins [lmap net $branches { net_pins $net }]

    estimate_parasitics -global_routing
    report_clock_slack

    # -------------------------------------------------------------------------
    # Repair on routed wires
    # -------------------------------------------------------------------------
    # Placement estimates missed long nets on weak drivers, whose slews at
    # global route reached 2 ns
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_design.rpt

    # Setup repair is bounded, since on routed wires it can trade the same
    # few endpoints back and forth for thousands of rounds. Each round ends
    # by legalizing the repair's buffers and routing their nets again, and
    # those routes can take long detours through the crowded islands, so
    # the slack after a round is worse than the repair's own last figure.
    # A second round made it far worse (-1.19 to -7.68 ns, run r13), so the
    # block's settings give one.
    #
    # Antennas are repaired after the first round. The margin leaves room
    # for the detailed route's longer wires, since each repair after
    # detailed routing costs another detailed route. Repaired before timing
    # repair, the incremental route of the antenna repair stopped on a clock
    # net with its wiring rule (GRT-0183), and a round of repair after it
    # stopped on EST-0104 (run r13).
    set diode_cell sky130_fd_sc_hd__diode_2
    foreach {round iterations} $route_repair_rounds {
        estimate_parasitics -global_routing
        if {$round > 1} { repair_design }
        repair_timing -setup -max_iterations $iterations -verbose
        repair_timing -hold -hold_margin 0.05 -verbose
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_timing$round.rpt
        estimate_parasitics -global_routing
        puts "route: after repair round $round"
        report_clock_slack
        if {$round == 1} {
            # Macro inputs over their ratio get a buffer first. The macro views
            # give each SRAM input a gate area of 0.06 um2, and on such a long
            # wire the repair piled up to 55 diodes without meeting the ratio
            # (run r41), so the net's slew reached 1.22 ns at ss.
            check_antennas -report_file $out/5_1_grt_antennas_macros.rpt
            set block [ord::get_db_block]
            global_route -start_incremental
            set macro_pins 0
            dict for {pin_name net_name} [antenna_pins $out/5_1_grt_antennas_macros.rpt] {
                set iterm [$block findITerm $pin_name]
                if {$iterm eq "NULL"} { error "route: antenna pin $pin_name not found" }
                if {![[[$iterm getInst] getMaster] isBlock] || ![pin_has_slack $iterm] \
                    || ![antenna_buffer_allowed $iterm]} continue
                buffer_antenna_pin $iterm
                incr macro_pins
            }
            detailed_placement
            global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_macros.rpt
            puts "route: buffers beside $macro_pins macro inputs over their antenna ratio"
            repair_antennas $diode_cell -iterations 5 -ratio_margin 30
            estimate_parasitics -global_routing
            puts "route: after antenna repair"
            report_clock_slack
        }
    }

    set below [guide_length_below_clock_layers $branches]
    set kept {}
    foreach {net guides} $branch_guides pins $branch_pins {
        if {[net_pins $net] eq $pins} { lappend kept $net $guides }
    }
    put_guides $kept
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts [format "route: guides of %d of %d clock nets above the leaves put back, guides below the clock layers %.0f um before, %.0f um after" \
        [expr {[llength $kept] / 2}] [llength $branches] $below [guide_length_below_clock_layers $branches]]

    check_placement -verbose
    check_antennas -report_file $out/5_1_grt_antennas.rpt

    estimate_parasitics -global_routing
    report_stage 5_1_grt
    save_stage 5_1_grt

} else {

    # -------------------------------------------------------------------------
    # Detailed route
    # -------------------------------------------------------------------------
    set_thread_count $route_threads

    detailed_route -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log \
        -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1

    # Antennas that the longer detailed wires broke are repaired here, in
    # rounds of their own (common.tcl), routed against the standing wires
    # with the global route's capacity adjustments
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    antenna_rounds route $out/5_route_antennas $out/5_route_drc_antenna.rpt
    set_thread_count $threads

    if {![design_is_routed]} { error "route: some nets are not routed" }
    report_design_area
    save_stage 5_route
}
