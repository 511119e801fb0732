# Before the tree: macro clock pins off the net, clock wires estimated on M5

# The tree builder would give the register files a macro tree of their own,
# clocked well before the flops. They are hung on the register tree after.
set ::fms_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::fms_macro_clocks [list $inst $pin [$iterm getNet]]
            $iterm disconnect
        }
    }
}
utl::info FLW 170 "[llength $::fms_macro_clocks] macro clock pins taken off before the tree"

# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
