# Deliberate bad inputs for scripts/scan_flush.sh, written from a placed database:
# scan_cut.odb has chain 3 cut before its tenth flop, scan_enable_low.odb has
# the tenth flop of chain 5 with scan_en tied low. The first must fail the
# chain trace, the second the shift simulation.

read_db $::env(SCAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc listed_flop {chain position} {
    set listing [open $::env(SCAN_CHAINS) r]
    while {[gets $listing line] >= 0} {
        if {[lindex $line 0] eq $chain && [lindex $line 1] eq $position} {
            close $listing
            set name [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 3]]
            return [[ord::get_db_block] findInst $name]
        }
    }
    close $listing
    error "chain $chain has no flop $position"
}

# Cut
set input [[listed_flop 3 9] findITerm SI]
set net [$input getNet]
$input disconnect
write_db $::env(BAD_DIR)/scan_cut.odb
$input connect $net

# Scan enable low
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] bad_scan_enable_tie]
set low [odb::dbNet_create $block bad_scan_enable_low]
[$tie findITerm L] connect $low
set enable [[listed_flop 5 9] findITerm SE]
$enable disconnect
$enable connect $low
write_db $::env(BAD_DIR)/scan_enable_low.odb
