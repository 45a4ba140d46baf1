# Register file clock offset

# Mean arrival at the given pins, early by default
proc mean_arrival {pins {arrival arrival_min_rise}} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin $arrival]}] }
    return [expr {$sum / [llength $pins]}]
}

# Mean arrival at the registers' clock pins, macros and plane pins left out
proc register_mean_arrival {{arrival arrival_min_rise}} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set reference [get_property [get_property $pin instance] ref_name]
        if {$reference in $::macro_names} continue
        if {[info exists ::plane_master] && $reference eq $::plane_master} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "no register clock pins to take a mean of" }
    return [mean_arrival $pins $arrival]
}

proc register_file_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_names} { lappend found $inst }
    }
    return $found
}

# Largest hold check of the register files' inputs, in ps, from their Liberty
proc register_file_hold {} {
    set largest ""
    foreach name $::macro_names {
        set file [open [file join $::lib_dir $name.lib]]
        set text [read $file]
        close $file
        set start 0
        while {[set start [string first "timing_type : hold_rising" $text $start]] >= 0} {
            set group [string range $text $start [expr {$start + 800}]]
            set tables [regexp -all -inline {_constraint\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $group]
            if {[llength $tables] != 4} { error "unparsed hold check in $name.lib" }
            foreach {match values} $tables {
                foreach row [regexp -all -inline {"[^"]*"} $values] {
                    foreach value [split [string trim $row {"}] ,] {
                        set value [string trim $value]
                        if {$largest eq "" || $value > $largest} { set largest $value }
                    }
                }
            }
            incr start
        }
    }
    if {$largest eq ""} { error "no hold_rising check in the register files' Liberty" }
    return [expr {$largest * 1000.0}]
}

# Hold uncertainty of the level's constraints, in ps
proc hold_uncertainty {} {
    set file [open $::sdc_file]
    set text [read $file]
    close $file
    if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> value]} { error "no hold uncertainty in $::sdc_file" }
    return $value
}

# Least early delay from a register's clock pin to a register file input
# Read with the tree built and the files clocked, as the data arrival at the pin less the launching
# register's clock arrival, so that the clock's slew at the register counts.
proc least_register_to_file {} {
    set pins {}
    foreach inst [register_file_instances] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in $::file_clock_pins || [$iterm getNet] eq "NULL"} continue
            lappend pins "[$inst getName]/[$mterm getName]"
        }
    }
    set least ""
    set pin_name ""
    set paths [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count [llength $pins] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [get_property $path startpoint]
        if {[get_property $start direction] ne "output"} continue
        set clock_pin [get_pins -quiet "[get_full_name [get_property $start instance]]/CLK"]
        if {![llength $clock_pin]} { error "no clock pin on the register behind [get_full_name $start]" }
        set delay [expr {[get_property $path arrival] - [get_property $clock_pin arrival_min_rise]}]
        if {$least eq "" || $delay < $least} {
            set least $delay
            set pin_name [get_full_name [get_property $path endpoint]]
        }
    }
    if {$least eq ""} { error "no timed path from a register into a register file" }
    return [list $least $pin_name [llength $paths]]
}

# Take the register files off the clock before the tree is built
# Their clock pins wait on a net of their own, so that the tree builder balances the registers alone.
proc detach_file_clocks {} {
    set block [ord::get_db_block]
    set ::file_clock_source ""
    set waiting [odb::dbNet_create $block file_clock_wait]
    foreach inst [register_file_instances] {
        foreach name $::file_clock_pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] has no clock on $name" }
            if {$::file_clock_source eq ""} { set ::file_clock_source [[$iterm getNet] getName] }
            $iterm disconnect
            $iterm connect $waiting
        }
    }
    return $waiting
}

# Early and late derates of the level's constraints
proc sdc_derates {} {
    set file [open $::sdc_file]
    set text [read $file]
    close $file
    if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $text -> early] ||
        ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $text -> late]} {
        error "no global derates in $::sdc_file"
    }
    return [list $early $late]
}

