# Bank read registers next to their macro's pins, after global placement
#
# The plan puts each bank's read register (u_store.g_bank[b].data_q, read
# loop cycle 4) next to the macro pins, which face the bank's channel. The
# global placer fills the channels with the write side and pulls part of
# the read registers towards the lanes that read them: in route_6, 43 of
# bank 2's 128 lay 10 to 20 um west of its low macro, and the macro's read
# data reached them over the macro's south edge on M6, the one east-west
# layer there, and round its south-west corner, where global route
# overflowed and the router left its last markers in every run since
# route_3. Each read register outside its channel's columns is moved into
# them at its own height, the nearest column to where it was; detailed
# placement then legalizes it.

source $::env(PROJECT_DIR)/flow/scripts/regions.tcl
source $::env(PROJECT_DIR)/flow/scripts/wrappers.tcl
set block [ord::get_db_block]
set moved 0
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {^u_store\.g_bank\[(\d)\]\.data_q} [plain_name $inst] -> bank]} {
        continue
    }
    incr registers
    set x0 [ord::microns_to_dbu [expr {[bank_macro_x $bank lo] + $::fms_macro_width + 0.5}]]
    set x1 [ord::microns_to_dbu [expr {[bank_macro_x $bank hi] - 0.5}]]
    set box [$inst getBBox]
    set width [$box getDX]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        continue
    }
    set x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
    $inst setLocation $x [$box yMin]
    incr moved
}
if {$registers != 8 * 128} {
    utl::error FLW 211 "found $registers bank read registers, expected [expr {8 * 128}]"
}
utl::info FLW 212 "$moved of $registers bank read registers moved into their channel's columns"
