# =============================================================================
# cell_listing.tcl : instances of a database with master and place
# =============================================================================

# Run with openroad from the repository root. LISTING_DB names the database
# and LISTING_OUT the listing, one instance a line: name, master, x and y in
# database units, orientation and placement status, separated by tabs.

read_db $::env(LISTING_DB)
set listing [open $::env(LISTING_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus]] "\t"]
}
close $listing
