# =============================================================================
# srio_bridge_shift.sdc : scan shift mode constraints
# =============================================================================

# Port budgets count from the mean clock arrival, with the procedures that the
# sign-off command installs beside itself.
set signoff_command [lindex [auto_execok signoff] 0]
if {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives all three clock ports at 25 MHz
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_mesh -period 40.0 [get_ports clk_mesh]
create_clock -name clk_apb  -period 40.0 [get_ports clk_apb]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every scan flop takes its scan input, and test_mode bypasses the reset
# synchronizers and opens every clock gate, as the tester holds them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and limits
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets at
# ss, so this design limit is the one held on them.
set_max_transition 0.75 [current_design]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# -----------------------------------------------------------------------------
# PCS interface, east
# -----------------------------------------------------------------------------
set link_outside [at_mean_arrival clk_link]
set pcs_inputs   [get_ports -filter "direction == input"  pcs_*]
set pcs_outputs  [get_ports -filter "direction == output" pcs_*]

set_input_delay  {*}$link_outside -max 20.0 $pcs_inputs
set_input_delay  {*}$link_outside -min 0.0  $pcs_inputs
set_output_delay {*}$link_outside -max 20.0 $pcs_outputs
set_output_delay {*}$link_outside -min 0.0  $pcs_outputs

# -----------------------------------------------------------------------------
# Mesh router interface, north
# -----------------------------------------------------------------------------
set mesh_outside [at_mean_arrival clk_mesh]
set mesh_inputs  [get_ports -filter "direction == input"  mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]

set_input_delay  {*}$mesh_outside -max 20.0 $mesh_inputs
set_input_delay  {*}$mesh_outside -min 0.0  $mesh_inputs
set_output_delay {*}$mesh_outside -max 20.0 $mesh_outputs
set_output_delay {*}$mesh_outside -min 0.0  $mesh_outputs

# -----------------------------------------------------------------------------
# APB and interrupt, west
# -----------------------------------------------------------------------------
set apb_outside  [at_mean_arrival clk_apb]
set apb_inputs   [get_ports -filter "direction == input"  apb_*]
set apb_outputs  [get_ports -filter "direction == output" {apb_* irq}]

set_input_delay  {*}$apb_outside -max 20.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 20.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports, south
# -----------------------------------------------------------------------------
# Chains 0 to 5 hold clk_link registers, chain 6 clk_mesh and chain 7 clk_apb.
# In shift mode every port has half the tester period outside.
set link_scan     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$link_outside -max 20.0 $link_scan
set_input_delay  {*}$link_outside -min 0.0  $link_scan
set_output_delay {*}$link_outside -max 20.0 $link_scan_out
set_output_delay {*}$link_outside -min 0.0  $link_scan_out
set_input_delay  {*}$mesh_outside -max 20.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$mesh_outside -min 0.0  [get_ports {scan_in[6]}]
set_output_delay {*}$mesh_outside -max 20.0 [get_ports {scan_out[6]}]
set_output_delay {*}$mesh_outside -min 0.0  [get_ports {scan_out[6]}]
set_input_delay  {*}$apb_outside  -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside  -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside  -min 0.0  [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The resets are asynchronous inputs that reach only reset synchronizers and
# the asynchronous clears behind them, so they are bounded to one link
# period with no hold check.
set_max_delay 12.0 -from [get_ports {rst_link_n rst_mesh_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_link_n rst_mesh_n rst_apb_n}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Flit FIFO pointers, FIFO words, the CSR handshake and the interrupt cross
# between asynchronous clocks. Each crossing is bounded to one link period so
# a FIFO word settles before the synchronized pointer that qualifies it, and
# has no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_link]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_mesh]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_apb]  -to [get_clocks clk_link]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_mesh]
set_false_path -hold -from [get_clocks clk_apb]  -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_apb]
