# Reset input buffers and synchronizers at their pins

# buffer_ports skips rst_n and presetn, whose bypass arcs the flow's SDC
# disables. Each gets a buffer at its pin, so that the port drives one short
# wire and the buffer drives the synchronizers and the gates.
set block [ord::get_db_block]
foreach port {rst_n presetn} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name input_$port \
        -net_name ${port}_buffered -location [list $x $y]
}

source $::env(PROJECT_DIR)/flow/scripts/reset_place.tcl

# Repair and placement add buffers without supply connections
global_connect
