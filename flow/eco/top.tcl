# Top around the ECO plane

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir eco eco_common.tcl]
source_eco_hook

# Load the frozen routed top with the ECO plane's timing views
set ::clock_tree_built 1
open_stage_corners start {SS TT FF}
set reports [stage_reports final]
file delete $reports/cells.rpt
set corners {SS TT FF}
set fill_cells [concat {*}[lmap tag {R L SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]

# Time the frozen wires against the new views
# The top is repaired only where the new views leave it under its margins, or 1 ps under its frozen worst slack
# where that is lower, so that a top that still meets them keeps its layout.
set frozen_slack [read_corners $::env(ECO_FROZEN_CORNERS)]
set setup_target [expr {min($setup_margin, floor([dict get $frozen_slack setup]) - 1.0)}]
set hold_target [expr {min($hold_margin, floor([dict get $frozen_slack hold]) - 1.0)}]
puts "flow: frozen top [format_slack $frozen_slack]"
puts "flow: repair targets setup $setup_target ps, hold $hold_target ps"
set slack [eco_slack $reports]
puts "flow: with the ECO plane views [format_slack $slack]"

# Repair only where the new views cost slack, in up to three rounds, as the plane's ECO does
set start [cell_record]
set round 0
while {$round < 3 && ([dict get $slack setup] < $setup_target || [dict get $slack hold] < $hold_target)} {
    incr round
    if {$round == 1} { remove_fillers }
    set before [cell_record]
    set connections [net_record]
    global_route -start_incremental
    if {[dict get $slack setup] < $setup_target} { repair_setup $setup_target }
    if {[dict get $slack hold] < $hold_target} { repair_hold $hold_target }
    lassign [place_round "repair $round" $before $reports] added removed resized
    route_round $connections $before [concat $added $resized] $reports/drc.rpt
    set slack [eco_slack $reports]
    puts "flow: after repair round $round [format_slack $slack]"
}
if {$round} {
    filler_placement $fill_cells
    global_connect
    drt::check_drc -output_file $reports/drc.rpt
    set file [open $reports/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    puts "flow: $violations design rule violations after the repair"
}
lassign [compare_cells $start [cell_record]] added removed resized
puts "flow: the top takes the ECO plane with [llength $added] cells added, [llength $removed] removed and\
    [llength $resized] changed, in $round repair rounds"
check_placement -verbose -report_file_name $reports/placement.rpt

# Save, with the netlist and parasitics of the final stage
save_stage final
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [stage_file final v]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_stage final
set summary [open $reports/corners.rpt w]
foreach corner_name $corners {
    set line [format "%s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $corner_name \
        [worst_slack -max -corner $corner_name] [total_negative_slack -max -corner $corner_name] \
        [worst_slack -min -corner $corner_name] [total_negative_slack -min -corner $corner_name]]
    puts $summary $line
    puts "flow: $line"
}
close $summary
file delete $reports/timing.spef
exit
