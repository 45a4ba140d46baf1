# ECO hooks

# Bring the routed database to a new netlist with the layout tool's own command. Registers, macros and ports take
# the signals of the new netlist, the cells that still serve stay, and new cells are put near their loads
# without legalizing. The command also takes the detailed wires off the nets that it changes.
proc take_netlist {file} {
    set changed [update_netlist $file]
    puts "flow: the netlist change leaves $changed nets with other pins"
    return $changed
}

# Repair setup without moving a cell or taking out a buffer, so that the frozen cells stay where they are
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_cell_moves -skip_placing_again
}

# Repair hold only at the endpoints under the margin. By default the repair also pads the endpoints that meet
# hold narrowly, which were 940 of the frozen plane's.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Keep the named nets on a range of routing layers, in global and detailed routing
proc keep_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top $nets
}
