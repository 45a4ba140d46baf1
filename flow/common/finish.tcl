# Fill and final checks

source [file join [file dirname [info script]] flow.tcl]

# Load the three corners behind the built tree
set ::clock_tree_built 1
open_stage_corners routefix {SS TT FF}
set reports [stage_reports final]
report_utilization

# Fill the rows
# The fillers of each threshold go beside the cells of that threshold. Decap cells are left out, since
# placed after routing they can break spacing to the wires.
set fill_cells [concat {*}[lmap tag {R L SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# Check the wiring against the rules
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "flow: $violations design rule violations in the final layout"

# Save before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [stage_file final v]

# Extract and time each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_stage final
set summary [open $reports/corners.rpt w]
foreach corner_name {SS TT FF} {
    set line [format "%s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $corner_name \
        [worst_slack -max -corner $corner_name] [total_negative_slack -max -corner $corner_name] \
        [worst_slack -min -corner $corner_name] [total_negative_slack -min -corner $corner_name]]
    puts $summary $line
    puts "flow: $line"
}
close $summary

# Report the tree at each corner
set clock_report $reports/clock.rpt
file delete $clock_report
foreach corner_name {SS TT FF} {
    report_clock_skew -corner $corner_name >> $clock_report
    report_clock_latency -corner $corner_name >> $clock_report
}
report_scan_enable_tree $reports/scan_enable.rpt

# Check clock pin slew at TT against the 60 ps of sign-off
# The constraints set no slew limit on clock paths, so this one is set here for the report alone.
set_max_transition 60 -clock_path [all_clocks]
report_check_types -max_slew -corner TT -max_count 5 > $reports/clock_slew.rpt
report_check_types -max_slew -corner TT -violators >> $reports/clock_slew.rpt
exit
