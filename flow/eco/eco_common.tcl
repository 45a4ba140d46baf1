# ECO procedures

# Netlist change and repair, from the hook that FLOW_ECO_HOOK names
proc source_eco_hook {} {
    if {![info exists ::env(FLOW_ECO_HOOK)] || $::env(FLOW_ECO_HOOK) eq ""} { error "FLOW_ECO_HOOK names no hook" }
    uplevel #0 [list source $::env(FLOW_ECO_HOOK)]
    foreach name {take_netlist repair_setup repair_hold} {
        if {[info commands $name] eq ""} { error "$::env(FLOW_ECO_HOOK) defines no $name" }
    }
}

# Chains of a chain report: chain number to its scan_in port, scan_out port and flops in order
proc read_chains {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set ports [dict create]
    set members [dict create]
    set chain ""
    foreach line $lines {
        if {[regexp {^chain (\d+) (\S+) (\S+) length \d+} $line -> chain scan_in scan_out]} {
            dict set ports $chain [list $scan_in $scan_out]
            dict set members $chain {}
        } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
            dict lappend members $chain $name
        } elseif {[string trim $line] ne ""} {
            error "cannot read this line of $file: $line"
        }
    }
    if {![dict size $ports]} { error "no chains in $file" }
    set chains [dict create]
    dict for {chain pair} $ports { dict set chains $chain [concat $pair [list [dict get $members $chain]]] }
    return $chains
}

proc write_chains {chains file} {
    set out [open $file w]
    dict for {chain record} $chains {
        lassign $record scan_in scan_out members
        puts $out [format "chain %d %s %s length %d first %s last %s" $chain $scan_in $scan_out [llength $members] \
            [lindex $members 0] [lindex $members end]]
        foreach name $members { puts $out "  $name" }
    }
    close $out
}

# Inputs that a net reaches through buffers and inverters, and whether it reaches the port
proc scan_loads {net port} {
    set found {}
    set reached 0
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { set reached 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return [list $found $reached]
}

# Chains without the flops that the database no longer holds
proc kept_chains {chains} {
    set kept [dict create]
    dict for {chain record} $chains {
        lassign $record scan_in scan_out members
        set members [lmap name $members { expr {[[ord::get_db_block] findInst $name] eq "NULL" ? [continue] : $name} }]
        dict set kept $chain [list $scan_in $scan_out $members]
    }
    return $kept
}

# Chains as the database wires them, from each scan_in port along SI and QN to the scan_out port
proc trace_chains {chains} {
    set block [ord::get_db_block]
    set traced [dict create]
    dict for {chain record} $chains {
        lassign $record scan_in scan_out
        set net [[$block findBTerm $scan_in] getNet]
        set members {}
        set seen [dict create]
        while {1} {
            lassign [scan_loads $net $scan_out] loads reached
            if {[llength $loads] > 1} {
                error "chain $chain splits after [llength $members] flops, to [lmap inst $loads { $inst getName }]"
            }
            if {![llength $loads]} {
                if {!$reached} { error "chain $chain ends after [llength $members] flops without reaching $scan_out" }
                break
            }
            set inst [lindex $loads 0]
            if {[dict exists $seen [$inst getName]]} { error "chain $chain loops at [$inst getName]" }
            dict set seen [$inst getName] 1
            lappend members [$inst getName]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { error "chain $chain stops at [$inst getName], whose QN has no net" }
        }
        dict set traced $chain [list $scan_in $scan_out $members]
    }
    return $traced
}

proc compare_chains {traced expected label} {
    set total 0
    dict for {chain record} $expected {
        set wired [lindex [dict get $traced $chain] 2]
        set listed [lindex $record 2]
        if {$wired ne $listed} {
            set index 0
            while {[lindex $wired $index] eq [lindex $listed $index]} { incr index }
            error "chain $chain of the $label differs from its report at flop $index:\
                [lindex $wired $index] against [lindex $listed $index]"
        }
        incr total [llength $listed]
    }
    puts "flow: the $label holds [dict size $expected] chains of $total flops, as listed"
}

# Put each new flop into a chain just ahead of the nearest chained flop on its own clock net, or of the nearest
# chained flop at all where none shares the net. The new flop takes over that flop's scan input, and its own QN
# feeds that flop's SI, so the link between two flops of one clock net meets no skew between gated branches.
proc insert_flops {chains new_flops} {
    set block [ord::get_db_block]
    set places [dict create]
    dict for {chain record} $chains {
        foreach name [lindex $record 2] {
            set inst [$block findInst $name]
            dict set places $name [list $chain [inst_center $inst] [clock_net $inst]]
        }
    }
    foreach inst $new_flops {
        lassign [inst_center $inst] x y
        set clock [clock_net $inst]
        set nearest ""
        foreach same {1 0} {
            dict for {name place} $places {
                lassign $place chain center other_clock
                if {$same && $other_clock ne $clock} continue
                lassign $center other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $name
                    set best $distance
                }
            }
            if {$nearest ne ""} break
        }
        set chain [lindex [dict get $places $nearest] 0]
        set next_si [[$block findInst $nearest] findITerm SI]
        set scan_net [$next_si getNet]
        $next_si disconnect
        $next_si connect [output_net [$inst findITerm QN]]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $scan_net
        lassign [dict get $chains $chain] scan_in scan_out members
        set index [lsearch -exact $members $nearest]
        dict set chains $chain [list $scan_in $scan_out [linsert $members $index [$inst getName]]]
        dict set places [$inst getName] [list $chain [list $x $y] $clock]
        puts "flow: [$inst getName] joins chain $chain ahead of $nearest,\
            [format %.1f [expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um away\
            [expr {$clock eq [lindex [dict get $places $nearest] 2] ? "on its clock net" : "on another clock net"}]"
    }
    return $chains
}

proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Master, place and orientation of every cell but the fillers
proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Added, removed and changed cells between two records
proc compare_cells {before after} {
    set added {}
    set removed {}
    set resized {}
    dict for {name record} $after {
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $record 0]} {
            lappend resized $name
        }
    }
    dict for {name record} $before {
        if {![dict exists $after $name]} { lappend removed $name }
    }
    return [list $added $removed $resized]
}

# Cells of a record that now stand elsewhere
proc moved_cells {before} {
    set moved {}
    dict for {name record} $before {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getLocation] ne [lindex $record 1] || [$inst getOrient] ne [lindex $record 2]} { lappend moved $name }
    }
    return $moved
}

# Lock every placed cell but the named ones; returns the statuses to restore
proc lock_cells_except {names} {
    set free [dict create]
    foreach name $names { dict set free $name 1 }
    set statuses [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
    }
    puts "flow: [dict size $statuses] cells locked, [llength $names] free to move"
    return $statuses
}

proc restore_status {statuses} {
    dict for {name status} $statuses { [[ord::get_db_block] findInst $name] setPlacementStatus $status }
}

# Pins of every signal net
proc net_record {} {
    set record [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set record [$net getName] [net_pins $net]
    }
    return $record
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    return [list [lsort $pins] [lsort $ports]]
}

# Nets whose pins changed since a record, and every net on the named cells that are new, moved or whose pins
# differ from those of their cell in the record. A swap of threshold keeps the pins, and the wires serve still.
proc touched_nets {nets cells names} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    foreach name $names {
        set inst [$block findInst $name]
        if {[dict exists $cells $name]} {
            lassign [dict get $cells $name] master location orient
            if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
                && [same_pins [[ord::get_db] findMaster $master] [$inst getMaster]]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    return [dict values $touched]
}

# Two masters with the same signal pin shapes
proc same_pins {first second} {
    foreach master [list $first $second] {
        set shapes {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax]]
                }
            }
        }
        lappend sides [lsort $shapes]
    }
    return [expr {[lindex $sides 0] eq [lindex $sides 1]}]
}

# Worst slack on freshly extracted wires: setup and its total at the slow corner, hold at the fast one
proc eco_slack {folder} {
    set spef [file join $folder timing.spef]
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    return [dict create setup [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min]]
}

