# Detailed route

source [file join [file dirname [info script]] flow.tcl]

# Load the slow and fast corners behind the built tree
set ::clock_tree_built 1
open_stage_corners globalroute {SS FF}

# Keep M5 off the register files' pin column
set obstructions [clear_register_file_columns]

# Route on the guides, up to the top signal layer
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [stage_reports detailroute]/drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# Count what the router left
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "flow: $violations routing violations left"

set antennas [check_antennas -report_file [stage_reports detailroute]/antenna.rpt]
if {$antennas} { error "$antennas antenna violations, but ASAP7 has no antenna rules" }

# Save before extraction, which drops the router's patches
save_stage detailroute

# Time the extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [stage_file detailroute spef]
read_spef [stage_file detailroute spef]
report_stage detailroute
set clock_report [stage_reports detailroute]/clock.rpt
report_clock_skew > $clock_report
report_clock_latency >> $clock_report
exit
