# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set session ${mode}_$corner
puts "flat_timing: $mode mode at $corner"

# Check the inputs
set inputs [dict create plane_netlist $::env(FLAT_PLANE_NETLIST) plane_spef $::env(FLAT_PLANE_SPEF) \
    top_netlist $::env(FLAT_TOP_NETLIST) top_spef $::env(FLAT_TOP_SPEF) top_def $::env(FLAT_TOP_DEF) \
    sdc $::env(FLAT_SDC)]
dict for {name path} $inputs {
    if {![file isfile $path] || [file size $path] == 0} { error "flat_timing: no $name at $path" }
}

# Read the orientation of each plane copy from the top's placement
# A flipped orientation (FN, FS, FE or FW) is a mirrored copy.
set file [open [dict get $inputs top_def]]
set def [read $file]
close $file
set orients [dict create]
foreach {match name orient} [regexp -all -inline -- \
        {-\s+(\S+)\s+kanoite_plane\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)} $def] {
    if {$orient ni {N S E W FN FS FE FW}} { error "flat_timing: unparsed orientation $orient of $name" }
    dict set orients $name [expr {[string match F* $orient] ? "$orient mirrored" : $orient}]
}
unset def
if {[dict size $orients] != 4} { error "flat_timing: [dict size $orients] plane copies placed in the top DEF, not 4" }
dict for {name orient} $orients { puts "flat_timing: $name placed $orient" }

# Read the libraries of one corner
# The register files have one view, which serves every corner.
source [file join [file dirname [info script]] .. flow common platform.tcl]
foreach lib [corner_libraries $corner] { read_liberty $lib }
foreach name $macro_names { read_liberty [file join $lib_dir $name.lib] }

# Link both levels
read_verilog [dict get $inputs plane_netlist]
read_verilog [dict get $inputs top_netlist]
link_design kanoite_spr
set planes [lsort [lmap cell [get_cells -filter "ref_name == kanoite_plane" *] { get_full_name $cell }]]
if {[llength $planes] != 4} { error "flat_timing: [llength $planes] plane instances in the top, not 4" }
foreach plane $planes {
    if {![dict exists $orients $plane]} { error "flat_timing: $plane has no placement in the top DEF" }
}
puts "flat_timing: planes [join $planes {, }]"

# Read the parasitics, the plane's once for each copy
read_spef [dict get $inputs top_spef]
foreach plane $planes { read_spef -path $plane [dict get $inputs plane_spef] }

# Read the constraints of the mode behind the built tree
# The top's SPEF is read again, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
read_spef [dict get $inputs top_spef]
report_parasitic_annotation -report_unannotated > $out/$session.annotation.rpt

# Report one section and keep its worst slack
# A section that reports no path fails the run, since its slack would then say nothing.
set summary {}
proc section {title command} {
    global out session summary
    tee -quiet -variable ::flat_text $command
    set text $::flat_text
    set file [open $out/$session.rpt a]
    puts $file "\n==== $title\n$text"
    close $file
    set slacks [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} { error "flat_timing: $title reports no path" }
    set slack [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]
    set line [format "%-6s %-3s %-40s %8.1f ps" $::mode $::corner $title $slack]
    lappend summary $line
    puts "flat_timing: $line"
}
file delete $out/$session.rpt
set paths {-group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}

# Whole design
section "setup, worst" [list report_checks -path_delay max {*}$paths]
section "hold, worst" [list report_checks -path_delay min {*}$paths]

