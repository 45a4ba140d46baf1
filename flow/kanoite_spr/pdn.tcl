# Top power grid

source [file join [file dirname [info script]] .. common flow.tcl]
open_stage pins

# Supply nets
add_global_connection -net VDD -pin_pattern $power_pins -power
add_global_connection -net VSS -pin_pattern $ground_pins -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and the side bands; the M7 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]

# M7 pairs of one pitch from the strap origin that lie within low to high: the first index and the count
proc strap_pairs {pitch low high} {
    set start [expr {$::core_west + [dict get $::strap_m7 offset] - [dict get $::strap_m7 width] / 2}]
    set span [expr {2 * [dict get $::strap_m7 width] + [dict get $::strap_m7 spacing]}]
    set first [expr {int(ceil(($low - $start) / $pitch - 1e-9))}]
    set last [expr {int(floor(($high - $span - $start) / $pitch + 1e-9))}]
    return [list $first [expr {$last - $first + 1}]]
}

# M7 pairs at the plane pitch over each plane column, and at the coarser pitch between the columns
# A pair that reached past a plane's spine edge would stand over the ends of the spine's M6 straps and the
# wires into the plane's pins there, so only whole pairs are drawn over each column.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_west [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set columns {}
foreach name [instances_of $plane_master] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set column [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    if {$column ni $columns} { lappend columns $column }
}
set columns [lsort -real -index 0 $columns]
if {[llength $columns] != 2} { error "expected two plane columns, found [llength $columns]" }
set plane_pitch [dict get $strap_m7 plane_pitch]
set pitch [dict get $strap_m7 pitch]
set m7_options [list -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] -extend_to_boundary]
foreach column $columns {
    lassign [strap_pairs $plane_pitch {*}$column] first count
    add_pdn_stripe -grid core -layer M7 {*}$m7_options -pitch $plane_pitch -number_of_straps $count \
        -offset [expr {[dict get $strap_m7 offset] + $first * $plane_pitch}]
    puts "flow: $count M7 pairs at $plane_pitch um over the planes from x [lindex $column 0]"
}
lassign [strap_pairs $pitch [lindex $columns 0 1] [lindex $columns 1 0]] first count
add_pdn_stripe -grid core -layer M7 {*}$m7_options -pitch $pitch -number_of_straps $count \
    -offset [expr {[dict get $strap_m7 offset] + $first * $pitch}]
puts "flow: $count M7 pairs at $pitch um over the spine"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 at the pitch that keeps their cuts far enough apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Each plane's M6 straps join the M7 straps over it
define_pdn_grid -name planes -macro -cells $plane_master -voltage_domains CORE
add_pdn_connect -grid planes -layers {M6 M7} -cut_pitch 0.078

# The sequence macro takes its supply from the M5 straps over its M4 pins
define_pdn_grid -name sequence -macro -cells $sequence_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sequence -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Check the vias along each plane's M6 pins
# Every pin needs a via of its net at least every plane pitch, and vias near the ends of the stretch where the
# plane's load enters it, or a load there can take more than the top's share of the drop. The plane's M5
# straps, which carry its load into the pins, run from 0.35 um inside its outer edge to 4.85 um inside its
# spine edge. Beyond the outer end the budget allows 0.78 um of pin to a via, and at the spine end a via past
# the last strap suffices.
set outer_limit 1.13
set spine_limit 4.85
set die_middle [expr {([[[ord::get_db_block] getDieArea] xMin] + [[[ord::get_db_block] getDieArea] xMax]) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $plane_master} continue
    set box [$inst getBBox]
    set west_outer [expr {[$box xMin] + [$box xMax] < 2 * $die_middle}]
    foreach name {VDD VSS} {
        set pins 0
        foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] eq "M6"} { incr pins }
            }
        }

        # Group the M6 to M7 vias over the plane by pin
        set rows [dict create]
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                dict lappend rows $y $x
            }
        }
        if {[dict size $rows] != $pins} {
            error "$name has vias on [dict size $rows] of the $pins M6 pins of [$inst getName]"
        }

        # Widest gap between vias on a pin, and the end vias' distances from the plane's edges
        set gap 0
        set outer 0
        set spine 0
        dict for {y xs} $rows {
            set xs [lsort -integer $xs]
            set west [expr {[lindex $xs 0] - [$box xMin]}]
            set east [expr {[$box xMax] - [lindex $xs end]}]
            set outer [expr {max($outer, $west_outer ? $west : $east)}]
            set spine [expr {max($spine, $west_outer ? $east : $west)}]
            foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
                set gap [expr {max($gap, $right - $left)}]
            }
        }
        set gap [expr {double($gap) / $dbu}]
        set outer [expr {double($outer) / $dbu}]
        set spine [expr {double($spine) / $dbu}]
        set where "$name vias on the M6 pins of [$inst getName]"
        if {$gap > $plane_pitch + 0.001} {
            error "$where stand up to [format %.3f $gap] um apart, over the $plane_pitch um pitch"
        }
        if {$outer > $outer_limit} {
            error "$where stop [format %.3f $outer] um from its outer edge, over $outer_limit um"
        }
        if {$spine > $spine_limit} {
            error "$where stop [format %.3f $spine] um from its spine edge, over $spine_limit um"
        }
        puts [format "flow: %s vias on %d pins of %s, %.3f um apart at most, ends %.3f um from the outer edge\
            and %.3f um from the spine edge" $name $pins [$inst getName] $gap $outer $spine]
    }
}
save_stage pdn 0
exit
