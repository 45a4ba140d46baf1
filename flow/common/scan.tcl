# Scan chain helpers

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Drive an output port from a new net, dropping what drove it before
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} { $bterm disconnect }
    $bterm connect $net
    if {$old ne "NULL"} { remove_dangling $old }
}

# Coordinates of a flop along the way out from the ports and across it
proc chain_axes {inst side} {
    lassign [inst_center $inst] x y
    switch $side {
        east { return [list [expr {-$x}] $y] }
        west { return [list $x $y] }
        south { return [list $y $x] }
        north { return [list [expr {-$y}] $x] }
    }
    error "no side $side"
}

# U-shaped order: out along one half of the group and back along the other, so that each chain starts and
# ends on the side of its ports. Within a half the flops go by slices of the way out, alternating across.
proc chain_order {flops side slice} {
    set across [lsort -integer [lmap inst $flops { lindex [chain_axes $inst $side] 1 }]]
    set middle [lindex $across [expr {[llength $across] / 2}]]
    set order {}
    foreach half {out back} {
        set keyed {}
        foreach inst $flops {
            lassign [chain_axes $inst $side] along cross
            if {($half eq "out") != ($cross < $middle)} continue
            set bucket [expr {int(floor(double($along) / $slice))}]
            lappend keyed [list $bucket [expr {$bucket % 2 ? -$cross : $cross}] $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer [expr {$half eq "out" ? "-increasing" : "-decreasing"}] -index 0 $keyed]
        foreach item $keyed { lappend order [lindex $item 2] }
    }

    # Keep the flops of each clock net together, in the order of their first member
    # Neighbours behind different clock gates meet up to 35 ps of skew, which a shift path from QN straight
    # into SI cannot hold without delay cells, so the chain crosses from one gated net to the next only once.
    set groups [dict create]
    foreach inst $order { dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst }
    return [concat {*}[dict values $groups]]
}

# Split the scan flops into chains of equal length across the way out, order each by place and join them
# to the ports
proc stitch_chains {flops port_pairs side report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count [llength $port_pairs]
    set flops [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [chain_axes $inst $side] 1] }]]
    set flops [lmap pair $flops { lindex $pair 0 }]
    set total [llength $flops]
    set out [open $report w]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count)}]
        set members [chain_order [lrange $flops $start [expr {$start + $length - 1}]] $side [expr {2 * $dbu}]]
        incr start $length
        lassign [lindex $port_pairs $chain] scan_in scan_out
        set previous [port_net $scan_in]
        foreach inst $members {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [output_net [$inst findITerm QN]]
        }
        drive_port $scan_out $previous
        puts $out [format "chain %d %s %s length %d first %s last %s" $chain $scan_in $scan_out [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        foreach inst $members { puts $out "  [$inst getName]" }
        puts "flow: chain $chain from $scan_in to $scan_out, [llength $members] flops"
    }
    close $out
}

proc scan_flops {exclude} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match $exclude [$inst getName]]} continue
        lappend flops $inst
    }
    return $flops
}

# Join the chains of each hardened block to the level's ports: port scan_in[N * index + chain] to the block's
# scan_in[chain], and the block's scan_out[chain] to port scan_out[N * index + chain]
proc stitch_blocks {master chains index_proc report} {
    set block [ord::get_db_block]
    set out [open $report a]
    foreach name [instances_of $master] {
        set inst [$block findInst $name]
        set index [$index_proc $name]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set port [expr {$chains * $index + $chain}]
            set scan_in [$inst findITerm "scan_in\[$chain\]"]
            set old [$scan_in getNet]
            set net [port_net "scan_in\[$port\]"]
            if {$old ne $net} {
                if {$old ne "NULL"} { $scan_in disconnect }
                $scan_in connect $net
                if {$old ne "NULL"} { remove_dangling $old }
            }
            drive_port "scan_out\[$port\]" [output_net [$inst findITerm "scan_out\[$chain\]"]]
            puts $out "block $name chain $chain on scan_in\[$port\] and scan_out\[$port\]"
        }
        puts "flow: chains of $name on ports [expr {$chains * $index}] to [expr {$chains * $index + $chains - 1}]"
    }
    close $out
}
