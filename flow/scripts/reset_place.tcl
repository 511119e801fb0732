# Reset synchronizers at their pins

set ::fms_reset_moved {}
set block [ord::get_db_block]
set pins [dict create]
foreach port {rst_n presetn} {
    set box [[$block findBTerm $port] getBBox]
    dict set pins $port [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nets of a port's buffer tree
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend tree $output
                }
            }
        }
    }
    return $tree
}

set test_cells [dict create]
foreach net [buffer_tree [[$block findBTerm test_mode] getNet]] {
    foreach iterm [$net getITerms] {
        dict set test_cells [[$iterm getInst] getName] 1
    }
}

# The reset paths from the ports have about 70 ps after the core clock's
# mean insertion delay and the input budget, so the synchronizers, the
# gates between port and synchronizer and the bypass muxes are moved to the
# pin. rst_n goes last and takes the gate that both ports share, since the
# core clock leaves it less time than the APB clock does.
foreach port {presetn rst_n} {
    lassign [dict get $pins $port] pin_x pin_y
    set cells [dict create]
    set nets [list [[$block findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            dict set cells [$inst getName] $inst
            if {[[$inst getMaster] isSequential] || [dict exists $test_cells [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    # Second stages and the tie cells of the synchronizers
    foreach inst [dict values $cells] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$master isSequential] || [string match TIE* [$master getName]]} {
                    dict set cells [[$other getInst] getName] [$other getInst]
                }
            }
        }
    }

    # Inside the core, below or beside the pin
    lassign [[$block getCoreArea] ll] core_left core_bottom
    lassign [[$block getCoreArea] ur] core_right core_top
    set x [expr {min(max([ord::microns_to_dbu $pin_x], $core_left + 2000), $core_right - 4000)}]
    set y [expr {min(max([ord::microns_to_dbu $pin_y], $core_bottom + 2000), $core_top - 2000)}]
    foreach inst [dict values $cells] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::fms_reset_moved [$inst getName]
    }
    utl::info FLW 181 "[dict size $cells] cells of the $port synchronizers moved to its pin"
}

