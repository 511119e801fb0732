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
set row_bottom $top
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
        set row_bottom [expr {min($row_bottom, $y)}]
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

# Lane gaps: no cells beside the macros' back edges. Logic there reaches the
# bank channels only over a macro, where M6 is the one east-west layer, and
# global route overflowed over banks 2 and 5 (route_1). Below the row, the
# same wires reach each channel from its mouth. The rows are cut as well,
# so that no tap or end cap is placed under the blockage.
set gaps {}
foreach name {lanes03 lanes47} {
    lassign [dict get $regions $name] x0 x1
    lappend gaps [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $x1]]
    odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $row_bottom] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $top]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $row_bottom]} {
        continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin y
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach gap $gaps {
        lassign $gap g0 g1
        set kept {}
        foreach span $spans {
            lassign $span s0 s1
            if {$g1 <= $s0 || $g0 >= $s1} {
                lappend kept $span
                continue
            }
            if {$g0 > $s0} {
                lappend kept [list $s0 $g0]
            }
            if {$g1 < $s1} {
                lappend kept [list $g1 $s1]
            }
        }
        set spans $kept
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach span $spans {
        lassign $span s0 s1
        set start [expr {$origin + int(ceil(double($s0 - $origin) / $pitch)) * $pitch}]
        set count [expr {($s1 - $start) / $pitch}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $count $pitch
            incr index
        }
    }
}
