# Metal-only fix of the routed top on spare cells

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir eco eco_common.tcl]

# Load the routed ECO top with its fill, at the slow and fast corners
set ::clock_tree_built 1
open_stage_corners start {SS FF}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports [stage_reports final]
source_eco_hook

# The fix joins the response's error bit and its address bit 15 where the configuration unit's ring of seven
# entries takes them (bits 51 and 47 of a packed response), reads the plane address from the inverted outputs of
# the register that sends it to the planes, and keeps its wires on M1 to M4
set metal_register {u_spine.u_config.gen_ring[%d].entry_inverted[%d]$_DFF_P_}
set metal_ring 7
set metal_error_bit 51
set metal_address_base 32
set metal_address_bits {15}
set metal_plane_register {u_spine.u_config.cfg_addr[%d]$_DFFE_PP_}
set metal_plane_bits {0 1 2 3 4 5 6 7 8 9 10 11}
set metal_layers {M1 M2 M3 M4}
set start [cell_record]
set start_slack [eco_slack $reports]
puts "flow: ECO top before the fix [format_slack $start_slack]"

# Net at a register's data pin, and the net above it through buffers, which the fix drives or taps
proc data_root {register} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} { error "no register $register" }
    set net [[$inst findITerm D] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "the net [$net getName] at $register/D has no driver" }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return [list $net $driver] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Routing layers of a net's wire, both ends of each via counted
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers [dict create]
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            dict set layers [[$via getTopLayer] getName] 1
            dict set layers [[$via getBottomLayer] getName] 1
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            dict set layers [[$via getTopLayer] getName] 1
            dict set layers [[$via getBottomLayer] getName] 1
        } else {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
        }
    }
    return [dict keys $layers]
}

proc escaped {name} { return [string map {\[ \\\[ \] \\\]} $name] }

# Error bit and address bits of the response, where the first ring entry takes them
# Every entry of the ring must take the error bit from the same net, or the fix would miss some.
set entry_format $metal_register
lassign [data_root [format $entry_format 0 $metal_error_bit]] error_net error_driver
for {set entry 1} {$entry < $metal_ring} {incr entry} {
    lassign [data_root [format $entry_format $entry $metal_error_bit]] net
    if {$net ne $error_net} { error "ring entry $entry takes the error bit from [$net getName], not [$error_net getName]" }
}
puts "flow: the error bit comes from [$error_net getName], driven by [[$error_driver getInst] getName]"

# The ring takes the error bit inverted from an inverter, whose input also carries it to the output register's
# bypass. Those other loads take the fixed bit from the fix's gate named true.
set error_gate [$error_driver getInst]
if {![string match INV* [[$error_gate getMaster] getName]]} {
    error "the error bit's driver [$error_gate getName] is no inverter, so its other loads cannot be found"
}
set true_net [[$error_gate findITerm A] getNet]
set true_loads [lmap iterm [$true_net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $error_gate ? $iterm : [continue]}
}]
if {![llength $true_loads]} { error "the error bit [$true_net getName] has no load but the ring's inverter" }
puts "flow: the error bit also reaches [join [lmap iterm $true_loads {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] {, }]"
# The fix's inputs by the names of its gate table: b<N> the response's address bit N inverted, p<N> the plane
# address bit N inverted at its register's output, and etrue the error bit itself, which the bypass took
set input_nets [dict create etrue $true_net]
foreach bit $metal_address_bits {
    lassign [data_root [format $entry_format 0 [expr {$metal_address_base + $bit}]]] net
    dict set input_nets b$bit $net
}
foreach bit $metal_plane_bits {
    set register [format $metal_plane_register $bit]
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "no register $register" }
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "the register $register has no inverted output" }
    dict set input_nets p$bit [$iterm getNet]
}

