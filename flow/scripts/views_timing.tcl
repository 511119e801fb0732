# Liberty view or standalone SDC of the block, one corner and one mode a session

source $::env(PLATFORM_TCL)
source $::env(PROJECT_DIR)/flow/scripts/read_util.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# One corner only: with both loaded, the fast view would carry the slow
# clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# From the clock tree on, the SDC propagates the clocks and takes the port
# budgets from the built tree. A database named without its stage is final.
set stage 6
regexp {^([0-9])_} [file tail $::env(VIEWS_DB)] -> stage
set ::clock_tree_built [expr {$stage >= 4}]
puts "views: stage $stage, clock tree built $::clock_tree_built"

# Parasitics
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
if {$spef eq ""} {
    puts "############################################################"
    puts "NOTE: no SPEF, parasitics are estimated from placement."
    puts "NOTE: this view is an estimate and must not be handed off."
    puts "############################################################"
}
proc load_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
}
load_parasitics $spef

# Constraints
set sdc $::env(PROJECT_DIR)/flow/sdc/$mode.sdc

# write_timing_model adds the input driver's delay to every arc, the clock
# port's too (about 25 ps), and read_sdc can't take a driving cell back. So
# the Liberty is written from a copy of the SDC without set_driving_cell.
if {[info exists ::env(VIEWS_LIBERTY)]} {
    set copy $::env(VIEWS_WORK)/sdc_$corner
    file mkdir $copy
    file copy -force $sdc $copy/$mode.sdc
    set source [open [file dirname $sdc]/cottonwood_fms.sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index $line end] eq "\\"} {
                error "views: set_driving_cell runs over more than one line"
            }
            incr dropped
            continue
        }
        lappend kept $line
    }
    close $source
    if {$dropped != 1} {
        error "views: expected one set_driving_cell in the SDC, found $dropped"
    }
    set edited [open $copy/cottonwood_fms.sdc w]
    puts -nonewline $edited [join $kept "\n"]
    close $edited
    set sdc $copy/$mode.sdc
}

# Any warning while the SDC is read means a constraint matched nothing
foreach line [warnings_of read_sdc $sdc] {
    error "views: $mode.sdc: $line"
}
foreach clock {clk pclk} {
    if {[get_clocks -quiet $clock] eq ""} {
        error "views: $mode.sdc creates no clock $clock"
    }
}

# A load set after the parasitics counts only once they are read again
load_parasitics $spef
report_clock_properties
report_checks -path_delay min_max -from [get_clocks clk] -to [get_ports blend_valid] -format end

# Liberty
if {[info exists ::env(VIEWS_LIBERTY)]} {
    set liberty $::env(VIEWS_LIBERTY)
    write_timing_model -scene $corner -library_name cottonwood_fms_$corner \
        -cell_name cottonwood_fms $liberty.tmp
    set model [open $liberty.tmp]
    set text [read $model]
    close $model

    # write_timing_model lists the supplies as plain inputs. We turn them into
    # pg_pin groups, so that the view has the netlist's ports and no more.
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} {
        error "views: no nom_voltage in the timing model"
    }
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        switch [$bterm getSigType] {
            POWER { dict set supplies [$bterm getName] [list primary_power $volts] }
            GROUND { dict set supplies [$bterm getName] [list primary_ground 0.0] }
        }
    }
    if {[dict size $supplies] == 0} {
        error "views: the database has no supply pins"
    }
    set maps {}
    dict for {net supply} $supplies {
        lassign $supply type level
        append maps "  voltage_map ($net, $level);\n"
        set group "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set changed [regsub $group $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
        if {$changed != 1} {
            error "views: supply $net is not a plain input pin of the timing model"
        }
    }
    if {[regsub {(\n *voltage_unit[^\n]*\n)} $text "\\1$maps" text] != 1} {
        error "views: no voltage_unit in the timing model"
    }
    puts "views: supply pins [dict keys $supplies] at $volts V"

    set model [open $liberty.tmp w]
    if {$spef eq ""} {
        puts $model "/* Estimate: parasitics from placement, no SPEF */"
    }
    puts -nonewline $model $text
    close $model
    file rename -force $liberty.tmp $liberty
}

# Standalone SDC, which must not depend on the helper that the SDC sources
if {[info exists ::env(VIEWS_CONSTRAINTS)]} {
    set constraints $::env(VIEWS_CONSTRAINTS)
    write_sdc -no_timestamp -digits 3 $constraints.tmp
    set written [open $constraints.tmp]
    set body [read $written]
    close $written
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $body]} {
        error "views: the written SDC still refers to the arrival helper"
    }
    foreach clock {clk pclk} {
        if {![regexp "create_clock -name $clock " $body]} {
            error "views: the written SDC has no clock $clock"
        }
    }
    file rename -force $constraints.tmp $constraints
}
