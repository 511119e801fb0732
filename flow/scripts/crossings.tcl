# Census of the nets whose global routes cross a vertical cut, by source and
# by layer, over the macro row and under it (flow-crossings)
#
# CUTS lists the cuts in um. A net counts once for each part and layer in
# which one of its guides spans the cut. Its source is the first named
# register, macro or port on it (the driver first, then the loads), cut to
# its first two levels of hierarchy with the indices dropped; clock nets,
# scan nets (a scan input among the loads) and nets of hold buffers count
# by that kind instead; a net that feeds functional loads as well as a scan
# input counts by its source.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bottom of the macro row
set row_low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set y [[$inst getBBox] yMin]
        if {$row_low eq "" || $y < $row_low} {
            set row_low $y
        }
    }
}

proc crossing_name {inst} {
    set name [string map {"\\" ""} [$inst getName]]
    if {[regexp {^(_\d+_|place\d|rebuffer|split|wire\d|max_length|clone|gate_clone|input\d|output\d|hold\d|net\d|clkbuf|clkload|delaybuf|load_slew)} $name]} {
        return ""
    }
    regsub -all {\[\d+\]} $name {[]} name
    return [join [lrange [split $name .] 0 1] .]
}

proc crossing_source {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    set iterms [$net getITerms]
    set loads 0
    set scan_loads 0
    foreach iterm $iterms {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[[$iterm getMTerm] getName] eq "SI"} {
                incr scan_loads
            }
        }
    }
    if {$scan_loads > 0 && $scan_loads == $loads} {
        return "scan only"
    }
    foreach iterm $iterms {
        if {[string match hold* [[$iterm getInst] getName]]} {
            return "hold buffers"
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return "port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
    }
    set loads {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            set name [crossing_name [$iterm getInst]]
            if {$name ne ""} {
                return $name
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        set name [crossing_name [$iterm getInst]]
        if {$name ne ""} {
            return "to $name"
        }
    }
    set name [string map {"\\" ""} [$net getName]]
    if {![regexp {^(_\d+_|net\d|wire\d|split|rebuffer|clone|max_length|load_slew|place\d)} $name]} {
        regsub -all {\[\d+\]} $name {[]} name
        return "net [join [lrange [split $name .] 0 1] .]"
    }
    return "unnamed logic"
}

foreach cut $::env(CUTS) {
    set x [expr {int($cut * $dbu)}]
    set counts [dict create]
    set totals [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set parts [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] >= $x || [$box xMax] <= $x} {
                continue
            }
            set layer [[$guide getLayer] getName]
            if {$layer ni {M2 M4 M6}} {
                continue
            }
            dict set parts "[expr {[$box yMin] >= $row_low ? "over" : "under"}] $layer" 1
        }
        if {[dict size $parts] == 0} {
            continue
        }
        set source [crossing_source $net]
        dict incr counts $source
        foreach part [dict keys $parts] {
            dict incr totals $part
            dict incr counts "$source | $part"
        }
    }
    puts "CROSSINGS cut $cut um"
    foreach part [lsort [dict keys $totals]] {
        puts "CROSSINGS   $part: [dict get $totals $part] nets"
    }
    set rows {}
    dict for {key value} $counts {
        if {[string first | $key] < 0} {
            set layers {}
            foreach part {"over M6" "under M2" "under M4" "under M6"} {
                lappend layers [expr {[dict exists $counts "$key | $part"] ? [dict get $counts "$key | $part"] : 0}]
            }
            lappend rows [list $value $key $layers]
        }
    }
    puts "CROSSINGS   nets source (over M6, under M2, under M4, under M6)"
    foreach row [lsort -integer -decreasing -index 0 $rows] {
        puts [format "CROSSINGS   %5d %s (%s)" [lindex $row 0] [lindex $row 1] [join [lindex $row 2] ", "]]
    }
}
