# Procedures of the repair stage (route_eco.tcl, route_eco_drt.tcl)

# A database of the stage with the flow's constraints, read from the built
# tree, and the extraction corner
proc eco_load {odb sdc} {
    load_design $odb $sdc
    set ::clock_tree_built 1
    read_sdc $::env(FMS_FLOW_SDC)
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
}

# Master, location and orientation of a cell
proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The pins of a net, cell pins and block pins, as a sorted list
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Extraction, read for both corners
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc eco_slack_report {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
}