# Read the fix's gates, in order from the inputs
set arities {inv 1 and 2 or 2 nand 2 nor 2 ao21 3 oa21 3}
set gates {}
set file [open $::env(METAL_FIX)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set inputs [lassign $line name function]
    if {![dict exists $arities $function] || [llength $inputs] != [dict get $arities $function]} {
        error "cannot read this gate of $::env(METAL_FIX): $line"
    }
    lappend gates [list $name $function $inputs]
}
close $file
foreach name {fixed true} {
    if {$name ni [lmap gate $gates { lindex $gate 0 }]} { error "$::env(METAL_FIX) has no gate named $name" }
}

# Spare cells that can serve each function, with the pin that takes each input; lo and hi are the cluster's
# own tie nets
set options {
    inv  {inv1 {A 0} inv2 {A 0} nand2 {A 0 B 0} nor2 {A 0 B 0} xor2 {A 0 B hi}}
    and  {and2 {A 0 B 1} oa21 {A1 0 A2 0 B 1} ao21 {A1 0 A2 1 B lo}}
    or   {or2 {A 0 B 1} oa21 {A1 0 A2 1 B hi} ao21 {A1 0 A2 hi B 1}}
    nand {nand2 {A 0 B 1}}
    nor  {nor2 {A 0 B 1}}
    ao21 {ao21 {A1 0 A2 1 B 2}}
    oa21 {oa21 {A1 0 A2 1 B 2}}
}

# Whole clusters nearest the fix's nets, as many as its gates need
proc place_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}
set places [dict create error [place_of $error_driver]]
dict for {name net} $input_nets { dict set places $name [place_of [net_driver $net]] }
set loads {}
foreach iterm [$error_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [place_of $iterm] }
}
set gate_loads [dict create fixed $loads true [lmap iterm $true_loads { place_of $iterm }]]
set centre_x 0
set centre_y 0
dict for {key place} $places {
    set centre_x [expr {$centre_x + [lindex $place 0] / double([dict size $places])}]
    set centre_y [expr {$centre_y + [lindex $place 1] / double([dict size $places])}]
}
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_(\w+)$} [$inst getName] -> number role]} continue
    dict set clusters $number $role $inst
}
set ranked {}
dict for {number members} $clusters {
    if {[dict size $members] != 15} continue
    lassign [[dict get $members nand2] getLocation] x y
    lappend ranked [list $number [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]]
}
set ranked [lsort -real -index 1 $ranked]

# Whether the cells of some clusters can serve every gate, each function taking the first cell that it can
proc fits {chosen} {
    set free [dict create]
    foreach number $chosen {
        foreach role [dict keys [dict get $::clusters $number]] { dict set free $number/$role 1 }
    }
    foreach gate $::gates {
        set found ""
        foreach {role pins} [dict get $::options [lindex $gate 1]] {
            foreach number $chosen {
                if {[dict exists $free $number/$role]} { set found $number/$role; break }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} { return 0 }
        dict unset free $found
    }
    return 1
}

# A cell for each gate of the chosen clusters, taken in the given order of the gates (forward from the inputs, or
# backward from the error bit's loads). Each gate takes the free cell nearest the places of its inputs and
# consumers that are known by then, the error bit's loads for the last gate. A cell that a gate still to come
# can take alone is left to it where too few remain, and a cell that stands in for another function costs 1 um
# more for each place that it comes down the list.
proc assign_cells {chosen order} {
    set free [dict create]
    foreach number $chosen {
        dict for {role inst} [dict get $::clusters $number] { dict set free $number/$role $inst }
    }
    set places $::places
    set primary [dict keys $places]
    set consumers [dict create]
    foreach gate $::gates {
        foreach input [lindex $gate 2] { dict lappend consumers $input [lindex $gate 0] }
    }
    set waiting [expr {$order eq "forward" ? $::gates : [lreverse $::gates]}]
    set assigned {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting gate]
        lassign $gate name function inputs
        set demand [dict create]
        foreach other $waiting {
            set choices [dict get $::options [lindex $other 1]]
            if {[llength $choices] == 2} { dict incr demand [lindex $choices 0] }
        }
        set targets [expr {[dict exists $::gate_loads $name] ? [dict get $::gate_loads $name] : {}}]
        foreach input $inputs {
            if {[dict exists $places $input]} { lappend targets [dict get $places $input] }
        }
        if {[dict exists $consumers $name]} {
            foreach consumer [dict get $consumers $name] {
                if {[dict exists $places $consumer]} { lappend targets [dict get $places $consumer] }
            }
        }
        set best ""
        set rank 0
        foreach {role pins} [dict get $::options $function] {
            set remaining [llength [lmap key [dict keys $free] { expr {[string match */$role $key] ? $key : [continue]} }]]
            set needed [expr {[dict exists $demand $role] ? [dict get $demand $role] : 0}]
            if {[llength [dict get $::options $function]] > 2 && $remaining <= $needed} { incr rank; continue }
            foreach number $chosen {
                if {![dict exists $free $number/$role]} continue
                lassign [[dict get $free $number/$role] getLocation] x y
                set cost [expr {$rank * $::dbu}]
                foreach target $targets {
                    set cost [expr {$cost + abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}]
                }
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $number $role $pins] }
            }
            incr rank
        }
        if {$best eq ""} { return {} }
        lassign $best cost number role pins
        set inst [dict get $free $number/$role]
        dict unset free $number/$role
        dict set places $name [$inst getLocation]
        lappend assigned [list $name $inst $number $pins $inputs]
    }
    return $assigned
}

