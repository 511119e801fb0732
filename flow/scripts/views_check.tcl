# Hand-off views read back: every port of the netlist in the LEF and in each Liberty

source $::env(PROJECT_DIR)/flow/scripts/read_util.tcl
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# A warning while a view is read fails the check
proc read_view {command path} {
    foreach line [warnings_of $command $path] {
        fail "[file tail $path]: $line"
    }
}

# Ports of the netlist, one entry a bit
set ports [dict create]
set declared 0
set netlist [open $::env(VIEWS_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
        set declared 1
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {$declared} {
        break
    }
}
close $netlist
puts "netlist: [dict size $ports] ports"
if {[dict size $ports] == 0} {
    fail "[file tail $::env(VIEWS_NETLIST)]: no ports found"
}
foreach clock {clk pclk} {
    if {![dict exists $ports $clock]} {
        fail "[file tail $::env(VIEWS_NETLIST)]: no clock port $clock"
    }
}

# Abstract
read_lef $::env(TECH_LEF)
read_view read_lef $::env(VIEWS_LEF)
set lef [file tail $::env(VIEWS_LEF)]
set master [block_master cottonwood_fms]
if {$master eq "NULL"} {
    fail "$lef: no macro cottonwood_fms"
} else {
    set pins [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            puts "$lef: $type pin $name on [lsort -unique $layers]"
            if {[lsearch -regexp $layers {^M[89]$}] < 0} {
                fail "$lef: supply pin $name has no shape on M8 or M9"
            }
            dict set pins $name $type
            continue
        }
        dict set pins $name [string tolower [$mterm getIoType]]
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $supply] || [dict get $pins $supply] ne $type} {
            fail "$lef: no $type pin $supply"
        }
    }
    puts "$lef: [expr {[dict size $pins] - 2}] signal pins"
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "$lef: port $name is missing"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$lef: port $name is [dict get $pins $name], not $direction"
        }
    }
    dict for {name type} $pins {
        if {![dict exists $ports $name] && $type ni {POWER GROUND}} {
            fail "$lef: pin $name is not a port of the netlist"
        }
    }
}

# Timing views, slow then fast
if {[llength $::env(VIEWS_LIBERTY)] != 2} {
    fail "expected a slow and a fast Liberty, got $::env(VIEWS_LIBERTY)"
}
set clock_to_output {}
foreach path $::env(VIEWS_LIBERTY) corner {slow fast} {
    set liberty [file tail $path]
    read_view read_liberty $path
    set cell [get_lib_cells -quiet cottonwood_fms_$corner/cottonwood_fms]
    if {$cell eq ""} {
        fail "$liberty: no cell cottonwood_fms in library cottonwood_fms_$corner"
        continue
    }
    set pins [dict create]
    foreach port [get_lib_pins cottonwood_fms_$corner/cottonwood_fms/*] {
        if {![$port is_bus]} {
            dict set pins [get_name $port] $port
        }
    }
    puts "$liberty: [dict size $pins] pins"
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "$liberty: port $name is missing"
        } elseif {[get_property [dict get $pins $name] direction] ne $direction} {
            fail "$liberty: port $name is not an $direction"
        }
    }
    dict for {name port} $pins {
        if {![dict exists $ports $name]} {
            fail "$liberty: pin $name is not a port of the netlist"
        }
    }
    foreach clock {clk pclk} {
        if {[dict exists $pins $clock] && ![get_property [dict get $pins $clock] is_clock]} {
            fail "$liberty: $clock is not a clock pin"
        }
    }

    # Supplies
    set file [open $path]
    set text [read $file]
    close $file
    foreach supply {VDD VSS} {
        if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} {
            fail "$liberty: no pg_pin $supply"
        }
    }

    # Clock to output at the smallest load
    set pattern {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : [0-9.]+;\s*timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)}
    set delays [dict create]
    foreach {match name clock delay} [regexp -all -inline $pattern $text] {
        dict set delays "$name from $clock" $delay
    }
    dict set clock_to_output $corner $delays
    puts "$liberty: [dict size $delays] outputs timed from a clock"
}

# A fast view written with the slow corner loaded carries the slow clock to
# output, so every output must be faster in the fast view.
if {[dict exists $clock_to_output slow] && [dict exists $clock_to_output fast]} {
    set slow [dict get $clock_to_output slow]
    set fast [dict get $clock_to_output fast]
    if {[dict size $fast] == 0} {
        fail "no output is timed from a clock"
    }
    set slower {}
    dict for {name delay} $fast {
        if {[dict exists $slow $name] && $delay >= [dict get $slow $name]} {
            lappend slower "$name: clock to output [dict get $slow $name] ps slow, $delay ps fast"
        }
    }
    foreach message [lrange $slower 0 4] {
        fail $message
    }
    if {[llength $slower] > 5} {
        fail "[llength $slower] outputs in all are no faster in the fast view"
    }
}

if {[llength $failures]} {
    puts "views-check: [llength $failures] failures"
    exit 1
}
puts "views-check: passed"
