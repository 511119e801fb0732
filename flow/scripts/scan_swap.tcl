# Scan swap: every flop outside the synchronizers becomes its scan twin

source $::env(PROJECT_DIR)/flow/scripts/wrappers.tcl
set wrappers [read_wrappers $::env(RESULTS_DIR)/wrappers.txt]
set db [ord::get_db]
set block [ord::get_db_block]

# swapMaster refuses masters with more pins, so each flop is rebuilt under its
# own name with the same connections. SE and SI are stitched after placement.
set swapped 0
set synchronizers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
        continue
    }
    if {[is_synchronizer $inst $wrappers]} {
        incr synchronizers
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        utl::error FLW 101 "[plain_name $inst] ([$master getName]) has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    incr swapped
}

if {$swapped == 0} {
    utl::error FLW 102 "no flop was swapped"
}
utl::info FLW 103 "Scan swap: $swapped flops to SDFH, $synchronizers synchronizer flops kept"
