# Cottonwood-FMS timing constraints (ps, fF)

# The mode comes from func.sdc or shift.sdc. The flow reads this file alone
# and leaves scan_en and test_mode free, so that shift paths are repaired too.
if {![info exists fms_mode]} {
    set fms_mode flow
}

# Clocks
if {$fms_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Modes
if {$fms_mode eq "func"} {
    # Scan shift is off in operation
    set_case_analysis 0 [get_ports scan_en]
    # Clock gates and reset synchronizers work normally
    set_case_analysis 0 [get_ports test_mode]
} elseif {$fms_mode eq "shift"} {
    # Every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Clock gates held open, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
}

# Both resets are held inactive while the tester shifts
if {$fms_mode eq "shift"} {
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports presetn]
}

# With test_mode free, each reset synchronizer's bypass mux would put the
# reset ports on paths to every flop and ready. The flow disables only the
# arcs from the reset side of those muxes, found as the first gates that
# the reset ports and test_mode both drive through buffers. Paths from the
# ports still end at those pins, as in func mode, where test_mode is 0.
proc fms_buffer_tree {port} {
    set nets [get_nets $port]
    set tree $nets
    while {[llength $nets] > 0} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            }
        }
        set nets $next
        lappend tree {*}$nets
    }
    return $tree
}
if {$fms_mode eq "flow"} {
    set test_nets [fms_buffer_tree test_mode]
    set test_cells [dict create]
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $test_nets -filter "direction==input"]] {
        dict set test_cells [get_full_name $cell] 1
    }
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach port {rst_n presetn} {
        set nets [fms_buffer_tree $port]
        while {[llength $nets] > 0} {
            set next {}
            foreach pin [get_pins -quiet -of_objects $nets -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {[dict exists $registers [get_full_name $cell]]} {
                    continue
                }
                set output [get_pins -of_objects $cell -filter "direction==output"]
                if {[dict exists $test_cells [get_full_name $cell]]} {
                    # Test-mode reset bypass
                    set_disable_timing -from [get_property $pin lib_pin_name] \
                        -to [get_property $output lib_pin_name] $cell
                } else {
                    lappend next {*}[get_nets -quiet -of_objects $output]
                }
            }
            set nets $next
        }
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so they take twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets from the mean clock arrival. Every port gets 5 ns in shift.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
if {$fms_mode eq "shift"} {
    set budget [dict create depth 5000 shade 5000 blend 5000 done 5000 apb 5000 other 5000]
} else {
    set budget [dict create depth 400 shade 550 blend 400 done 450 apb 5000 other 500]
}

# North edge, depth unit
set ports [get_ports {depth_valid depth_tile[*] depth_mask[*]}]
set_input_delay {*}$core -max [dict get $budget depth] $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max [dict get $budget depth] [get_ports depth_ready]
set_output_delay {*}$core -min 0 [get_ports depth_ready]

# West edge, shader export
set ports [get_ports {shade_valid shade_color[*] shade_coverage[*]}]
set_input_delay {*}$core -max [dict get $budget shade] $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max [dict get $budget shade] [get_ports shade_ready]
set_output_delay {*}$core -min 0 [get_ports shade_ready]

# South edge, blend unit
set ports [get_ports {blend_valid blend_values[*] blend_fmask[*]}]
set_input_delay {*}$core -max [dict get $budget blend] [get_ports blend_ready]
set_input_delay {*}$core -min 0 [get_ports blend_ready]
set_output_delay {*}$core -max [dict get $budget blend] $ports
set_output_delay {*}$core -min 0 $ports

# South edge, blend done
set ports [get_ports {done_valid done_tile[*]}]
set_input_delay {*}$core -max [dict get $budget done] $ports
set_input_delay {*}$core -min 0 $ports

# East edge, APB
set ports [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max [dict get $budget apb] $ports
set_input_delay {*}$apb -min 0 $ports
set ports [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max [dict get $budget apb] $ports
set_output_delay {*}$apb -min 0 $ports

# Scan chains, chain 7 on pclk and the others on clk
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max [dict get $budget other] $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max [dict get $budget other] $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$apb -max [dict get $budget other] [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max [dict get $budget other] [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Test controls
set ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [dict get $budget other] $ports
set_input_delay {*}$core -min 0 $ports

# Resets
set_input_delay {*}$core -max [dict get $budget other] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max [dict get $budget other] [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# Reset assertion is asynchronous and release passes a synchronizer, so the
# reset ports get a bound instead of a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration and status cross between clk and pclk through two-flop
# synchronizers with held data. We bound the crossing paths to one core cycle
# and drop their hold checks, since the clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]

# scan_en and test_mode are static, and each mode holds them by case
# analysis. The flow leaves them free so that the shift paths are timed and
# repaired. Their own fanout only has to settle within one shift cycle, so it
# gets 10 ns in place of the core cycle.
if {$fms_mode eq "flow"} {
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}