# Wire the spares in: the driver of the error bit moves to a net of its own, which the fix reads, and the fix's
# last gate takes over the old net with all its loads. Returns each changed pin with its net before.
proc wire_fix {assigned} {
    set block $::block
    set undo [list [list $::error_driver [$::error_driver getNet]]]
    set old_error [$block findNet metal_fix_error]
    if {$old_error eq "NULL"} { set old_error [odb::dbNet_create $block metal_fix_error] }
    $::error_driver disconnect
    $::error_driver connect $old_error
    set nets [dict create error $old_error]
    dict for {name net} $::input_nets { dict set nets $name $net }
    foreach item $assigned {
        set name [lindex $item 0]
        if {$name eq "fixed"} {
            dict set nets $name $::error_net
        } else {
            set net [$block findNet metal_fix_$name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block metal_fix_$name] }
            dict set nets $name $net
        }
    }
    foreach iterm $::true_loads {
        lappend undo [list $iterm [$iterm getNet]]
        $iterm disconnect
        $iterm connect [dict get $nets true]
    }
    foreach item $assigned {
        lassign $item name inst number pins inputs
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set net [dict get $nets $name]
            } elseif {![dict exists $pins $pin]} {
                error "[$inst getName] has an input $pin that the fix leaves open"
            } else {
                set source [dict get $pins $pin]
                switch -- $source {
                    lo { set net [$block findNet spare_c${number}_lo] }
                    hi { set net [$block findNet spare_c${number}_hi] }
                    default { set net [dict get $nets [lindex $inputs $source]] }
                }
            }
            lappend undo [list $iterm [$iterm getNet]]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
    }
    return $undo
}

proc unwire {undo} {
    foreach item [lreverse $undo] {
        lassign $item iterm net
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        if {$net ne "NULL"} { $iterm connect $net }
    }
}

# Clusters to try: the nearest that fit, and the same with its farthest cluster swapped for each of the next
# three. Each set is tried with the gates taken forward and backward, timed on placement wires, and the
# assignment with the best worst slack is kept.
set base {}
foreach pair $ranked {
    lappend base [lindex $pair 0]
    if {[fits $base]} break
}
if {![fits $base]} { error "the spare clusters hold too few cells for the fix" }
set sets [list $base]
set rest [lrange [lmap pair $ranked { lindex $pair 0 }] [llength $base] [expr {[llength $base] + 2}]]
foreach number $rest {
    set trial [lreplace $base end end $number]
    if {[fits $trial]} { lappend sets $trial }
}
set record [net_record]
set spare_nets {}
foreach number [lsort -unique [concat {*}$sets]] {
    foreach net [list spare_c${number}_hi spare_c${number}_lo] {
        [$block findNet $net] setDoNotTouch 0
        lappend spare_nets $net
    }
    dict for {role inst} [dict get $clusters $number] { $inst setDoNotTouch 0 }
}

