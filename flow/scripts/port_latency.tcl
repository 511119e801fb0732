# Clock arrival at the registers behind each interface, from the hand-off
# views, one corner a session

set corner $::env(TABLES_CORNER)
set views $::env(TABLES_VIEWS)
foreach view {cottonwood_fms.v cottonwood_fms.spef cottonwood_fms_func.sdc} {
    if {![file exists $views/$view]} {
        error "port_latency: no view $views/$view"
    }
}

# One corner only, since a pin's arrival property is the worst over all corners
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $views/cottonwood_fms.v
link_design cottonwood_fms
read_spef $views/cottonwood_fms.spef
read_sdc $views/cottonwood_fms_func.sdc

# Arrival of the rising edge at every register, early and late with the
# derates of the constraints. The register files are left out, as in the
# port budgets, which count from the mean of the registers' midpoints.
set registers [dict create]
set clock_mean [dict create]
set clock_range [dict create]
foreach clock {clk pclk} {
    set sum 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeregfile* [get_property $cell ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            error "port_latency: no clock arrival at [get_full_name $pin]"
        }
        dict set registers [get_full_name $cell] [list $clock $early $late]
        set sum [expr {$sum + ($early + $late) / 2}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        incr count
    }
    if {$count == 0} {
        error "port_latency: no registers on $clock"
    }
    dict set clock_mean $clock [expr {$sum / $count}]
    dict set clock_range $clock [list $count $earliest $latest]
}

set results [open $::env(TABLES_OUT).tmp w]
puts $results "# corner $corner, views $views"
foreach clock {clk pclk} {
    lassign [dict get $clock_range $clock] count earliest latest
    puts $results [format "all %s %s %d %.1f %.1f %.1f" $clock $clock $count $earliest \
        [dict get $clock_mean $clock] $latest]
}

# Ports by interface. Resets, scan and test ports are static or asynchronous
# in func mode and have no port registers of their own.
foreach interface {depth shade blend done apb} {
    set inputs [get_ports -quiet "${interface}_*" -filter "direction == input"]
    set outputs [get_ports -quiet "${interface}_*" -filter "direction == output"]
    if {[llength $inputs] + [llength $outputs] == 0} {
        error "port_latency: no ports of interface $interface"
    }

    # Capture registers of the inputs, launch registers of the outputs
    set cells {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        }
    }

    set clocks {}
    set early {}
    set late {}
    set middle {}
    set macros 0
    foreach cell [lsort -unique $cells] {
        if {[string match fakeregfile* [get_property [get_cells $cell] ref_name]]} {
            incr macros
        }
        if {![dict exists $registers $cell]} {
            continue
        }
        lassign [dict get $registers $cell] clock low high
        lappend clocks $clock
        lappend early $low
        lappend late $high
        lappend middle [expr {($low + $high) / 2}]
    }
    if {[llength $middle] == 0} {
        error "port_latency: no registers found behind the $interface ports"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "port_latency: the $interface registers are on clocks $clocks"
    }

    # Furthest midpoint from the clock's mean, the port skew of sign-off
    set mean [dict get $clock_mean $clocks]
    set furthest 0.0
    foreach value $middle {
        if {abs($value - $mean) > abs($furthest)} {
            set furthest [expr {$value - $mean}]
        }
    }
    puts $results [format "port %s %s %d %.1f %.1f %.1f %+.1f %d" $interface $clocks [llength $middle] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
        [tcl::mathfunc::max {*}$late] $furthest $macros]
}
close $results
file rename -force $::env(TABLES_OUT).tmp $::env(TABLES_OUT)
puts "port_latency: $corner written to $::env(TABLES_OUT)"
