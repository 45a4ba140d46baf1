# Top floorplan

source [file join [file dirname [info script]] .. common flow.tcl]

# Read the netlist
read_lefs
read_libraries
read_verilog $netlist
link_design $design

# Outline with the notch for the traffic manager's output stage
lassign [master_size $plane_master] plane_width plane_height
set die_width [expr {2 * ($side_band + $plane_width) + $spine_width}]
set die_height [expr {2 * $plane_height + $plane_channel}]
set spine_left [expr {$side_band + $plane_width}]
set spine_right [expr {$spine_left + $spine_width}]
lassign [notch_outline $die_width $die_height] notch_left notch_right notch_floor
set band_end [expr {$plane_height + $plane_channel + $band_high}]
if {abs($notch_floor - $band_end) > 0.0005} {
    error "the notch floor at $notch_floor um misses the north bands' end at $band_end um"
}
if {$notch_left < $spine_left} { error "the notch is wider than the spine" }
set die [list 0 0 $die_width 0 $die_width $die_height $notch_right $die_height $notch_right $notch_floor \
    $notch_left $notch_floor $notch_left $die_height 0 $die_height]
puts [format "flow: die %.2f x %.2f um, notch %.2f x %.2f um from x %.2f to %.2f" $die_width $die_height \
    [expr {$notch_right - $notch_left}] [expr {$die_height - $notch_floor}] $notch_left $notch_right]

# The core keeps a row from the north and south edges and from the notch floor, and a site from the west
# and east edges, so that the rails stay inside the die and off its edges. The floor of 144 um is no whole
# number of rows, so the core's floor is rounded down to the row grid, or the last row would reach past it.
# Above the floor the core stops at the spine's edges, which leaves the 2.16 um slivers beside the notch
# without rows. Cells there could leave only through the gap beside the first notch-floor pins, and a hard
# blockage over rows would not do, since tapcell puts endcaps under it and the placement check fails them.
set low $core_margin
set high [expr {$die_height - $core_margin}]
set floor [expr {floor(($notch_floor - $core_margin) / $row_height + 1e-6) * $row_height}]
set west $site_width
set east [expr {$west + floor(($die_width - 2 * $site_width) / $site_width) * $site_width}]
set core [list $west $low $east $low $east $high $spine_right $high $spine_right $floor \
    $spine_left $floor $spine_left $high $west $high]
initialize_floorplan -site $site -die_area $die -core_area $core

# Tracks through the pins of the plane copies
set track_offsets [block_track_offsets $plane_master [expr {$plane_height + $plane_channel}] {M4 M6}]
make_platform_tracks $core_margin
setup_timing

# Place the planes, each by the links it drives
foreach name [instances_of $plane_master] {
    set plane [plane_index $name]
    lassign [lrange $plane_places [expr {2 * $plane}] [expr {2 * $plane + 1}]] place orientation
    set x [expr {[string index $place 1] eq "W" ? $side_band : $spine_right}]
    set y [expr {[string index $place 0] eq "S" ? 0 : $plane_height + $plane_channel}]
    place_block $name $x $y $orientation
    puts "flow: plane $plane $name at $place $orientation"
}

# Place the sequence macro under the notch floor, its pins facing east
set sequence [instances_of $sequence_master]
if {[llength $sequence] != 1} { error "expected one $sequence_master, found [llength $sequence]" }
lassign [master_size $sequence_master] macro_width macro_height
set middle [expr {($spine_left + $spine_right) / 2}]
place_macro_on_grid [lindex $sequence 0] [expr {$middle - $sequence_gap - $macro_width}] \
    [expr {$floor - $macro_halo - $macro_height}] MY

# Rows, taps and halos
# The vertical halo clears the rows out of the channels between stacked planes, which carry supply and clock only.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y [expr {$plane_channel / 2}]
keep_hold_bands $sequence $macro_halo $hold_band

# Keep the spine's logic out of the link bands
# The bands hold the buffers of the link ports. With the spine at about 76% the global placer spread spine
# cells into them, 100 um from their logic, and routing overflowed beside them. A soft blockage keeps global
# placement out and still lets the port buffers be placed there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {west_edge east_edge} [list 0 $side_band [expr {$die_width - $side_band}] $die_width] {
    set band [odb::dbBlockage_create [ord::get_db_block] [expr {round($west_edge * $dbu)}] 0 \
        [expr {round($east_edge * $dbu)}] [expr {round($die_height * $dbu)}]]
    $band setSoft
}
puts "flow: link bands blocked for global placement"

report_macros [stage_reports floorplan]/macros.rpt
check_macros
report_utilization
save_stage floorplan 0
exit