proc format_slack {slack} {
    return [format "setup %.1f ps, tns %.1f ps, hold %.1f ps" [dict get $slack setup] [dict get $slack tns] \
        [dict get $slack hold]]
}

# Place the cells that a round added or changed, with every other cell locked where it stands
proc place_round {label before folder} {
    lassign [compare_cells $before [cell_record]] added removed resized
    puts "flow: $label adds [llength $added] cells, removes [llength $removed] and changes the cell of [llength $resized]"
    set out [open $folder/cells.rpt a]
    foreach {kind names} [list added $added removed $removed resized $resized] {
        foreach name $names { puts $out "$label $kind $name [lindex [cell_record_of $name] 0]" }
    }
    close $out
    set free [concat $added $resized]
    set statuses [lock_cells_except $free]
    detailed_placement
    restore_status $statuses
    check_placement -verbose -report_file_name $folder/placement.rpt
    set moved [moved_cells $before]
    set kept_moved [lmap name $moved { expr {$name in $free ? [continue] : $name} }]
    if {[llength $kept_moved]} { error "[llength $kept_moved] locked cells moved, first: [lrange $kept_moved 0 4]" }
    puts "flow: $label moved [llength $moved] cells, all of them new or changed"
    return [list $added $removed $resized]
}

proc cell_record_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return {} }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Route again every net whose pins changed or moved since the records of a round
proc route_round {nets cells free drc_report} {
    set touched [touched_nets $nets $cells $free]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "flow: [llength $touched] nets to route again"
    global_route -end_incremental
    set obstructions [clear_register_file_columns]
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}

# Worst slack over the corners of a final stage's corner report
proc read_corners {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set slack [dict create]
    foreach {line setup tns hold} [regexp -all -inline -line \
        {^\S+ setup (-?[0-9.]+) ps tns (-?[0-9.]+) ps hold (-?[0-9.]+) ps tns -?[0-9.]+ ps$} $text] {
        foreach {key value} [list setup $setup tns $tns hold $hold] {
            if {![dict exists $slack $key] || $value < [dict get $slack $key]} { dict set slack $key $value }
        }
    }
    if {![dict size $slack]} { error "no corner lines in $file" }
    return $slack
}

# The buffer that each input port drives alone, clock ports aside
proc port_buffers {} {
    set buffers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { dict set buffers [$bterm getName] [$inst getName] }
    }
    return $buffers
}

# Hang the loads that the netlist change put on an input port behind that port's buffer, which the ports
# of the frozen layout all have
proc keep_port_buffers {buffers} {
    set block [ord::get_db_block]
    set moved 0
    dict for {port name} $buffers {
        set net [[$block findBTerm $port] getNet]
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} { error "the netlist change removed $name, the buffer of port $port" }
        set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $buffer || ![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $output
            incr moved
            puts "flow: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from port $port behind $name"
        }
    }
    puts "flow: $moved loads of input ports moved behind their port buffers"
}

# Hang each new flop that the netlist change put on a net of clock gates on the nearest leaf of ungated registers
# The change takes the nearest clock net, which can be a leaf that drives the gates, 50 ps ahead of the registers.
proc hang_new_flops {flops} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} continue
        set registers 0
        set other 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers } else { incr other }
        }
        if {$registers && !$other} { dict set leaves [$net getName] $net }
    }
    if {![dict size $leaves]} { error "no clock leaf of ungated registers" }
    set moved 0
    foreach inst $flops {
        set clock [$inst findITerm CLK]
        if {[dict exists $leaves [[$clock getNet] getName]]} continue
        lassign [$inst getLocation] x y
        set best ""
        dict for {name net} $leaves {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
                lassign [[$iterm getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
            }
        }
        puts "flow: [$inst getName] moves from [[$clock getNet] getName] to [[lindex $best 0] getName]"
        $clock disconnect
        $clock connect [lindex $best 0]
        incr moved
    }
    puts "flow: $moved new flops moved to a leaf of ungated registers"
}