# Nets of the built tree ahead of every clock gate, with the early arrival at each driver's output
# Only buffers are followed from the clock's source, so that no file is tapped behind a gate.
proc tree_taps {{arrival arrival_min_rise}} {
    set block [ord::get_db_block]
    set taps {}
    set queue [list [$block findNet $::file_clock_source]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match clkbuf* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set pin [get_pins "[$inst getName]/Y"]
            lappend taps [list [$output getName] [get_property $pin $arrival] [$inst getLocation]]
            lappend queue $output
        }
    }
    if {![llength $taps]} { error "no tree buffers below $::file_clock_source" }
    return $taps
}

proc file_arrival {inst} {
    set least ""
    foreach name $::file_clock_pins {
        set value [get_property [get_pins "[$inst getName]/$name"] arrival_min_rise]
        if {$least eq "" || $value < $least} { set least $value }
    }
    return $least
}

# Hang each register file on the register tree through a buffer beside its clock pins
# The two clock pins of a file take 50 fF, so the buffer is a strong one.
proc hang_file_clocks {waiting} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster [lindex $::file_clock_buffers 0]]
    if {$master eq "NULL"} { error "no cell [lindex $::file_clock_buffers 0]" }
    set taps [tree_taps]

    # Add a trunk a few microns from the root buffer toward the files' centre, which gives far files an early tap
    # of their own. It drives the long wire to the files itself: placed at the files' centre, it left that wire to
    # the root buffer, and with the spares' tree five files could not be clocked early enough. Right beside the
    # root buffer, on the plane's edge, the two drew their current from one stretch of rail. A level that sets
    # file_trunk_clock_net makes the trunk's net a clock net, so that its wire is estimated on the clock layers
    # as the tree's nets are.
    set files [register_file_instances]
    set sum_x 0
    set sum_y 0
    foreach inst $files {
        set box [[$inst findITerm [lindex $::file_clock_pins 0]] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set trunk_master [[ord::get_db] findMaster $::file_trunk_buffer]
    if {$trunk_master eq "NULL"} { error "no cell $::file_trunk_buffer" }
    set trunk [odb::dbInst_create $block $trunk_master clkbuf_file_trunk]
    set earliest [lindex [lsort -real -index 1 $taps] 0]
    lassign [lindex $earliest 2] root_x root_y
    set centre_x [expr {$sum_x / [llength $files]}]
    set centre_y [expr {$sum_y / [llength $files]}]
    set length [expr {max(hypot($centre_x - $root_x, $centre_y - $root_y), 1)}]
    set step [expr {min(1.0, $::file_trunk_offset * $dbu / $length)}]
    $trunk setLocation [expr {round($root_x + $step * ($centre_x - $root_x))}] \
        [expr {round($root_y + $step * ($centre_y - $root_y))}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect [$block findNet [lindex $earliest 0]]
    set trunk_net [odb::dbNet_create $block file_clock_trunk_net]
    if {[info exists ::file_trunk_clock_net] && $::file_trunk_clock_net} { $trunk_net setSigType CLOCK }
    [$trunk findITerm Y] connect $trunk_net
    estimate_parasitics -placement
    set taps [tree_taps]

    set buffers {}
    set index 0
    foreach inst $files {
        set box [[$inst findITerm [lindex $::file_clock_pins 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] - round(0.5 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set name "file_clock_[incr index]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $output
        foreach pin $::file_clock_pins {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $output
        }
        # Start from the nearest tree net, which loads the tree as little as the final tap will
        set nearest ""
        foreach tap $taps {
            lassign $tap net arrival location
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
        }
        [$buffer findITerm A] connect [$block findNet [lindex $nearest 0]]
        lappend buffers [list $buffer $inst]
    }
    if {[llength [$waiting getITerms]]} { error "register file clock pins left without a buffer" }
    odb::dbNet_destroy $waiting
    return $buffers
}

# Choose each file buffer's tap among the tree's nets, and its size
# The nets whose driver arrives up to the window below the target are tried, nearest first, with each size of
# buffer, and the pair whose file then reads the offset from the registers' mean nearest the plan is kept. A tap
# on a net high in the tree loads it and moves the mean too, so the mean is read again with each try. A buffer
# that is held in place goes back to the placer, since a new size may no longer fit its site.
proc choose_file_taps {buffers target tolerance} {
    set block [ord::get_db_block]
    set taps [tree_taps]
    set offset [expr {[register_mean_arrival] - $target}]
    set masters [lmap name $::file_clock_buffers { [ord::get_db] findMaster $name }]
    foreach pair $buffers {
        lassign $pair buffer inst
        lassign [$buffer getLocation] x y
        set candidates {}
        foreach tap $taps {
            lassign $tap net arrival location
            if {$arrival > $target || $arrival < $target - $::file_tap_window} continue
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            lappend candidates [list $net $distance]
        }
        set candidates [lrange [lsort -integer -index 1 $candidates] 0 [expr {$::file_tap_tries - 1}]]
        if {![llength $candidates]} { error "no tree net arrives within $::file_tap_window ps below $target ps" }
        set input [$buffer findITerm A]
        unset_dont_touch [$buffer getName]
        if {[$buffer getPlacementStatus] eq "LOCKED"} { $buffer setPlacementStatus PLACED }
        set best ""
        foreach candidate $candidates {
            $input disconnect
            $input connect [$block findNet [lindex $candidate 0]]
            foreach master $masters {
                $buffer swapMaster $master
                estimate_parasitics -placement
                set gap [expr {abs([register_mean_arrival] - [file_arrival $inst] - $offset)}]
                if {$best eq "" || $gap < [lindex $best 2]} { set best [list [lindex $candidate 0] $master $gap] }
                if {$gap <= $tolerance / 4.0} break
            }
            if {[lindex $best 2] <= $tolerance / 4.0} break
        }
        lassign $best net master gap
        $input disconnect
        $input connect [$block findNet $net]
        $buffer swapMaster $master
        set_dont_touch [$buffer getName]
        puts [format "flow: %s tapped from %s by %s, %.1f ps from its target of %.1f ps (%d nets tried)" \
            [$inst getName] $net [$master getName] $gap $target [llength $candidates]]
    }
    estimate_parasitics -placement
}

# Hold the file buffers and the trunk where they stand, or put them back in the placer's hands
proc hold_file_clock_cells {status buffers} {
    set block [ord::get_db_block]
    [$block findInst clkbuf_file_trunk] setPlacementStatus $status
    foreach pair $buffers { [lindex $pair 0] setPlacementStatus $status }
}

# Files clocked more than half the tolerance from the planned offset
proc files_off_plan {buffers offset tolerance} {
    set mean [register_mean_arrival]
    set found {}
    foreach pair $buffers {
        if {abs($mean - [file_arrival [lindex $pair 1]] - $offset) > $tolerance / 2.0} { lappend found $pair }
    }
    return $found
}

# Longest early delay from a file buffer's tap to its file's clock pins
proc longest_file_branch {buffers} {
    set longest 0.0
    foreach pair $buffers {
        lassign $pair buffer inst
        set drivers [get_pins -quiet -of_objects [get_nets [[[$buffer findITerm A] getNet] getName]] -filter "direction==output"]
        set tap [expr {[llength $drivers] ? [get_property [lindex $drivers 0] arrival_min_rise] : 0.0}]
        set longest [expr {max($longest, [file_arrival $inst] - $tap)}]
    }
    return $longest
}

# Offset of each register file at FF against the registers' mean, within the tolerance of the plan
proc check_file_offset {offset tolerance label} {
    set mean [register_mean_arrival]
    set faults 0
    set widest 0.0
    foreach inst [register_file_instances] {
        set built [expr {$mean - [file_arrival $inst]}]
        set widest [expr {max($widest, abs($built - $offset))}]
        puts [format "flow: %s %s clocked %.1f ps ahead of the registers' mean of %.1f ps (plan %.1f)" $label \
            [$inst getName] $built $mean $offset]
        if {abs($built - $offset) > $tolerance} { incr faults }
    }
    if {$faults} {
        error "$faults register files are clocked outside [format %.1f $offset] +/- $tolerance ps ahead of the registers"
    }
    puts [format "flow: %s every register file within %.1f ps of the planned %.1f ps offset" $label $widest $offset]
}

# Delay line clock

# Put every clock gate of the delay line on one buffer ahead of the tree
# The gates then part from the rest of the tree at one point, so that only the gates and their own subtrees
# differ between two stages and the OCV between them stays small.
proc gather_line_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach pattern $::line_gates {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { lappend gates $inst }
        }
    }
    if {[llength $gates] != $::line_gate_count} {
        error "found [llength $gates] delay-line clock gates, not $::line_gate_count"
    }
    set sum_x 0
    set sum_y 0
    set source ""
    foreach inst $gates {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set net [[$inst findITerm CLK] getNet]
        if {$source eq ""} { set source $net } elseif {$net ne $source} { error "delay-line gates on two clock nets" }
    }
    set master [[ord::get_db] findMaster $::line_clock_buffer]
    set buffer [odb::dbInst_create $block $master clkbuf_line]
    $buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set output [odb::dbNet_create $block line_clock_net]
    [$buffer findITerm Y] connect $output
    foreach inst $gates {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $output
    }
    puts "flow: [llength $gates] delay-line clock gates on clkbuf_line"
    return $gates
}

# Skew between consecutive delay-line stages, bit by bit, at FF
# Returns the largest skew either way, with the hop and bit where it stands.
proc line_stage_skew {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical $::line_stage_pins] {
        if {![regexp $::line_stage_pattern [get_full_name $pin] -> stage bit]} continue
        dict set arrivals $stage $bit [get_property $pin arrival_min_rise]
    }
    set stages [lsort -integer [dict keys $arrivals]]
    if {[llength $stages] < 2} { error "found [llength $stages] delay-line stages" }
    set widest {0.0 {} {}}
    set count 0
    foreach stage [lrange $stages 0 end-1] {
        set next [expr {$stage + 1}]
        dict for {bit arrival} [dict get $arrivals $stage] {
            if {![dict exists $arrivals $next $bit]} continue
            set skew [expr {[dict get $arrivals $next $bit] - $arrival}]
            incr count
            if {abs($skew) > abs([lindex $widest 0])} { set widest [list $skew "$stage-$next" $bit] }
        }
    }
    if {!$count} { error "no consecutive delay-line stages share a bit" }
    return [concat $widest $count]
}

# Skew on the scan hops from one delay-line stage flop to another, at FF
# The chains are stitched by place, so a hop may join any two stages; each one must keep the stages' bound.
proc line_scan_skew {} {
    set block [ord::get_db_block]
    set widest {0.0 {}}
    set count 0
    foreach pin [get_pins -hierarchical $::line_stage_pins] {
        set name [get_full_name [get_property $pin instance]]
        if {![regexp $::line_stage_pattern $name]} continue
        set net [[[$block findInst $name] findITerm SI] getNet]
        if {$net eq "NULL"} { error "delay-line flop $name has no scan input" }

        # Walk back through buffers to the driving flop
        set driver ""
        for {set depth 0} {$depth < 16} {incr depth} {
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source $iterm }
            }
            if {$source eq ""} break
            set inst [$source getInst]
            set input [$inst findITerm A]
            if {[[$source getMTerm] getName] eq "Y" && $input ne "NULL"} {
                set net [$input getNet]
                continue
            }
            set driver [string map {\\ {}} [$inst getName]]
            break
        }
        if {$driver eq "" || ![regexp $::line_stage_pattern $driver]} continue
        set launch [get_property [get_pins -quiet "$driver/CLK"] arrival_min_rise]
        if {$launch eq ""} { error "no clock arrival at $driver" }
        set skew [expr {[get_property $pin arrival_min_rise] - $launch}]
        incr count
        if {abs($skew) > abs([lindex $widest 0])} { set widest [list $skew "$driver to $name"] }
    }
    return [concat $widest $count]
}

