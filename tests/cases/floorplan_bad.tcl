# Damaged copy of a placed database for scripts/check_floorplan.tcl: bank 0
# turned to R0, one blend pin moved to the north edge, chain 3 cut after its
# tenth flop, every other flop of chain 5 moved to the mirror place across
# the block, the lane gaps' blockages removed. The check must report all five.

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[regexp {g_bank\\\[0\\\]\.u_ram_lo\.u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm "blend_values\[5\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 10000 [expr {[$die yMax] - 400}] 10024 [$die yMax]

set core [$block getCoreArea]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt r]
set count 0
while {[gets $listing line] >= 0} {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 3]]
    if {[lindex $line 0] eq "3" && [lindex $line 1] eq "10"} {
        [[$block findInst $name] findITerm SI] disconnect
    }
    if {[lindex $line 0] eq "5" && [lindex $line 1] % 2} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$core xMin] + [$core xMax] - $x - [[$inst getMaster] getWidth]}] $y
    }
}
close $listing

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_db $::env(BAD_DB)
