# Shared by the scan scripts and the floorplan check: wrapper paths from synthesis

proc read_wrappers {path} {
    set wrappers {}
    set listing [open $path r]
    while {[gets $listing line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line kind instance
        dict lappend wrappers $kind $instance
    }
    close $listing
    return $wrappers
}

# odb escapes the brackets of flattened names
proc plain_name {inst} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}

proc is_synchronizer {inst wrappers} {
    set name [plain_name $inst]
    foreach kind {fms_sync fms_reset_sync} {
        if {![dict exists $wrappers $kind]} {
            continue
        }
        foreach path [dict get $wrappers $kind] {
            if {[string first "$path." $name] == 0} {
                return 1
            }
        }
    }
    return 0
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}