proc check_line_skew {label} {
    lassign [line_stage_skew] skew hop bit count
    puts [format "flow: %s delay-line stages within %.1f ps of each other over %d hops (largest at stages %s, bit %s), bound %.1f ps" \
        $label [expr {abs($skew)}] $count $hop $bit $::line_skew_bound]
    if {abs($skew) > $::line_skew_bound} {
        error "delay-line stages $hop are [format %.1f $skew] ps apart at bit $bit, over the [format %.1f $::line_skew_bound] ps bound"
    }
    lassign [line_scan_skew] skew hop count
    puts [format "flow: %s scan hops between delay-line flops within %.1f ps over %d hops (largest %s), bound %.1f ps" \
        $label [expr {abs($skew)}] $count $hop $::line_skew_bound]
    if {!$count} { error "no scan hop joins two delay-line flops" }
    if {abs($skew) > $::line_skew_bound} {
        error "scan hop $hop is [format %.1f $skew] ps apart, over the [format %.1f $::line_skew_bound] ps bound"
    }
}

# Clock gates clocked late on purpose

# Clock pins of the registers behind a clock gate, through its own subtree of buffers
proc gated_clock_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {![llength $pins]} { error "no registers behind [$gate getName]" }
    return $pins
}

proc planned_gate {name} {
    set gate [[ord::get_db_block] findInst $name]
    if {$gate eq "NULL"} { error "no clock gate $name" }
    return $gate
}

