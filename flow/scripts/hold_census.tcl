# Hold buffers of a database by the path that each one fixes, with the
# launch-to-capture clock skew of those paths at the fast corner.
# HOLD_CENSUS_ODB names the database, HOLD_CENSUS_SPEF its parasitics (the
# placement estimate without it), HOLD_CENSUS_KNOWN a file of buffer names
# to leave out (an earlier stage's), HOLD_CENSUS_LIST the file that gets
# this database's buffer names.

foreach name {HOLD_CENSUS_ODB FAST_LIB_FILES SCRIPTS_DIR PROJECT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_census: FAIL, $name is not set"
        exit 1
    }
}

# One corner loaded, so that early and late arrivals are both the fast ones
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}
read_db $::env(HOLD_CENSUS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set fms_mode flow
read_sdc $::env(PROJECT_DIR)/flow/sdc/cottonwood_fms.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_CENSUS_SPEF)] && $::env(HOLD_CENSUS_SPEF) ne ""} {
    read_spef $::env(HOLD_CENSUS_SPEF)
} else {
    # As the tree stage estimates clock wires
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

set known [dict create]
if {[info exists ::env(HOLD_CENSUS_KNOWN)] && $::env(HOLD_CENSUS_KNOWN) ne ""} {
    set file [open $::env(HOLD_CENSUS_KNOWN)]
    foreach name [split [read $file] "\n"] {
        dict set known $name 1
    }
    close $file
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Hold buffers of this database, and the first of each string: the one
# whose input is not driven by another hold buffer
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $known $name]} {
        lappend buffers $inst
    }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
if {[info exists ::env(HOLD_CENSUS_LIST)] && $::env(HOLD_CENSUS_LIST) ne ""} {
    set file [open $::env(HOLD_CENSUS_LIST) w]
    foreach inst $buffers {
        puts $file [$inst getName]
    }
    close $file
}

# Sequential and macro pins and ports that a net reaches through
# combinational cells, forwards to the data inputs or backwards to the
# outputs that launch
proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc cone {net direction} {
    set found [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending] > 0 && [dict size $seen] < 2000} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            set io [$bterm getIoType]
            if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "backward" && $io eq "INPUT")} {
                dict set found [$bterm getName] [list port ""]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            if {[is_stop $inst]} {
                dict set found "[$inst getName]/[[$iterm getMTerm] getName]" [list pin $inst]
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $found
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_net_of {inst} {
    foreach pin {CLK rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# Clock arrival of a cell's clock pins, early or late, in ps
set arrivals [dict create]
proc clock_arrival {inst property} {
    set key "[$inst getName] $property"
    if {![dict exists $::arrivals $key]} {
        set value ""
        foreach pin {CLK rclk wclk} {
            if {[$inst findITerm $pin] eq "NULL"} {
                continue
            }
            set sta_pin [sta::find_pin "[$inst getName]/$pin"]
            set arrival [get_property $sta_pin $property]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                if {$value eq "" || ($property eq "arrival_min_rise" ? $arrival < $value : $arrival > $value)} {
                    set value $arrival
                }
            }
        }
        dict set ::arrivals $key $value
    }
    return [dict get $::arrivals $key]
}

proc unit_of {name} {
    return [regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name .] 0] {[]}]
}

proc any_named {cells pattern} {
    foreach cell $cells {
        if {[string match $pattern [$cell getName]]} {
            return 1
        }
    }
    return 0
}

# The string that a buffer belongs to, from its first buffer: where it
# starts and where it ends
proc cells_and_ports {found} {
    set cells {}
    set ports 0
    dict for {name entry} $found {
        if {[lindex $entry 0] eq "port"} {
            incr ports
        } else {
            lappend cells [lindex $entry 1]
        }
    }
    return [list $cells $ports]
}

proc class_of {starts ends} {
    lassign [cells_and_ports $starts] start_cells start_ports
    lassign [cells_and_ports $ends] end_cells end_ports
    set scan [llength [lsearch -all -glob [dict keys $ends] */SI]]
    if {$scan > 0 && $scan == [llength $end_cells]} {
        set leaves [lsort -unique [lmap cell [concat $start_cells $end_cells] {clock_net_of $cell}]]
        if {[llength $leaves] == 1} {
            return "scan shift, one leaf"
        }
        return "scan shift, across leaves"
    }
    if {$start_ports > 0} {
        return "port input"
    }
    if {$end_ports > 0 && [llength $end_cells] == 0} {
        return "port output"
    }
    foreach cell $end_cells {
        if {[[$cell getMaster] isBlock]} {
            return "macro write data and addresses"
        }
    }
    foreach cell $start_cells {
        if {[[$cell getMaster] isBlock]} {
            return "macro read data"
        }
    }
    if {[any_named $start_cells u_store.*data_q*] && [any_named $end_cells u_crossbar.*]} {
        return "bank read registers to the wire stage"
    }
    if {[any_named $start_cells u_crossbar.*back_q*] && [any_named $end_cells g_lane*]} {
        return "crossbar return to the lanes"
    }
    return "other"
}

# Strings of hold buffers: each buffer is counted under the string's first
# buffer, whose input no hold buffer drives
set first_of [dict create]
foreach inst $buffers {
    set first $inst
    while {1} {
        set driver ""
        foreach iterm [[input_net $first] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^hold[0-9]+$} [$driver getName]]} {
            break
        }
        set first $driver
    }
    dict lappend first_of [$first getName] $inst
}

