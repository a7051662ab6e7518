# =============================================================================
# eco_patch.tcl : database listing and edits of the ECO patch
# =============================================================================

# -----------------------------------------------------------------------------
# Listing for scripts/eco_patch.py
# -----------------------------------------------------------------------------
proc write_listing {path} {
    set block [ord::get_db_block]
    set dump [open $path w]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        puts $dump "B\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
    foreach inst [$block getInsts] {
        puts $dump "I\t[$inst getName]\t[[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            puts $dump "P\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
        }
    }
    close $dump
}

# -----------------------------------------------------------------------------
# Edits that the patch calls
# -----------------------------------------------------------------------------
set touched [dict create]
set added {}
set added_set [dict create]
set added_registers {}
set moved_pins {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: net $name not found" }
    return $net
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}

# Registers become the scan twins that the base uses
proc eco_cell {name master connections} {
    set block [ord::get_db_block]
    if {[regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_(\d+)$} $master -> kind drive]} {
        set master sky130_fd_sc_hd__s${kind}_$drive
        lappend ::added_registers $name
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cell $name ($master) not created" }
    foreach {pin net_name} $connections {
        if {$pin eq "CLK"} continue
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::added $inst
    dict set ::added_set $inst 1
}

# The tie cell that held a moved pin keeps its place without a load, because
# removing it would change the base's placement
proc eco_move {net_name loads} {
    set net [find_net $net_name]
    foreach {inst_name pin} $loads {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: cell $inst_name not found" }
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        lappend ::moved_pins $iterm
    }
    touch $net
}