# Spine-plane boundary, each way, from register to register
# Port paths that pass a plane pin are left to the whole design's sections above.
set into {}
set from {}
foreach plane $planes {
    foreach pin [get_pins $plane/*] {
        if {[regexp {/clk$} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend from $pin }
    }
}
set registers [all_registers]
foreach delay {max min} check {setup hold} {
    set ends [list -from $registers -to $registers -path_delay $delay]
    section "$check, spine into planes" [list report_checks {*}$ends -through $into {*}$paths]
    section "$check, planes into spine" [list report_checks {*}$ends -through $from {*}$paths]
}

# Hold inside the planes, all four copies
set inside {}
foreach plane $planes { lappend inside {*}[get_cells $plane/*] }
section "hold, inside the planes" [list report_checks -path_delay min -from $inside -to $inside {*}$paths]

# Count forward in each placement
foreach plane $planes {
    set starts [get_cells $plane/u_count.*]
    set ends [get_cells $plane/u_count.lkp_counts*]
    if {![llength $starts] || ![llength $ends]} { error "flat_timing: no count registers in $plane" }
    section "setup, count forward in $plane" [list report_checks -path_delay max -from $starts -to $ends {*}$paths]
}

# Spine into each copy, and inside each copy
# Setup is read at SS and hold at FF, one line for each copy, after the lines above.
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]
foreach plane $planes {
    set orient [dict get $orients $plane]
    set pins {}
    foreach pin [get_pins $plane/*] {
        if {[get_property $pin direction] eq "input" && ![regexp {/clk$} [get_full_name $pin]]} { lappend pins $pin }
    }
    set ends [list -from $registers -to $registers -path_delay $delay]
    section "$check, spine into $plane, $orient" [list report_checks {*}$ends -through $pins {*}$paths]
    set cells [get_cells $plane/*]
    section "$check, inside $plane, $orient" \
        [list report_checks -path_delay $delay -from $cells -to $cells {*}$paths]
}

set file [open $out/$session.summary w]
puts $file [join $summary \n]
close $file
puts "flat_timing: $mode at $corner, [llength $summary] sections"

# Clock arrival at the port registers
# Only the func sessions read it, because shift mode has the same tree and a looser bar. An arrival is the
# midpoint of the early and late arrival of the rising edge at the clock pin, as sign-off takes it, and the
# register files are no sinks of the tree.
if {$mode eq "func"} {
    # Read the arrival at every flip-flop
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        foreach time [list $early $late] {
            if {![string is double -strict $time] || abs($time) > 1e6} {
                error "flat_timing: no clock arrival at [get_full_name $pin] ($early, $late)"
            }
        }
        dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2}]
    }
    if {![dict size $arrivals]} { error "flat_timing: no flip-flop on clk" }
    set reference [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    # Keep the flip-flops among the cells that a walk found
    # Every other sequential cell on a port path must be a register file or a clock gate.
    proc flops {cells} {
        set found {}
        foreach cell $cells {
            if {[get_property $cell is_hierarchical] || ![get_property $cell is_sequential]} continue
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
            if {[get_property $cell is_clock_gate]} continue
            set name [get_full_name $cell]
            if {![dict exists $::arrivals $name]} {
                error "flat_timing: $name is on a port path but no rising-edge flip-flop of clk"
            }
            lappend found $name
        }
        return [lsort -unique $found]
    }

    # Find the registers of the top ports
    # Every walk takes -flat, because without it the walk stops at the plane pins and finds no register inside.
    set inputs {}
    set outputs {}
    foreach port [get_ports {in_* rsp_* link_*}] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set groups [dict create]
    dict set groups "top inputs" [flops [get_fanout -from $inputs -endpoints_only -flat -only_cells]]
    dict set groups "top outputs" [flops [get_fanin -to $outputs -startpoints_only -flat -only_cells]]

    # Find the registers on both sides of each spine-plane wire
    # A plane pin with no flip-flop outside the plane meets a top port, the clock or a constant, and is passed over.
    set spine_side {}
    set plane_side {}
    set wires 0
    set passed 0
    foreach plane $planes {
        foreach pin [get_pins $plane/*] {
            if {[get_property $pin direction] eq "input"} {
                set outside [flops [get_fanin -to $pin -startpoints_only -flat -only_cells]]
                if {![llength $outside]} { incr passed; continue }
                set inside [flops [get_fanout -from $pin -endpoints_only -flat -only_cells]]
            } else {
                set outside [flops [get_fanout -from $pin -endpoints_only -flat -only_cells]]
                if {![llength $outside]} { incr passed; continue }
                set inside [flops [get_fanin -to $pin -startpoints_only -flat -only_cells]]
            }
            incr wires
            lappend spine_side {*}$outside
            lappend plane_side {*}$inside
        }
    }
    puts "flat_timing: $wires spine-plane wires, $passed plane pins passed over"
    dict set groups "spine side" [lsort -unique $spine_side]
    dict set groups "plane side" [lsort -unique $plane_side]
    dict set groups "port registers" [lsort -unique [concat {*}[dict values $groups]]]

    # Report each group against the mean of every flip-flop
    set lines {}
    set period [get_property [get_clocks clk] period]
    foreach {title names} [concat [list "all flip-flops" [dict keys $arrivals]] $groups] {
        if {![llength $names]} { error "flat_timing: no register in $title" }
        set times [lmap name $names { dict get $arrivals $name }]
        set offsets [lmap time $times { expr {abs($time - $reference)} }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-6s %-3s %-16s count %5d  min %6.1f  mean %6.1f  max %6.1f  offset %5.1f ps" \
            $mode $corner $title [llength $names] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
            [tcl::mathfunc::max {*}$offsets]]
        lappend lines $line
        puts "flat_timing: $line"
    }

    # Hold the port registers to the bar
    # The bar is the larger of 5% of the period and 30 ps from the mean arrival at every flip-flop, as the sign-off
    # clock check applies it at one level.
    # FLAT_CLOCK_BAR (ps) replaces it for the negative test.
    set bar [expr {max(0.05 * $period, 30.0)}]
    if {[info exists ::env(FLAT_CLOCK_BAR)]} { set bar $::env(FLAT_CLOCK_BAR) }
    set ports [dict get $groups "port registers"]
    set times [lmap name $ports { dict get $arrivals $name }]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set ranked [lmap name $ports time $times { list [expr {abs($time - $reference)}] $name $time }]
    set worst [lindex [lsort -real -decreasing -index 0 $ranked] 0]
    set over [llength [lmap time $times { if {abs($time - $reference) <= $bar} continue; set time }]]
    set line [format "%-6s %-3s %-16s %.1f ps, worst offset %.1f ps, bar %.1f ps, %d over" \
        $mode $corner "port skew" $skew [lindex $worst 0] $bar $over]
    lappend lines $line
    puts "flat_timing: $line"
    set file [open $out/$session.clock w]
    puts $file [join $lines \n]
    close $file
    if {$over} {
        error [format "flat_timing: %d of %d port registers over %.1f ps from the mean %.1f ps, worst %s at %.1f ps" \
            $over [llength $ports] $bar $reference [lindex $worst 1] [lindex $worst 2]]
    }
}
