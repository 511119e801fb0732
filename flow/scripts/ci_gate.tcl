# CI gate on a placed database: constraints, macros and supply connections

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/read_util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

proc fail {message} {
    upvar failures failures
    lappend failures $message
    puts "FAIL: $message"
}

# Constraints. Every object that the SDC names must exist, so any warning
# while it is read fails the gate.
set sdc $::env(CHECK_SDC)
foreach line [warnings_of read_sdc $sdc] {
    fail "[file tail $sdc]: $line"
}

# Unconstrained endpoints, unclocked registers and loops. Not in shift: with
# test_mode held at 1 the timer passes no edge through the clock gates and
# leaves their registers unclocked (sign-off times them).
estimate_parasitics -placement
if {[file tail $sdc] eq "shift.sdc"} {
    puts "check_setup skipped for [file tail $sdc]"
    set sdc_checks 0
} else {
    set sdc_checks 1
}
utl::teeStringBegin
if {$sdc_checks} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
    foreach line [lrange [split $messages "\n"] 0 20] {
        fail "[file tail $sdc] check_setup: $line"
    }
}

# Macros: inside the core, on the manufacturing grid, fixed, and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] != 18} {
    fail "[llength $macros] macros, expected 18"
}

# Supply pins: every one on a net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are not connected"
}

# The grid itself, with the cells once they are legal
set floorplanning [expr {[string match 3_3* $::env(CHECK_ODB)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    utl::error FLW 150 "CI gate: [llength $failures] failures on $::env(CHECK_ODB) with [file tail $sdc]"
}
puts "CI gate passed: $::env(CHECK_ODB) with [file tail $sdc]"
