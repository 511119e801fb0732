# Before the tree: clock gates split by place, macro clock pins off the net,
# clock wires estimated on M5

set block [ord::get_db_block]

# A clock gate whose registers spread along the block gets one copy for every
# 50 um of their span, each copy driving the registers of its own stretch.
# The gated trees then stay local, which cuts the insertion delay and the
# clock path that registers on different branches do not share.
set span_per_gate 50.0
set dbu [$block getDbUnitsPerMicron]
set copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set sinks [lsort -integer -index 1 $sinks]
    set span [expr {double([lindex $sinks end 1] - [lindex $sinks 0 1]) / $dbu}]
    set parts [expr {int(ceil($span / $span_per_gate))}]
    if {$parts < 2 || [llength $sinks] < 32} {
        continue
    }

    # Greedy groups along x, each at most one span wide. Equal counts
    # left a group of seven scoreboard registers spread over 130 um, whose
    # leaf broke the clock slew limit.
    set groups {}
    set group {}
    foreach sink $sinks {
        if {[llength $group] > 0 && ([lindex $sink 1] - [lindex $group 0 1]) > $span_per_gate * $dbu} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group
    for {set part 0} {$part < [llength $groups]} {incr part} {
        set group [lindex $groups $part]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set gate $inst
        if {$part > 0} {
            set gate [odb::dbInst_create $block $master "[$inst getName]_part$part"]
            set net [odb::dbNet_create $block "[$gated getName]_part$part"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $gate setPlacementStatus PLACED
    }
}
utl::info FLW 176 "$copies clock gate copies added"
detailed_placement

# The tree builder would give the register files a macro tree of their own,
# clocked well before the flops. They are hung on the register tree after.
set ::fms_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::fms_macro_clocks [list $inst $pin [$iterm getNet]]
            $iterm disconnect
        }
    }
}
utl::info FLW 170 "[llength $::fms_macro_clocks] macro clock pins taken off before the tree"

# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