# Least setup slack of the paths that the fix makes or loads, with the fix wired in and timed on placement wires:
# at the outputs of its gates named true and fixed, through which every path of the fix runs, and at the drivers
# of the nets that it reads, whose other paths the new loads slow (the plane address register drives the planes)
set read_pins [lmap net [dict values $input_nets] {
    set driver [net_driver $net]
    string cat [escaped [[$driver getInst] getName]] / [[$driver getMTerm] getName]
}]
proc fix_slack {assigned} {
    set undo [wire_fix $assigned]
    estimate_parasitics -placement
    set pins $::read_pins
    foreach item $assigned {
        if {[lindex $item 0] in {true fixed}} { lappend pins [escaped [[lindex $item 1] getName]]/Y }
    }
    set least ""
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_max]
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    unwire $undo
    return $least
}

set best ""
foreach chosen $sets {
    foreach order {forward backward} {
        set assigned [assign_cells $chosen $order]
        if {![llength $assigned]} continue
        set slack [fix_slack $assigned]
        puts [format "flow: clusters %s, gates taken %s: least setup slack %.1f ps by the fix on placement wires" \
            [join [lmap number $chosen { string cat c $number }] {, }] $order $slack]
        if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $chosen $assigned] }
    }
}
lassign $best slack chosen assigned

# Then by timing: each gate in turn moves to a free cell of the clusters tried that can serve it, or swaps cells
# with another gate where each can serve the other's function, and a change stays where it raises the least slack
# by the fix by more than 0.1 ps. Passes repeat until one changes nothing, at most four.
set pool [lsort -unique [concat {*}$sets]]
proc role_pins {function role} {
    foreach {option pins} [dict get $::options $function] {
        if {$option eq $role} { return $pins }
    }
    return ""
}
proc role_of {inst} {
    regexp {^spare_c(\d+)_(\w+)$} [$inst getName] -> number role
    return [list $number $role]
}
set functions [dict create]
foreach gate $gates { dict set functions [lindex $gate 0] [lindex $gate 1] }
for {set pass 1} {$pass <= 4} {incr pass} {
    set changes 0
    for {set g 0} {$g < [llength $assigned]} {incr g} {
        set item [lindex $assigned $g]
        lassign $item name inst number pins inputs
        lassign [role_of $inst] - role
        set function [dict get $functions $name]
        set holder [dict create]
        for {set j 0} {$j < [llength $assigned]} {incr j} { dict set holder [[lindex $assigned $j 1] getName] $j }
        set best_trial ""
        foreach other_number $pool {
            foreach {other_role other_pins} [dict get $options $function] {
                if {![dict exists $clusters $other_number $other_role]} continue
                set other [dict get $clusters $other_number $other_role]
                if {$other eq $inst} continue
                set trial [lreplace $assigned $g $g [list $name $other $other_number $other_pins $inputs]]
                if {[dict exists $holder [$other getName]]} {
                    set j [dict get $holder [$other getName]]
                    lassign [lindex $assigned $j] other_name - - - other_inputs
                    set swapped_pins [role_pins [dict get $functions $other_name] $role]
                    if {$swapped_pins eq ""} continue
                    set trial [lreplace $trial $j $j [list $other_name $inst $number $swapped_pins $other_inputs]]
                }
                set trial_slack [fix_slack $trial]
                if {$trial_slack > $slack + 0.1 && ($best_trial eq "" || $trial_slack > [lindex $best_trial 0])} {
                    set best_trial [list $trial_slack $trial]
                }
            }
        }
        if {$best_trial ne ""} {
            lassign $best_trial slack assigned
            incr changes
        }
    }
    puts [format "flow: pass %d by timing changed %d gates: least setup slack %.1f ps by the fix on placement wires" \
        $pass $changes $slack]
    if {!$changes} break
}
set chosen [lsort -unique [lmap item $assigned { lindex $item 2 }]]
foreach item $assigned {
    puts [format "flow: fix gate %s is %s" [lindex $item 0] [[lindex $item 1] getName]]
}
global_route -start_incremental
wire_fix $assigned
foreach net [$block getNets] {
    if {[string match metal_fix_* [$net getName]] && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Keep the spare gates, ties and tie nets as they were, those that the fix uses too; the flops stay free
set used [lmap item $assigned { [lindex $item 1] getName }]
set kept {}
dict for {number members} $clusters {
    dict for {role inst} $members {
        if {![string match dff* $role]} { lappend kept [$inst getName] }
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $spare_nets]

# Nets whose pins changed, each to be routed again on the lower layers alone
set touched [touched_nets $record $start {}]
set names [lmap net $touched { $net getName }]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $net] {
            if {$layer ni $metal_layers} { error "[$net getName], which the fix changes, has wires on $layer" }
        }
        odb::dbWire_destroy $wire
    }
}
puts "flow: [llength $touched] nets to route again on [lindex $metal_layers 0] to [lindex $metal_layers end]:\
    [join [lsort $names] { }]"
