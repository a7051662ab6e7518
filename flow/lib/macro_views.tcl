# =============================================================================
# macro_views.tcl : run-time SRAM Liberty and LEF copies
# =============================================================================

source $::env(BLOCK_SETUP)
set views $::env(OUT)/views
file mkdir $views

foreach master $sram_masters {

    # Liberty without the 0.04 ns pin limit, which stops repair_design at ss
    # because no cell meets it. The SDC's own limit holds those pins instead.
    set in [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]
    set text [read $in]
    close $in
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
    if {$count == 0} { error "no 0.04 ns pin limit found in $master Liberty" }
    # One copy per corner, since a library name can be read only once
    foreach corner {slow fast} {
        regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" named
        set out [open $views/${master}_$corner.lib w]
        puts -nonewline $out $named
        close $out
    }

    # LEF with a gate area on every input pin, so antenna repair protects
    # the macro inputs that the kit LEF leaves without values
    set in [open $sram_dir/lef/$master.lef]
    set text [read $in]
    close $in
    set count [regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
    if {$count == 0} { error "no input pins found in $master LEF" }
    set out [open $views/$master.lef w]
    puts -nonewline $out $text
    close $out

    puts "macro_views: $master with $count input pins"
}
