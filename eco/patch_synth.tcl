# =============================================================================
# patch_synth.tcl : ECO patch applied to the synthesized base netlist
# =============================================================================

source $::env(BLOCK_SETUP)
set base_synth $::env(BASE_SYNTH)
set eco_synth  $::env(ECO_SYNTH)
set views      $::env(VIEWS)
set out        $::env(PATCH_OUT)

# -----------------------------------------------------------------------------
# Base netlist
# -----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $views/$master.lef }
read_liberty $lib_slow
foreach master $sram_masters { read_liberty $views/${master}_slow.lib }
read_verilog $base_synth
link_design $design
read_sdc $sdc_func

# Cell delay alone, with ideal clocks and no wire, from the PCS input
# registers to the start decision's endpoints and around the count loop
proc report_logic {tag} {
    set launch [get_cells u_link_rx.rx_col_*]
    set count [get_cells -quiet {u_link_tx.partner_free* u_link_tx.count_mode*}]
    foreach {name from to} [list \
        retry_store    $launch [get_pins {u_retry_store.u_*/addr0* u_retry_store.u_*/csb0 u_retry_store.u_*/web0}] \
        outbound_store $launch [get_pins {u_out_store.u_*/addr1* u_out_store.u_*/csb1}] \
        sequence_addr  $launch [get_pins -of_objects [get_cells u_link_tx.sequence_addr*] -filter "direction == input"] \
        next_ackid     $launch [get_pins -of_objects [get_cells u_link_tx.next_ackid*] -filter "direction == input"] \
        count_loop     $count  [get_pins -quiet -of_objects $count -filter "direction == input"]] {
        if {![llength $from] || ![llength $to]} continue
        set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts [format "patch_synth: %-5s %-14s %7.3f ns at %s" $tag $name $arrival [get_full_name [get_property $path endpoint]]]
    }
}
report_logic base

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
source flow/srio_bridge/eco_patch.tcl
write_listing $out/base_cells.txt

set liberty [concat [list $lib_slow] [lmap master $sram_masters { set master $views/${master}_slow.lib }]]
exec python3 scripts/eco_patch.py --base $out/base_cells.txt --eco $eco_synth \
    --liberty {*}$liberty --tcl $out/eco_patch.tcl >@ stdout 2>@ stderr
source $out/eco_patch.tcl
puts "patch_synth: [llength $added] cells added, [llength $added_registers] of them registers"

# Every moved pin is a hook cell's, and it now sees a count register
foreach iterm $moved_pins {
    set driver [[$iterm getNet] getFirstOutput]
    puts [format "patch_synth: %s/%s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$driver getInst] getName]]
}

# The new registers' clock and reset, which eco.tcl takes from a leaf
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_link] getNet]
foreach name $added_registers {
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect $clock_net
}

report_logic eco
write_verilog $out/patched.v