keep_layers [get_nets [lmap name $names { escaped $name }]] [lindex $metal_layers 1] [lindex $metal_layers end]
global_route -end_incremental

# Hold every other net where it lies: the router would otherwise move a neighbour's wires, on any layer, to make
# way for the new ones. Their wires are fixed for the route and routed again after it.
set touched_names [dict create]
foreach name $names { dict set touched_names $name 1 }
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_names [$net getName]]} continue
    if {[$net getWire] eq "NULL" || [$net getWireType] ne "ROUTED"} continue
    $net setWireType FIXED
    lappend held $net
}
puts "flow: [llength $held] other nets held as they are routed"

# The router takes the level's whole range, which the pins of the other nets need; the nets of the fix keep to
# their own range, and are checked below
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach net $held { $net setWireType ROUTED }

# The layers of the new wires, and the cells, which must all stand as they were
foreach net $touched {
    foreach layer [wire_layers $net] {
        if {$layer ni $metal_layers} { error "[$net getName] was routed on $layer" }
    }
}
lassign [compare_cells $start [cell_record]] added removed resized
set moved [moved_cells $start]
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
    error "the fix added [llength $added] cells, removed [llength $removed], resized [llength $resized] and moved\
        [llength $moved]"
}
set file [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} { error "$violations routing violations after the fix, see $reports/drc.rpt" }
puts "flow: no cell added, removed, resized or moved; [llength $used] spare cells used; 0 routing violations"

# Report, time and write the fixed top
set out [open $reports/spares_used.rpt w]
foreach number $chosen { puts $out "cluster c$number" }
foreach name $used { puts $out "used $name [[[$block findInst $name] getMaster] getName]" }
close $out
save_stage final
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_stage final
set fill_cells [concat {*}[lmap tag {R L SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [stage_file final v]
set slack [dict create setup [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min]]
puts "flow: fixed top [format_slack $slack]"

# The fixed paths at each corner: the worst setup and hold path through each of the fix's last gates
set fix_report $reports/fix_paths.rpt
file delete $fix_report
foreach item $assigned {
    set name [lindex $item 0]
    if {$name ni {true fixed}} continue
    set pin [get_pins [escaped [[lindex $item 1] getName]]/Y]
    foreach corner {SS FF} {
        foreach delay {max min} {
            report_checks -through $pin -corner $corner -path_delay $delay -fields {slew cap fanout} >> $fix_report
            set file [open $fix_report]
            set text [read $file]
            close $file
            set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text]
            if {![llength $found]} { error "no slack for the fix's gate $name at $corner in $fix_report" }
            puts [format "flow: fixed path through %s (%s) at %s: %s slack %.1f ps" $name \
                [[lindex $item 1] getName] $corner [expr {$delay eq "max" ? "setup" : "hold"}] [lindex $found end-1]]
        }
    }
}
exit
