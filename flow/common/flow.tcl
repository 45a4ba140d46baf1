# Shared stage setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level $::env(FLOW_LEVEL)
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : [file join build $level]}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
if {$threads > 8} { error "at most 8 threads a run" }
set_thread_count $threads

source [file join $flow_dir common platform.tcl]
source [file join $flow_dir common macros.tcl]

# Hooks that use the layout tool's own options
if {![info exists ::env(FLOW_HOOK)] || ![file readable $::env(FLOW_HOOK)]} { error "FLOW_HOOK names no readable hook" }
source $::env(FLOW_HOOK)
if {[info commands repair_hold] eq ""} { error "$::env(FLOW_HOOK) defines no repair_hold" }
# Settings of the level, those of a speed grade (FLOW_GRADE: flow/LEVEL_GRADE/settings.tcl), or a trial copy of
# either (FLOW_SETTINGS)
set settings_folder [expr {[info exists ::env(FLOW_GRADE)] ? "${level}_$::env(FLOW_GRADE)" : $level}]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join $flow_dir $settings_folder settings.tcl]}]

proc stage_file {stage extension} {
    return [file join $::build_dir $stage $::level.$extension]
}

proc stage_reports {stage} {
    set folder [file join $::build_dir $stage reports]
    file mkdir $folder
    return $folder
}

proc read_libraries {} {
    foreach lib [corner_libraries $::corner] { read_liberty $lib }
    foreach name $::macro_names { read_liberty [file join $::lib_dir $name.lib] }
    foreach lib [block_libraries $::corner] { read_liberty $lib }
}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach name $::macro_names { read_lef [file join $::lef_dir $name.lef] }
    foreach lef [block_lefs] { read_lef $lef }
}

# Repairs against crosstalk on wires into and over the hardened blocks, which no sign-off limit asks for, are
# left to the layout tool's default unless the settings give noise_cures
proc keep_noise_cures {} {
    if {[info exists ::noise_cures]} { set_noise_cures $::noise_cures }
}

# Timing setup shared by every stage
proc setup_timing {} {
    # Read the constraints
    # A pattern that matches nothing fails the stage, since the constraint then does nothing.
    tee -variable ::sdc_messages [list read_sdc $::sdc_file]
    set unmatched [regexp -all -inline -line {^\s*\[WARNING [A-Z]+-\d+\] .*not found.*$} $::sdc_messages]
    if {[llength $unmatched]} {
        error "[llength $unmatched] unmatched objects in $::sdc_file, first: [string trim [lindex $unmatched 0]]"
    }
    source [file join $::platform_dir setRC.tcl]

    # Estimate clock wires on M5, which is where the tree will run.
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    check_constraints
}

# Gaps in the constraints
# Scan inputs with no net are left out, since the chains are stitched only after global placement, and so are
# the inputs that the level's settings name in inputs_without_delay.
proc check_constraints {} {
    set waiting {}
    foreach inst [[ord::get_db_block] getInsts] {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] eq "NULL"} { dict set waiting "[string map {\\ {}} [$inst getName]]/SI" 1 }
    }
    set waived [expr {[info exists ::inputs_without_delay] ? $::inputs_without_delay : {}}]

    # Inputs that drive nothing are left out too. Once the clock is propagated, the timer lists such a port
    # as an unconstrained endpoint of its own, although its input delay is set.
    set idle {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} { dict set idle [$bterm getName] 1 }
    }

    # Read the check's warnings and the items under each, and pass the tool's own messages through
    tee -quiet -variable ::setup_messages {check_setup -verbose}
    set found {}
    set heading ""
    foreach line [split $::setup_messages \n] {
        if {[regexp {^\s*\[(?:INFO|WARNING) [A-Z]+-\d+\]} $line]} {
            puts $line
        } elseif {[regexp {^Warning: (.*)$} $line -> heading]} {
            dict set found $heading {}
        } elseif {[string trim $line] ne ""} {
            dict lappend found $heading [string trim $line]
        }
    }

    # Keep what the scan chains and the waivers do not explain
    set faults {}
    dict for {heading items} $found {
        if {![llength $items]} { lappend faults $heading }
        foreach item $items {
            if {[string match "*unconstrained endpoint*" $heading] && [dict exists $waiting $item]} continue
            if {[string match "*unconstrained endpoint*" $heading] && [dict exists $idle $item]} continue
            if {[string match "*missing set_input_delay*" $heading] && $item in $waived} continue
            lappend faults "$heading $item"
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "[llength $faults] gaps in the constraints: [join [dict keys $found] {; }]"
    }
    puts "flow: constraints cover every endpoint and port ([dict size $waiting] scan inputs wait for their chains,\
        [dict size $idle] inputs drive nothing)"
}

# Every supply pin on a supply net of its own kind
proc check_supplies {} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] of $count supply pins unconnected, first: [lrange $faults 0 4]"
    }
    puts "flow: all $count supply pins connected"
}

proc open_stage {stage} {
    read_libraries
    read_db [stage_file $stage odb]
    keep_noise_cures
    setup_timing
    puts "flow: $::level from $stage"
}

