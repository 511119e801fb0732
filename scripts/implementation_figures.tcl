# Utilization, SLVT share and clock tree figures of a placed or later database
# (FIGURES_DB), run through the flow's Makefile for the Liberty lists

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

proc finish {{note ""}} {
    if {$::failures > 0} {
        puts "implementation_figures: FAIL, $::failures failures"
        exit 1
    }
    puts "implementation_figures: PASS$note"
    exit 0
}

foreach name {FIGURES_DB FIGURES_REGISTER_SPREAD_PS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR PROJECT_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
        finish
    }
}
set database $::env(FIGURES_DB)
if {![file exists $database]} {
    fail "no database $database"
    finish
}

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $database
set block [ord::get_db_block]
puts "database $database"

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cell areas. Fill and decaps are left out. Taps count for the area but not
# as cells of the SLVT share, since they carry no logic.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* $name]} {
            incr cells
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt
            }
        }
    }
}

# Utilization over the core area. The outline is sized for 52% of the
# synthesized cells and macros, so a placed figure below that means cells were
# missed.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || $cells == 0} {
    fail "no core area or no standard cells"
    finish
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {$utilization < 0.52 || $utilization > 1.0} {
    fail [format "utilization %.3f is outside 0.52 to 1.0" $utilization]
}

# SLVT share, the specification's 25% at most
set share [expr {double($slvt) / $cells}]
puts [format "slvt_share %.4f (%d of %d cells)" $share $slvt $cells]
if {$share > 0.25} {
    fail [format "SLVT share %.1f%% above 25%%" [expr {100 * $share}]]
}

# Clock figures need a built tree: before it, the clock port's own net
# reaches the flops and macros.
set unbuilt {}
foreach clock {clk pclk} {
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[regexp {^(DFF|SDF)|^fakeregfile} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        lappend unbuilt "$clock ($direct sinks on the port net)"
    }
}
if {[llength $unbuilt] > 0} {
    puts "clock figures not computed, no clock tree for [join $unbuilt {, }]"
    finish ", clock figures not run"
}

read_sdc $::env(PROJECT_DIR)/flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    puts "parasitics from $spef"
} else {
    # Clock wires as the flow estimates them, on M5
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Register and SRAM clock pins of each clock
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {rclk wclk}} {
            lappend macro_pins $pin
        }
    }
}
set sinks {}
foreach clock {clk pclk} {
    dict set sinks "$clock registers" {}
    dict set sinks "$clock sram" {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict lappend sinks "$clock registers" $pin
        }
    }
}
foreach pin $macro_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
        continue
    }
    dict lappend sinks "[get_full_name [lindex $clocks 0]] sram" $pin
}

# Insertion delay of the rising edge, late at the slow corner and early at
# the fast one, with the derates of the constraints; skew is its spread.
puts [format "%-6s %-10s %6s %-6s %8s %8s %8s" clock sinks count corner min_ps max_ps skew_ps]
dict for {key pins} $sinks {
    lassign $key clock group
    if {[llength $pins] == 0} {
        # The APB side has no register file
        if {$key ne "pclk sram"} {
            fail "no $group on $clock"
        }
        continue
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set values {}
        foreach pin $pins {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                fail "no $corner arrival at [get_full_name $pin]"
                continue
            }
            lappend values $value
        }
        if {[llength $values] == 0} {
            continue
        }
        set values [lsort -real $values]
        set low [lindex $values 0]
        set high [lindex $values end]
        puts [format "%-6s %-10s %6d %-6s %8.1f %8.1f %8.1f" $clock $group [llength $pins] $corner \
            $low $high [expr {$high - $low}]]
        # The clk registers' spread at SS may not exceed the figure stated
        # for it (scripts/checks.mk)
        if {$key eq "clk registers" && $corner eq "slow"
            && $high - $low > $::env(FIGURES_REGISTER_SPREAD_PS)} {
            fail [format "clk register clock arrival at SS spreads over %.1f ps (%.1f to %.1f), above %s ps" \
                [expr {$high - $low}] $low $high $::env(FIGURES_REGISTER_SPREAD_PS)]
        }
    }
}
finish
