# Macro placement: one row against the north edge, each bank's pair facing its channel

source $::env(PROJECT_DIR)/flow/scripts/wrappers.tcl
source $::env(PROJECT_DIR)/flow/scripts/regions.tcl
set block [ord::get_db_block]
lassign [core_box] left bottom right top
set regions [fms_regions]

# Macro pins lie on M4 tracks (pitch 0.048) when the origin is a multiple of
# the track pitch, and x stays on the site grid.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set height [ord::dbu_to_microns [$master getHeight]]
    set name [plain_name $inst]

    if {[regexp {g_bank\[(\d)\]\.u_ram_(lo|hi)\.u_macro$} $name -> bank half]} {
        set y [snap [expr {$top - $height}] 0.048]
        place $inst [snap [bank_macro_x $bank $half] 0.054] $y [bank_orientation $half]
        incr placed
    } elseif {[regexp {u_fmask_ram\.u_macro$} $name]} {
        lassign [dict get $regions centre] x0 x1
        set x [expr {($x0 + $x1 - $::fms_macro_width) / 2}]
        place $inst [snap $x 0.054] [snap [expr {$top - $height}] 0.048] R0
        incr placed
    } elseif {[regexp {u_survival_ram\.u_macro$} $name]} {
        # East end of the west strip, pins facing the ingress
        lassign [dict get $regions west] x0 x1
        set x [expr {$x1 - $::fms_macro_width - 4.0}]
        place $inst [snap $x 0.054] [snap [expr {$top - $height}] 0.048] R0
        incr placed
    } else {
        utl::error FLW 120 "no place planned for macro $name"
    }
}
if {$placed != 18} {
    utl::error FLW 121 "placed $placed macros, expected 18"
}