# Open a stage with each corner's libraries, for repair and reports across corners.
# The register files have one view, read into every corner.
proc open_stage_corners {stage corners} {
    define_corners {*}$corners
    foreach corner_name $corners {
        foreach lib [corner_libraries $corner_name] { read_liberty -corner $corner_name $lib }
        foreach name $::macro_names { read_liberty -corner $corner_name [file join $::lib_dir $name.lib] }
        foreach lib [block_libraries $corner_name] { read_liberty -corner $corner_name $lib }
    }
    read_db [stage_file $stage odb]
    keep_noise_cures
    setup_timing
    puts "flow: $::level from $stage at [join $corners { and }]"
}

proc save_stage {stage {def 1}} {
    file mkdir [file join $::build_dir $stage]
    write_db [stage_file $stage odb]
    if {$def} { write_def [stage_file $stage def] }
    puts "flow: $::level saved at $stage"
}

# Area, slack and the worst paths of a stage
proc report_stage {stage} {
    set folder [stage_reports $stage]
    report_design_area
    report_design_area > $folder/area.rpt
    report_worst_slack -max > $folder/setup.rpt
    report_tns >> $folder/setup.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
        -format full_clock_expanded >> $folder/setup.rpt
    report_worst_slack -min > $folder/hold.rpt
    report_checks -path_delay min -group_path_count 5 >> $folder/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
    puts "flow: $stage worst setup slack [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
}

proc strap_options {strap} {
    return [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
}

# Buffers between scan_en and the scan flops, level by level
proc report_scan_enable_tree {file} {
    set out [open $file w]
    set nets [list [[[ord::get_db_block] findBTerm $::scan_enable] getNet]]
    set level 0
    while {[llength $nets]} {
        set next {}
        set sinks 0
        set widest 0
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        puts $out "level $level nets [llength $nets] sinks $sinks largest_fanout $widest"
        set nets $next
        incr level
    }
    close $out
}

# Share of SLVT among the standard cells, taps left out
proc report_thresholds {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} { dict incr counts $threshold }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "flow: thresholds RVT %d, LVT %d, SLVT %d of %d cells (SLVT %.1f%%)" [dict get $counts R] \
        [dict get $counts L] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}

# Paths that the plan names, each a list of report_checks options under a name (named_paths)
proc report_named_paths {folder} {
    if {![info exists ::named_paths]} return
    foreach {name options} $::named_paths {
        set command [list report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout}]
        foreach {option pattern} $options { lappend command $option [get_cells $pattern] }
        {*}$command > $folder/$name.rpt
        set file [open $folder/$name.rpt]
        set text [read $file]
        close $file
        set slack [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> value] ? $value : "none"}]
        puts "flow: path $name worst slack $slack ps"
    }
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# Remove a net that drives nothing, with the buffers, inverters and ties that only fed it
proc remove_dangling {net} {
    if {[net_loads $net]} return
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} continue
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
}

# Give the hardened blocks' pins of a port a branch of their own, right behind a port buffer, so that the tree
# to the level's own registers does not delay them. The port buffer, the branch and the nets around them are
# kept as they are, since repair would fold the branch back into the tree.
proc split_block_branch {port master cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, [$core xMin] / $dbu + 1.0), [$core xMax] / $dbu - 1.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, [$core yMin] / $dbu + 1.0), [$core yMax] / $dbu - 1.0)}]
    set port_net [$bterm getNet]
    set head [insert_buffer -buffer_cell $cell -net [get_nets [$port_net getName]] -location [list $x $y] \
        -buffer_name ${port}_port -net_name ${port}_head]
    set head_net [[[$block findInst [get_full_name $head]] findITerm Y] getNet]

    # Move the blocks' pins onto a new net behind a buffer at their middle
    set pins {}
    foreach name [instances_of $master] { lappend pins [[$block findInst $name] findITerm $port] }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    }
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_branch]
    set branch_net [odb::dbNet_create $block ${port}_blocks]
    $branch setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $head_net
    [$branch findITerm Y] connect $branch_net
    foreach iterm $pins {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $branch_net
        if {$old ne "NULL" && $old ne $head_net} { remove_dangling $old }
    }
    global_connect
    set_dont_touch [list [get_nets [$port_net getName]] $head [get_nets [$head_net getName]] \
        [get_cells ${port}_branch] [get_nets ${port}_blocks]]
    puts "flow: $port drives [llength $pins] $master pins through a branch of their own"
}

# Keep M5 off the register files' pin columns before detailed routing
# Where an M5 track runs over the column, the router drops its via into the pin and the M4 access wire
# then breaks corner and end-of-line spacing to the file's own supply bars, 24 nm away. A thin M5
# obstruction over the column makes it enter the pins from outside, as at the other files. A column under
# a supply strap needs none, and an obstruction there would short the strap. The obstructions are taken
# out again after routing.
proc clear_register_file_columns {} {
    set block [ord::get_db_block]
    set access_layer [[ord::get_db_tech] findLayer M5]
    set strap_boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $access_layer} { lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    set obstructions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_names} continue
        set column ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {$column eq ""} {
                set column [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            } else {
                lassign $column x1 y1 x2 y2
                set column [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
                    [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
            }
        }
        lassign $column x1 y1 x2 y2
        set covered 0
        foreach strap $strap_boxes {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} { set covered 1; break }
        }
        if {$covered} continue
        lappend obstructions [odb::dbObstruction_create $block $access_layer {*}$column]
    }
    puts "flow: [llength $obstructions] register file pin columns kept clear of M5"
    return $obstructions
}
