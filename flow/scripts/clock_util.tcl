# Clock net edits shared by the tree stage (clock_balance.tcl) and the
# repair stage (eco_util.tcl)

# A new buffer of the given master between a clock net and the given loads,
# placed at x y in database units; returns the buffer's output net
proc fms_clock_buffer {master net loads name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    return $output
}
