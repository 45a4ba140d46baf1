# Global route

source [file join [file dirname [info script]] flow.tcl]

# Load the slow and fast corners behind the built tree
set ::clock_tree_built 1
open_stage_corners cts {SS FF}

# Stop where edges stay over capacity
proc check_overflow {report} {
    if {[file exists $report]} {
        set file [open $report]
        set overflow [regexp -all -line {^violation type:} [read $file]]
        close $file
        if {$overflow} { error "$overflow gcell edges over capacity, see $report" }
    }
    puts "flow: no gcell edge over capacity at an adjustment of $::adjustment"
}

# Route
# Without -allow_congestion the route stops with an error where tracks run out. The router writes the
# congestion report only where edges stay over the adjusted capacity, which is checked after each full route.
# No capacity is held back by default: the register files block M2 and M4, so M6 alone carries the wires
# that cross the banks from west to east, and a reserve of 2% there already overflowed.
set adjustment [expr {[info exists ::env(ROUTE_LAYER_ADJUSTMENT)] ? $::env(ROUTE_LAYER_ADJUSTMENT) : 0.0}]
set_global_routing_layer_adjustment $signal_layers $adjustment
set congestion_report [stage_reports globalroute]/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
check_overflow $congestion_report
estimate_parasitics -global_routing
puts "flow: on the first routes worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair slew and load on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup at SS and hold at FF on the routed wires, to the level's margins
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
file delete $congestion_report
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_overflow $congestion_report
check_placement -verbose -report_file_name [stage_reports globalroute]/placement.rpt

# Check antennas
# The ASAP7 LEF states no antenna rules and the kit has no diode cell, so any count here means that the
# wrong technology LEF was read.
set antennas [check_antennas -report_file [stage_reports globalroute]/antenna.rpt]
if {$antennas} { error "$antennas antenna violations, but ASAP7 has no antenna rules" }

estimate_parasitics -global_routing
report_utilization
report_stage globalroute

# Report the tree
set clock_report [stage_reports globalroute]/clock.rpt
report_clock_skew > $clock_report
report_clock_latency >> $clock_report
report_scan_enable_tree [stage_reports globalroute]/scan_enable.rpt
save_stage globalroute
exit
