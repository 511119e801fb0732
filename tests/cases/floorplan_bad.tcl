# Damaged copy of a placed database for scripts/check_floorplan.tcl: bank 0
# turned to R0, one blend pin moved to the north edge, chain 3 cut after its
# tenth flop, the lane gaps' blockages removed. The check must report all four.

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

set listing [open $::env(RESULTS_DIR)/scan_chains.txt r]
set count 0
while {[gets $listing line] >= 0} {
    if {[lindex $line 0] eq "3" && [lindex $line 1] eq "10"} {
        set name [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 3]]
        [[$block findInst $name] findITerm SI] disconnect
    }
}
close $listing

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_db $::env(BAD_DB)
