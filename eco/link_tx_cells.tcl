# =============================================================================
# link_tx_cells.tcl : cells of link_tx synthesized alone
# =============================================================================

set rtl_dir $::env(RTL_DIR)
set out     $::env(OUT)
set lib     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {
    sky130_fd_sc_hd__probe_p_*    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*     sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__sdf*         sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*         sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrbp*       sky130_fd_sc_hd__dfsbp*
    sky130_fd_sc_hd__dfxbp*       sky130_fd_sc_hd__dfrtn*
}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# -----------------------------------------------------------------------------
# Read and map, as the block flow does
# -----------------------------------------------------------------------------
yosys read_liberty -lib $lib
yosys read_slang --top link_tx $rtl_dir/srio_pkg.sv $rtl_dir/clock_gate.sv $rtl_dir/eco_hook_and.sv \
    $rtl_dir/eco_hook_or.sv $rtl_dir/link_tx.sv
yosys hierarchy -check -top link_tx
yosys synth -top link_tx -flatten
yosys dfflibmap -liberty $lib {*}$dont_use_args
yosys opt
yosys abc -D 12000 -liberty $lib {*}$dont_use_args
yosys opt_clean -purge

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
yosys tee -o $out/link_tx.stat stat -liberty $lib
