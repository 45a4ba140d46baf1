# Top views for the chip

source [file join [file dirname [info script]] .. common flow.tcl]
set views $::env(FLOW_VIEWS)
set final $::env(FLOW_FINAL)
file mkdir $views

# Read the routed top, with the planes timed by their routed views
read_libraries
read_db [file join $final kanoite_spr.odb]

# Drop the driving cells from the constraints, since a timing model would count them into every arc.
set source [open $sdc_file]
set text [read $source]
close $source
set filtered [open [file join $views kanoite_spr_views.sdc] w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $filtered $line }
}
close $filtered
set sdc_file [file join $views kanoite_spr_views.sdc]
setup_timing
read_spef [file join $final kanoite_spr.spef]
puts "flow: $corner setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Timing view of this corner
set lib_file [file join $views kanoite_spr_$corner.lib]
write_timing_model -library_name kanoite_spr_$corner -cell_name kanoite_spr $lib_file
puts "flow: wrote the $corner timing view"

# Read the view back and check its ports and arcs
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] [$bterm getIoType] }
}
read_liberty $lib_file
set model [get_lib_cells kanoite_spr_$corner/kanoite_spr]
set modelled [lmap pin [get_lib_pins -of_objects $model] { get_name $pin }]
set missing [lmap name [dict keys $ports] { expr {$name in $modelled ? [continue] : $name} }]
set extra [lmap name $modelled { expr {[dict exists $ports $name] ? [continue] : $name} }]
set arcs {}
set checked {}
foreach arc_set [$model timing_arc_sets] {
    set role [$arc_set role]
    dict incr arcs $role
    if {$role in {setup hold}} { dict set checked [[$arc_set to] name] 1 }
}
set inputs [dict keys [dict filter $ports value INPUT]]
set open_inputs [lmap name $inputs { expr {$name eq "clk" || [dict exists $checked $name] ? [continue] : $name} }]
puts "flow: the $corner view holds [expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] signal ports,\
    [dict get $arcs setup] setup and [dict get $arcs hold] hold checks, [dict get $arcs {Reg Clk to Q}] clock to output arcs"
puts "flow: [llength $open_inputs] inputs without a check: [lsort -dictionary $open_inputs]"
if {[llength $missing] || [llength $extra]} {
    error "the $corner view lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
}
if {$corner ne "SS"} exit

# The abstract blocks every layer that the top uses, up to the M7 straps.
set lef_file [file join $views kanoite_spr.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
puts "flow: wrote the abstract"

# Open the notch and the layers above M7
# The writer blocks the outline's bounding box on every layer, and so also the notch, where the traffic
# manager's output stage sits, and every layer above M7 over it, where the chip's grid comes down onto the M7
# straps. Each layer up to M7 is therefore blocked over the die less the notch, and no layer above M7.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign [notch_outline $die_width $die_height] notch_left notch_right notch_floor
set corners {}
foreach {x y} [list 0 0 $die_width 0 $die_width $die_height $notch_right $die_height $notch_right $notch_floor \
    $notch_left $notch_floor $notch_left $die_height 0 $die_height] {
    lappend corners [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
if {[lsort [[$block getDieAreaPolygon] getPoints]] ne [lsort $corners]} {
    error "the die outline [[$block getDieAreaPolygon] getPoints] is not the notched one of the settings"
}
set die_rects [list [list 0 0 $die_width $notch_floor] [list 0 $notch_floor $notch_left $die_height] \
    [list $notch_right $notch_floor $die_width $die_height]]
set top_number [[[ord::get_db_tech] findLayer $grid_pin_layer] getNumber]

set source [open $lef_file]
set lines [split [read $source] \n]
close $source
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} { error "no obstruction section in $lef_file" }
set obstruction [list "  OBS"]
foreach line [lrange $lines $start+1 $end-1] {
    if {![regexp {^\s*LAYER (\S+) ;} $line -> name]} continue
    if {[[[ord::get_db_tech] findLayer $name] getNumber] > $top_number} continue
    lappend obstruction "    LAYER $name ;"
    foreach rect $die_rects { lappend obstruction "     RECT  [join [lmap value $rect { format %g $value }] { }] ;" }
}
set lines [concat [lrange $lines 0 $start-1] $obstruction [lrange $lines $end end]]
set sink [open $lef_file w]
puts -nonewline $sink [join $lines \n]
close $sink

# Read the abstract back and check its pins, supply straps and obstructions
read_lef -library $lef_file
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq [file rootname [file tail $lef_file]]} { set master [$lib findMaster kanoite_spr] }
}
if {$master eq "" || $master eq "NULL"} { error "no kanoite_spr in $lef_file" }
set faults {}
set pins {}
foreach mterm [$master getMTerms] { dict set pins [$mterm getName] $mterm }
set listed [llength [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? $name : [continue]} }]]
if {$listed != [dict size $ports]} { lappend faults "[expr {[dict size $ports] - $listed}] signal ports missing" }

proc layer_boxes {boxes layer} {
    lmap box $boxes { expr {[[$box getTechLayer] getName] eq $layer ? $box : [continue]} }
}
set straps {}
foreach net {VDD VSS} {
    set drawn [llength [layer_boxes [concat {*}[lmap bpin [[$block findBTerm $net] getBPins] { $bpin getBoxes }]] $grid_pin_layer]]
    if {![dict exists $pins $net]} {
        lappend faults "no $net pin"
        continue
    }
    set mterm [dict get $pins $net]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    set shapes [layer_boxes $boxes $grid_pin_layer]
    set kept [llength $shapes]
    set other [expr {[llength $boxes] - $kept}]
    set columns [lsort -unique [lmap box $shapes { list [$box xMin] [$box xMax] }]]
    lappend straps "$net [llength $columns] $grid_pin_layer straps in $kept of $drawn shapes"
    if {$kept != $drawn || !$drawn} { lappend faults "$net has $kept of $drawn shapes" }
    if {$other} { lappend faults "$net has $other shapes off $grid_pin_layer" }
    if {[$mterm getSigType] ne [expr {$net eq "VDD" ? "POWER" : "GROUND"}]} { lappend faults "$net is [$mterm getSigType]" }
}

set notch [list [expr {round($notch_left * $dbu)}] [expr {round($notch_floor * $dbu)}] \
    [expr {round($notch_right * $dbu)}] [expr {round($die_height * $dbu)}]]
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getNumber] > $top_number} { lappend faults "obstruction on [$layer getName]" }
    lassign $notch x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend faults "obstruction on [$layer getName] over the notch"
    }
    if {[$layer getType] eq "ROUTING"} { dict set blocked [$layer getName] 1 }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getNumber] <= $top_number && ![dict exists $blocked [$layer getName]]} {
        lappend faults "[$layer getName] not blocked"
    }
}
puts "flow: the abstract lists $listed of [dict size $ports] signal ports, [join $straps {, }],\
    obstructions on [join [lsort -dictionary [dict keys $blocked]] { }]"
if {[llength $faults]} { error "abstract faults: [join $faults {; }]" }
exit
