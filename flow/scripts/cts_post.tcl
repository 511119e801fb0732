# After the tree: macro clock pins on early register leaves, then port
# budgets from the built tree and timing repair

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net above the tree's buffers: the clock port's net, or a gate's output
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Registers in the fan-in of a macro's pins, up to four gates back
proc launching_flops {inst pattern} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set flops {}
    set seen {}
    for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "" || [dict exists $seen [$driver getId]]} {
                continue
            }
            dict set seen [$driver getId] 1
            set master [$driver getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend flops $driver
                continue
            }
            if {[$master isBlock]} {
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return $flops
}

# Clock latency at a register, from the worst setup path into it
proc flop_latency {flop} {
    set pin [sta::find_pin "[$flop getName]/D"]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] == 0} {
        return ""
    }
    return [[lindex $ends 0] target_clk_delay]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Leaves of the ungated clk tree, with their latency and place
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength $flops] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set latencies {}
    foreach flop [lrange $flops 0 3] {
        set latency [flop_latency $flop]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    if {[llength $latencies] > 0} {
        lassign [$driver getLocation] dx dy
        lappend leaves [list $net [tree_root $net] [mean $latencies] $dx $dy]
    }
}
utl::info FLW 173 "[llength $leaves] register leaves timed"

# Each macro clock pin goes on the nearest ungated leaf whose latency lies
# 60 to 130 ps below that of the registers launching into the macro. The
# early macro clock gives the write data its hold margin (50 ps at the
# macro pins), and the read data still reaches the bank read register after
# its hold, since the macro takes about 200 ps from clock to output. Only
# leaves under the pin's own source net qualify.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::fms_macro_clocks {
    lassign $entry inst pin root
    set pattern [expr {$pin eq "wclk" ? "w*_in*" : "r*_in*"}]
    set latencies {}
    foreach flop [launching_flops $inst $pattern] {
        set latency [flop_latency $flop]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    if {[llength $latencies] == 0} {
        utl::error FLW 174 "no timed register launches into [$inst getName]/$pin"
    }
    set launch [mean $latencies]
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e12
    foreach leaf $leaves {
        lassign $leaf net leaf_root latency dx dy
        if {$leaf_root ne $root} {
            continue
        }
        set um [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        set early [expr {($launch - $latency) * 1e12}]
        set miss [expr {$early < 60 ? 60 - $early : ($early > 130 ? $early - 130 : 0)}]
        set cost [expr {10 * $miss + $um}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_latency $latency
        }
    }
    if {$best eq ""} {
        utl::error FLW 171 "no register leaf for [$inst getName]/$pin"
    }
    [$inst findITerm $pin] connect $best
    utl::info FLW 175 [format "%s/%s on %s: leaf %.0f ps, launch %.0f ps, cost %.0f" [$inst getName] $pin \
        [$best getName] [expr {$best_latency * 1e12}] [expr {$launch * 1e12}] $best_cost]
}
utl::info FLW 172 "[llength $::fms_macro_clocks] macro clock pins hung on register leaves"

set ::clock_tree_built 1
read_sdc $::env(FMS_FLOW_SDC)
estimate_parasitics -placement

# Scan shift paths between branches of the gated tree need more hold
# buffers than the default cap of 20% of the instances allows.
repair_timing_helper -max_buffer_percent 35
detailed_placement
global_connect