# Late offset of the registers behind a gate from the registers' mean
proc gate_offset {gate} {
    set registers [mean_arrival [gated_clock_pins $gate] arrival_max_rise]
    return [expr {$registers - [register_mean_arrival arrival_max_rise]}]
}

# Tap a gate's clock pin from the tree net that brings its registers nearest their planned offset
# The registers move with the gate's clock pin, so the pin's target is its arrival plus what they lack. The nets
# whose driver arrives up to the window below that target are tried, nearest first. The delay line's own subtree
# is left out, since a load there would move its stages against each other.
proc choose_gate_tap {name offset} {
    set block [ord::get_db_block]
    set gate [planned_gate $name]
    set clock [$gate findITerm CLK]
    set pin [get_pins "[$gate getName]/CLK"]
    set target [expr {[get_property $pin arrival_max_rise] + $offset - [gate_offset $gate]}]
    lassign [$gate getLocation] x y
    set candidates {}
    foreach tap [tree_taps arrival_max_rise] {
        lassign $tap net arrival location
        if {[string match *line_clock_net $net]} continue
        if {$arrival > $target || $arrival < $target - $::gate_tap_window} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        lappend candidates [list $net $distance]
    }
    lappend candidates [list [[$clock getNet] getName] 0]
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 [expr {$::gate_tap_tries - 1}]]
    set best ""
    foreach candidate $candidates {
        $clock disconnect
        $clock connect [$block findNet [lindex $candidate 0]]
        estimate_parasitics -placement
        set gap [expr {abs([gate_offset $gate] - $offset)}]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list [lindex $candidate 0] $gap] }
    }
    $clock disconnect
    $clock connect [$block findNet [lindex $best 0]]
    estimate_parasitics -placement
    puts [format "flow: %s tapped from %s, its registers %.1f ps from their planned offset of %.1f ps (%d nets tried)" \
        $name [lindex $best 0] [lindex $best 1] $offset [llength $candidates]]
}

