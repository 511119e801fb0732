# Netlist and chain table of a placed database, for scripts/scan_flush.sh

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
write_verilog $out/netlist.v

proc plain_name {inst} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Loads reached from a net through buffers and inverters: the scan inputs of
# flops and the scan_out ports, each with the number of inversions on the way
proc reached {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $cell]} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB\d|INV)} $cell]} {
            set step [expr {[string match INV* $cell] ? 1 : 0}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

# Chain list written by the flow: chain position clock instance
set listed {}
set listing [open $::env(SCAN_CHAINS) r]
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4} {
        fail "unreadable line in the chain list: $line"
    }
    lassign $line chain position clock name
    dict lappend listed $chain $name
}
close $listing

# Walk each chain from its scan_in port
set table [open $out/chains.txt w]
puts $table "# chain flops inversions"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
    }
    set flops {}
    set inversions 0
    while {1} {
        set hops [reached $net $inversions]
        if {[llength $hops] != 1} {
            fail "chain $chain after [llength $flops] flops reaches [llength $hops] scan loads, not one"
        }
        lassign [lindex $hops 0] kind target inversions
        if {$kind eq "port"} {
            break
        }
        lappend flops [plain_name $target]

        # The flop's own output polarity, from its pin name
        set output [$target findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$target findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fail "chain $chain stops at [plain_name $target], whose output is not connected"
        }
        set net [$output getNet]
    }
    if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $target"
    }
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $flops} {
        set count [expr {[dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0}]
        fail "chain $chain in the netlist ([llength $flops] flops) differs from the chain list ($count flops)"
    }
    puts $table "$chain [llength $flops] $inversions"
    puts "chain $chain: [llength $flops] flops, $inversions inversions, as listed"
}
close $table
if {$chain == 0} {
    fail "no scan_in ports"
}
if {$chain != [dict size $listed]} {
    fail "$chain chains in the netlist, [dict size $listed] in the chain list"
}
