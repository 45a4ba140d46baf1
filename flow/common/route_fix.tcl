# Timing repair on the routed database

source [file join [file dirname [info script]] flow.tcl]

# Load the slow and fast corners with the extracted wires of the detailed route
set ::clock_tree_built 1
open_stage_corners detailroute {SS FF}
foreach corner_name {SS FF} { read_spef -corner $corner_name [stage_file detailroute spef] }
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "flow: routed setup %.1f ps, hold %.1f ps, margins %.1f and %.1f ps" $setup_before $hold_before \
    $routed_setup_margin $routed_hold_margin]

# Keep the routed database as it is when it meets both margins
if {$setup_before >= $routed_setup_margin && $hold_before >= $routed_hold_margin} {
    puts "flow: nothing to repair"
    save_stage routefix
    report_stage routefix
    exit
}

# Note each cell's master, so that new and resized cells can be told apart
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Repair on the extracted wires, inside one incremental route
global_route -start_incremental
if {$setup_before < $routed_setup_margin} { repair_timing -setup -setup_margin $routed_setup_margin }
if {[worst_slack -min] < $routed_hold_margin} { repair_hold $routed_hold_margin }

# Legalize only new and resized cells: the others are locked for the placer
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "flow: [llength $changed] cells new or resized"

# Take up the wires of every net that meets a changed cell, and route them again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: [dict size $nets] nets routed again"
global_route -end_incremental

# Route the changed nets in detail
set obstructions [clear_register_file_columns]
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [stage_reports routefix]/drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "flow: $violations routing violations left"

# Save before extraction, which drops the router's patches
save_stage routefix

# Time the extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [stage_file routefix spef]
foreach corner_name {SS FF} { read_spef -corner $corner_name [stage_file routefix spef] }
report_stage routefix
puts [format "flow: repaired setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
exit