proc plan_gate_offsets {} {
    if {![info exists ::file_clock_source] || $::file_clock_source eq ""} {
        set ::file_clock_source [[[[ord::get_db_block] findBTerm clk] getNet] getName]
    }
    dict for {name offset} $::gate_offsets { choose_gate_tap $name $offset }
}

# Gates whose registers stand more than half the tolerance from their offset
proc gates_off_plan {} {
    set found {}
    dict for {name offset} $::gate_offsets {
        if {abs([gate_offset [planned_gate $name]] - $offset) > $::gate_offset_tolerance / 2.0} { lappend found $name }
    }
    return $found
}

# Late offset of each planned gate's registers at SS, within the tolerance of the plan
proc check_gate_offsets {label} {
    set mean [register_mean_arrival arrival_max_rise]
    set faults 0
    set widest 0.0
    dict for {name offset} $::gate_offsets {
        set pins [gated_clock_pins [planned_gate $name]]
        set built [expr {[mean_arrival $pins arrival_max_rise] - $mean}]
        set widest [expr {max($widest, abs($built - $offset))}]
        puts [format "flow: %s %s clocks %d registers %.1f ps after the registers' mean of %.1f ps at SS (plan %.1f)" \
            $label $name [llength $pins] $built $mean $offset]
        if {abs($built - $offset) > $::gate_offset_tolerance} { incr faults }
    }
    if {$faults} {
        error "$faults planned clock gates clock their registers outside their offset +/- $::gate_offset_tolerance ps"
    }
    puts [format "flow: %s every planned clock gate within %.1f ps of its offset" $label $widest]
}
