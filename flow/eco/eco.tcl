# ECO of the routed plane

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir eco eco_common.tcl]
source_eco_hook

# Load the frozen routed plane at the slow and fast corners
set ::clock_tree_built 1
open_stage_corners start {SS FF}
set block [ord::get_db_block]
set reports [stage_reports eco]
file delete $reports/cells.rpt

# Check the frozen chains against their report before anything changes
set frozen_chains [read_chains $::env(ECO_FROZEN_CHAINS)]
compare_chains [trace_chains $frozen_chains] $frozen_chains "frozen database"

# Time the frozen layout
# Setup repair aims 1 ps under the frozen layout's worst slack, so that the change leaves the plane's worst path
# as it was. Hold repair aims at the level's margin, or 1 ps under the frozen worst where that is lower, so that
# no endpoint that the change leaves alone is padded.
set frozen_slack [eco_slack $reports]
puts "flow: frozen layout [format_slack $frozen_slack]"
set setup_target [expr {floor([dict get $frozen_slack setup]) - 1.0}]
set hold_target [expr {min($hold_margin, floor([dict get $frozen_slack hold]) - 1.0)}]
puts "flow: repair targets setup $setup_target ps, hold $hold_target ps"

# Take out the fillers, which the final stage lays again
remove_fillers
set start [cell_record]

# Bring in the new netlist
set before $start
set connections [net_record]
set buffers [port_buffers]
global_route -start_incremental
take_netlist [stage_file netlist v]
keep_port_buffers $buffers
lassign [place_round netlist $before $reports] added removed resized

# Join each new flop to a chain beside its nearest chained neighbour on the same clock net
set new_flops [lmap name $added {
    set inst [$block findInst $name]
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
hang_new_flops $new_flops
set chains [insert_flops [kept_chains $frozen_chains] $new_flops]
compare_chains [trace_chains $chains] $chains "ECO database"
write_chains $chains $reports/chains.rpt

# Route the nets that the change touched
route_round $connections $before [concat $added $resized] $reports/drc.rpt
set slack [eco_slack $reports]
puts "flow: after the netlist change [format_slack $slack]"

# Repair where the change cost slack, in up to three rounds
set round 0
while {$round < 3 && ([dict get $slack setup] < $setup_target || [dict get $slack hold] < $hold_target)} {
    incr round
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

# Count what the ECO changed against the frozen layout
lassign [compare_cells $start [cell_record]] added removed resized
set moved [moved_cells $start]
puts "flow: the ECO adds [llength $added] cells, removes [llength $removed], changes the cell of [llength $resized]\
    and moves [llength $moved]"
set out [open $reports/frozen_cells.rpt w]
foreach name [lsort $removed] { puts $out "removed $name" }
foreach name [lsort $moved] { puts $out "moved $name" }
close $out

# Check the wiring against the rules
set file [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "flow: $violations routing violations left"
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} { error "$antennas antenna violations, but ASAP7 has no antenna rules" }

# Save before extraction, which drops the router's patches
save_stage eco

# Time the extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [stage_file eco spef]
read_spef [stage_file eco spef]
report_stage eco
report_named_paths $reports
file delete $reports/timing.spef
exit
