# Clock net edits shared by the tree stage (clock_balance.tcl) and the
# repair stage (eco_util.tcl)

# A new buffer of the given master between a clock net and the given loads,
# placed at x y in database units; returns the buffer's output net
proc fms_clock_buffer {master net loads name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    return $output
}

# Register clock pins below a clock net, through the tree's buffers
proc fms_clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean late arrival of a list of clock pins, in ps
proc fms_mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [list $count [expr {$count ? $sum / $count : 0.0}]]
}

# Groups of registers that share a clock branch, in name order: each
# clock gate, with the registers below it, and each leaf buffer of the
# ungated tree that drives registers alone. Each group comes with the pin
# ahead of which a delay goes, its register count and their mean late
# arrival.
proc fms_clock_groups {} {
    set block [ord::get_db_block]
    set groups {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend groups [list [$gate getName] [$gate findITerm CLK] [fms_clock_sinks $net]]
        }
    }

    # Ungated leaves: below the clk port through the tree's buffers
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        # The tree's dummy loads have no output net
        if {$net eq "NULL"} {
            continue
        }
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            } else {
                incr others
            }
        }
        set driver [fms_clock_driver $net]
        if {$registers > 0 && $others == 0 && $driver ne "" && ![string match fms_* [$driver getName]]
            && [string match BUF* [[$driver getMaster] getName]]} {
            lappend groups [list [$driver getName] [$driver findITerm A] [fms_clock_sinks $net]]
        }
    }

    set found {}
    foreach group [lsort -index 0 $groups] {
        lassign $group name pin sinks
        set registers [lmap iterm $sinks {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [string match ICG* [$master getName]]} continue
            set iterm
        }]
        lassign [fms_mean_arrival $registers] count mean
        if {$count > 0} {
            lappend found [list $name $pin $count $mean]
        }
    }
    return $found
}

proc fms_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree builder balances the gated branches against each other and
# against the ungated leaves only coarsely: on release 1.0 the means of the
# registers below each clock gate spread from 349 to 434 ps at SS, while
# inside one gate they spread by a few ps. Every group whose registers
# arrive more than half a cell's delay before the latest group's gets BUFx2
# cells ahead of its branch. The first round counts 25 ps a cell, which
# falls short, and the second adds what is missing at the delay that the
# first measured, rounded down. Returns the number of cells added.
proc fms_balance_gates {} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set step 25.0
    set added 0
    estimate_parasitics -placement
    set groups [fms_clock_groups]
    set means [lmap group $groups {lindex $group 3}]
    set target [tcl::mathfunc::max {*}$means]
    utl::info FLW 205 [format "clock balance: %d groups, means %.1f to %.1f ps at SS" \
        [llength $groups] [tcl::mathfunc::min {*}$means] $target]
    foreach round {1 2} {
        set bias 0.5
        if {$round == 2} {
            estimate_parasitics -placement
            set groups [fms_clock_groups]
            set gained 0.0
            set cells_total 0
            foreach group $groups {
                lassign $group name pin count mean
                if {[info exists first_cells($name)]} {
                    set gained [expr {$gained + $mean - $first_mean($name)}]
                    incr cells_total $first_cells($name)
                }
            }
            if {$cells_total > 0 && $gained > 0} {
                set step [expr {$gained / $cells_total}]
            }
            set bias 0.3
            utl::info FLW 206 [format "clock balance: %.1f ps a cell at SS" $step]
        }
        foreach group $groups {
            lassign $group name pin count mean
            set cells [expr {int(floor(($target - $mean) / $step + $bias))}]
            if {$cells < 1} {
                continue
            }
            if {$round == 1} {
                set first_mean($name) $mean
                set first_cells($name) $cells
            }
            set net [$pin getNet]
            lassign [[$pin getInst] getLocation] x y
            for {set index 0} {$index < $cells} {incr index} {
                set net [fms_clock_buffer $master $net [list $pin] "${name}_balance_${round}_$index" $x $y]
                incr added
            }
        }
    }
    estimate_parasitics -placement
    set means [lmap group [fms_clock_groups] {lindex $group 3}]
    utl::info FLW 207 [format "clock balance: %d cells, group means %.1f to %.1f ps at SS" $added \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    return $added
}
