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
