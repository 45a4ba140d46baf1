# Top pins

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common pins.tcl]
open_stage floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [master_size $plane_master] plane_width plane_height
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_left [expr {$side_band + $plane_width}]
set spine_right [expr {$spine_left + $spine_width}]
lassign [notch_outline $die_width $die_height] notch_left notch_right notch_floor
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Spans of an edge covered by a macro, which no pin should face
proc macro_spans {master} {
    set spans {}
    foreach name [instances_of $master] {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        lappend spans [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]
    }
    return $spans
}

# Ingress and responses on the notch floor, on M5 and M7 between the straps and clear of the sequence macro
set low [expr {$notch_left + $pin_margin}]
set high [expr {$notch_right - $pin_margin}]
set slots {}
foreach layer $notch_layers strap [list $strap_m5 $strap_m7] {
    set blocked [concat [strap_intervals $strap $core_west $low $high] [macro_spans $sequence_master]]
    set slots [concat $slots [pin_slots $layer x $low $high $blocked]]
}
set middle [expr {($notch_left + $notch_right) / 2}]
place_pin_near clk slots $middle $notch_floor x -1
place_pin_near rst_n slots $middle $notch_floor x -1
spread_pins [port_bits $notch_order] $slots $notch_floor x -1

# Step the notch obstruction back from the notch-floor pins
# The floorplan blocks the notch on every layer from its floor up, and the pins end on the floor. On the pin
# layers each pin would abut that obstruction and break the short and end-of-line rules before any wire is
# drawn, two router violations a pin. There the obstruction starts above the floor by notch_pin_clearance.
# The vias and the other layers keep it at the floor, so no wire can reach the gap.
set floor_dbu [expr {round($notch_floor * $dbu)}]
set lift [expr {round($notch_pin_clearance * $dbu)}]
set lifted 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni $notch_layers || [$box yMin] != $floor_dbu} continue
    set corners [list [$box xMin] [expr {$floor_dbu + $lift}] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corners
    incr lifted
}
if {$lifted != [llength $notch_layers]} {
    error "found the notch obstruction on $lifted of the [llength $notch_layers] notch pin layers"
}
puts "flow: notch obstruction on [join $notch_layers /] starts $notch_pin_clearance um above the floor"

# Keep the notch obstruction at the floor between the runs of notch-floor pins
# Over the sequence macro and the straps no wire needs the step under the lifted obstruction, and sign-off
# measures a wire there against the notch itself. Each pin keeps notch_guard_margin on either side, the pin's
# half width and the spacing beside wide metal.
if {[info exists notch_guard_margin]} {
    set margin [expr {round($notch_guard_margin * $dbu)}]
    set guards 0
    foreach layer_name $notch_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set windows {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer_name || [$box yMax] != $floor_dbu} continue
                    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
                }
            }
        }
        set from [expr {round($notch_left * $dbu)}]
        foreach window [lsort -integer -index 0 $windows] {
            lassign $window low high
            if {$low > $from} {
                odb::dbObstruction_create $block $layer $from $floor_dbu $low [expr {$floor_dbu + $lift}]
                incr guards
            }
            set from [expr {max($from, $high)}]
        }
        set right [expr {round($notch_right * $dbu)}]
        if {$from < $right} {
            odb::dbObstruction_create $block $layer $from $floor_dbu $right [expr {$floor_dbu + $lift}]
            incr guards
        }
    }
    puts "flow: $guards stretches of the notch floor on [join $notch_layers /] keep the obstruction at the floor"
}

# Links in front of the plane pins that they join, on the same layer
foreach bterm [$block getBTerms] {
    if {![regexp {^link_} [$bterm getName]]} continue
    set placed 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $plane_master} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [expr {[$box xMin] < $spine_left * $dbu ? 0 : $die_width}]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -force_to_die_boundary
        set placed 1
    }
    if {!$placed} { error "[$bterm getName] reaches no plane pin" }
}

# Scan on the south edge below the spine, on M5 between the straps
set low [expr {$spine_left + $pin_margin}]
set high [expr {$spine_right - $pin_margin}]
spread_pins [port_bits $scan_side_ports] [pin_slots M5 x $low $high [strap_intervals $strap_m5 $core_west $low $high]] 0 x

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "pins left unplaced: [lrange $unplaced 0 9]" }
write_pin_placement [stage_reports pins]/pins.txt
save_stage pins 0
exit
