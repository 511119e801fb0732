# Deliberate bad input for scripts/implementation_figures.tcl, written from a
# placed or later database: every third logic cell turned to its SLVT twin, and
# the write clock of one register file disconnected. The SLVT share must fail
# on any database, the clock figures on one with a clock tree.

read_db $::env(FIGURES_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[incr count] % 3 == 0} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "$swapped cells turned to SLVT"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm wclk] disconnect
        puts "[$inst getName]/wclk disconnected"
        break
    }
}

write_db $::env(BAD_DB)
