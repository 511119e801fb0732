# After the tree: macro clock pins on the nearest register leaf, then port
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

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0 && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves [list $net $driver]
    }
}

# Only leaves of the ungated clk tree qualify: the source net of each macro
# pin is the one it had before the tree.
foreach entry $::fms_macro_clocks {
    lassign $entry inst pin root
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 1e12
    foreach leaf $leaves {
        lassign $leaf net driver
        if {[tree_root $net] ne $root} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    if {$best eq ""} {
        utl::error FLW 171 "no register leaf for [$inst getName]/$pin"
    }
    [$inst findITerm $pin] connect $best
}
utl::info FLW 172 "[llength $::fms_macro_clocks] macro clock pins hung on register leaves"

set ::clock_tree_built 1
read_sdc $::env(FMS_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
