# =============================================================================
# views.tcl : hand-off views of the final database
# =============================================================================

# VIEW_CORNER selects one corner per session (slow, typical or fast). With
# several corners loaded, a timing model takes the slow clock-to-output at
# the fast corner too and hides hold misses at the top.

source $::env(BLOCK_SETUP)
set out $::env(OUT)
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set cell_libs [dict create \
    slow    $lib_slow \
    typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast    $lib_fast]
set rc_rules [dict create \
    slow    max \
    typical nom \
    fast    min]
if {![dict exists $cell_libs $corner]} { error "views: VIEW_CORNER must be slow, typical or fast, not '$corner'" }

# The SRAMs have one typical view, so every corner reads the same copy
read_liberty [dict get $cell_libs $corner]
foreach master $sram_masters { read_liberty $out/views/${master}_slow.lib }
read_db $out/6_final.odb

file mkdir $out/handoff
set stem $out/handoff/$design

# The models are written from a copy of the SDC without its driving cell,
# because write_timing_model folds the driver into every input arc and the
# top would then count it twice
set sdc_in [open $sdc_func]
set sdc_text [read $sdc_in]
close $sdc_in
set dropped 0
set sdc_lines {}
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend sdc_lines $line
}
if {$dropped != 1} { error "views: expected one set_driving_cell line in $sdc_func, found $dropped" }
set sdc_model $out/handoff/${design}_model.sdc
set sdc_out [open $sdc_model w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_model
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The model counts from the block's own clock pins, so the port's source
# latency is held at zero
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner ${stem}_$corner.lib

# -----------------------------------------------------------------------------
# Abstract and netlist, once
# -----------------------------------------------------------------------------
# Filler and tap cells carry no logic and stay out of the netlist
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match *__fill_* [$master getName]] || [string match *__tap* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $stem.v
    write_verilog -remove_cells $physical -include_pwr_gnd ${stem}_power.v
    file copy -force $out/6_final.gds $stem.gds
    foreach mode {func shift} { file copy -force constraints/${design}_$mode.sdc ${stem}_$mode.sdc }
}
puts "views: wrote the $corner views in $out/handoff"
