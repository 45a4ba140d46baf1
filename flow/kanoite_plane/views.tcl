# Plane views for the top level

source [file join [file dirname [info script]] .. common flow.tcl]
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : [file join $build_dir views]}]
file mkdir $views

read_libraries
read_db [stage_file detailplace odb]

# Drop the driving cells from the constraints, since a timing model would count them into every arc.
set source [open $sdc_file]
set text [read $source]
close $source
set filtered [open [file join $views kanoite_plane_views.sdc] w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $filtered $line }
}
close $filtered
set sdc_file [file join $views kanoite_plane_views.sdc]
setup_timing

# Time the extracted wires of the routed plane, or estimate them at placement
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# Timing view of this corner
write_timing_model -library_name kanoite_plane_$corner -cell_name kanoite_plane [file join $views kanoite_plane_$corner.lib]
puts "flow: wrote the $corner timing view"

# The abstract blocks every layer that the plane uses, so the top crosses it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views kanoite_plane.lef]
    puts "flow: wrote the abstract"
}
exit