set classes [dict create]
set skews [dict create]
set pairs [dict create]
set port_pairs [dict create]
set strings 0
dict for {first members} $first_of {
    incr strings
    set inst [$block findInst $first]
    set starts [cone [input_net $inst] backward]
    set ends [cone [output_net $inst] forward]
    set class [class_of $starts $ends]
    dict incr classes $class [llength $members]

    # Widest skew between a launch and a capture of the string
    set launch ""
    dict for {name entry} $starts {
        if {[lindex $entry 0] eq "pin"} {
            set value [clock_arrival [lindex $entry 1] arrival_min_rise]
            if {$value ne "" && ($launch eq "" || $value < $launch)} {
                set launch $value
            }
        }
    }
    set capture ""
    dict for {name entry} $ends {
        if {[lindex $entry 0] eq "pin"} {
            set value [clock_arrival [lindex $entry 1] arrival_max_rise]
            if {$value ne "" && ($capture eq "" || $value > $capture)} {
                set capture $value
            }
        }
    }
    if {$launch ne "" && $capture ne ""} {
        dict lappend skews $class [expr {$capture - $launch}]
    }
    if {$class eq "port input"} {
        set ports [lsort -unique [lmap {name entry} $starts {expr {[lindex $entry 0] eq "port" ? [regsub {\[[0-9]+\]$} $name {}] : [continue]}}]]
        dict incr port_pairs [join $ports ,] [llength $members]
    }
    if {$class eq "other"} {
        set from [lsort -unique [lmap {name entry} $starts {expr {[lindex $entry 0] eq "pin" ? [unit_of [[lindex $entry 1] getName]] : "port"}}]]
        set to [lsort -unique [lmap {name entry} $ends {expr {[lindex $entry 0] eq "pin" ? [unit_of [[lindex $entry 1] getName]] : "port"}}]]
        dict incr pairs "[join $from ,] -> [join $to ,]" [llength $members]
    }
}

puts [format "hold buffers: %d in %d strings, %s" [llength $buffers] $strings $::env(HOLD_CENSUS_ODB)]
puts [format "%-38s %7s %9s %9s %9s" class buffers skew_min skew_mean skew_max]
foreach class [lsort [dict keys $classes]] {
    set count [dict get $classes $class]
    if {[dict exists $skews $class]} {
        set values [lsort -real [dict get $skews $class]]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        puts [format "%-38s %7d %9.1f %9.1f %9.1f" $class $count [lindex $values 0] \
            [expr {$sum / [llength $values]}] [lindex $values end]]
    } else {
        puts [format "%-38s %7d" $class $count]
    }
}
puts "port input, by port:"
foreach {ports count} [lsort -stride 2 -index 1 -integer -decreasing $port_pairs] {
    puts [format "  %-50s %6d" $ports $count]
}
puts "other, by launch and capture unit:"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts [format "  %-50s %6d" $pair $count]
}
