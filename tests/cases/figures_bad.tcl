# Deliberate bad input for scripts/implementation_figures.tcl, written from a
# placed or later database: every third logic cell turned to its SLVT twin,
# the write clock of one register file disconnected, and ten BUFx2 cells put
# ahead of the clock pin of one lane register (clk), well over 100 ps at SS.
# The SLVT share must fail on any database, the clock figures and the
# register spread on one with a clock tree.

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

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match g_lane* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < 10} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master figures_bad_delay_$index]
        set output [odb::dbNet_create $block figures_bad_delay_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "[$inst getName]/CLK behind ten BUFx2 cells"
    break
}

write_db $::env(BAD_DB)
