# =============================================================================
# synth.tcl : Yosys synthesis to sky130_fd_sc_hd
# =============================================================================

source $::env(BLOCK_SETUP)
set out      $::env(OUT)
set rtl      $::env(RTL)
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
# Kit cells and SRAMs stay black boxes. The clock gate wrapper instantiates
# sdlclkp by name, so the whole cell library is read as boxes.
yosys read_liberty -lib $lib_slow
foreach master $sram_masters {
    yosys read_liberty -lib $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
# Units keep their hierarchy through mapping and are flattened after it, so
# that every cell name starts with its unit's instance path. Regions, route
# guides and reports can then be drawn per unit.
yosys read_slang --keep-hierarchy --top $design {*}$rtl
yosys hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# The generic ABC pass of synth is left out. The units mapped for delay
# below restructure their window scans and carry chains themselves, and the
# pass made their paths longer there (9.5 against 8.9 ns of cells at ss).
yosys synth -top $design -noabc

# Name every flop after the bit it drives, so equivalence can pair registers
yosys splitnets
yosys rename -wire t:*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
yosys dfflibmap -liberty $lib_slow {*}$dont_use_args
yosys opt

# Units mapped for delay
# ABC's default script maps for area once its -D target looks met, and with
# the whole period as that target the start decision of link_tx came out at
# 11.6 ns of cells at ss. The classic mapper with ABC's own buffering and
# sizing takes it to 8.9 ns.
set delay_units {}
foreach unit $synth_delay_units {
    lappend delay_units ${unit}*
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driving_cell"
puts $constraints "set_load $abc_load_pf"
close $constraints
set delay_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
yosys abc -D $synth_period_ps -script $delay_script -constr $out/abc.constr \
    -liberty $lib_slow {*}$dont_use_args {*}$delay_units

# Other units mapped for area
set other_units [list * {*}$delay_units {*}[lrepeat [expr {[llength $delay_units] - 1}] %u] %d]
yosys abc -D $synth_period_ps -liberty $lib_slow {*}$dont_use_args {*}$other_units
yosys opt_clean -purge

# -----------------------------------------------------------------------------
# Flatten
# -----------------------------------------------------------------------------
# Cells that ABC named privately get public names first, since the writer
# would rename them without the unit's path
yosys rename -enumerate -pattern _%_ c:*
yosys flatten
yosys opt_clean -purge

yosys setundef -zero
yosys hilomap -hicell $tie_cell HI -locell $tie_cell LO
yosys insbuf -buf $assign_buffer A X
yosys opt_clean -purge

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
yosys check -assert
yosys tee -o $out/1_synth.stat stat -liberty $lib_slow
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
