# Clock arrivals and path groups of a routed level

source [file join [file dirname [info script]] .. flow common flow.tcl]

# Check the inputs
# The top also needs the plane's timing view of this corner, which read_libraries takes from the settings.
set files [list [stage_file final odb] [stage_file final spef]]
if {[info exists plane_master]} { lappend files [lindex [block_libraries $corner] 0] }
foreach path $files {
    if {![file isfile $path] || [file size $path] == 0} { error "clock_report: no [file tail $path] at $path" }
}

# Open the final database at one corner behind the built tree
set ::clock_tree_built 1
open_stage final
read_spef [stage_file final spef]
puts [format "clock_report: %s at %s, setup %.1f ps, hold %.1f ps" $level $corner [worst_slack -max] [worst_slack -min]]

# Path groups around the register files and the delay line
# A session of this kind runs in one mode (SIGNOFF_MODE) and reads setup at SS or hold at FF. It writes the
# worst slack and the endpoint count of each group and leaves the arrivals to the sessions without a mode.
if {[info exists ::env(CLOCK_GROUPS)]} {
    set mode $::env(SIGNOFF_MODE)
    set delay [dict get {SS max FF min} $corner]
    set check [dict get {max setup min hold} $delay]

    # Worst path to each endpoint, as a list of endpoint, start, slack
    proc endpoint_paths {arguments} {
        set found {}
        foreach path [find_timing_paths -path_delay $::delay {*}$arguments -group_path_count 1000000 \
                          -endpoint_path_count 1] {
            lappend found [list [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] [get_property $path slack]]
        }
        return $found
    }

    proc sequential {pattern} {
        set found {}
        foreach cell [all_registers -cells] {
            if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
        }
        if {![llength $found]} { error "clock_report: no register matches $pattern in $::level" }
        return $found
    }

    # Input pins of the register files, by name, of the files whose instance matches a pattern
    proc file_pins {pattern names} {
        set found {}
        foreach cell [get_cells *] {
            if {![string match fakeregfile_* [get_property $cell ref_name]]} continue
            if {![regexp $pattern [get_full_name $cell]]} continue
            foreach pin [get_pins -of_objects $cell] {
                if {[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}] in $names} { lappend found $pin }
            }
        }
        if {![llength $found]} { error "clock_report: no register-file pin [join $names /] in $::level" }
        return $found
    }

    set groups [dict create]
    if {$level eq "kanoite_plane"} {
        dict set groups "register-file address inputs" \
            [endpoint_paths [list -to [file_pins {} {waddr_in raddr_in wen_in ren_in}]]]
        dict set groups "register-file write data" [endpoint_paths [list -to [file_pins {} {wdata_in}]]]

        # Sort the read-data paths by their endpoint
        set titles {"read data to count forward" u_count.* "read data to cell buffer" u_cell_buffer.*
            "read data to links" g_link* "read data to other" *}
        foreach {title pattern} $titles { dict set groups $title {} }
        foreach path [endpoint_paths [list -through [file_pins {} {rdata_out}]]] {
            foreach {title pattern} $titles {
                if {[string match $pattern [lindex $path 0]]} break
            }
            dict lappend groups $title $path
        }
    } else {
        set prefix {^u_spine\.u_delay_line\.}
        set stages {}
        foreach stage {1 2 3 4 5 6 7} {
            lappend stages [sequential "${prefix}gen_stage\\\[$stage\\\]\\.held"]
        }
        set hops {}
        foreach stage {0 1 2 3 4 5} {
            lappend hops {*}[endpoint_paths [list -from [lindex $stages $stage] -to [lindex $stages $stage+1]]]
        }
        dict set groups "delay-line stage to stage" $hops
        dict set groups "delay-line entry, ingress to stage 1" \
            [endpoint_paths [list -from [sequential {^u_spine\.u_ingress\.}] -to [lindex $stages 0]]]
        set outputs [sequential "${prefix}gen_output\\\[\\d\\\]\\.held_inverted"]
        dict set groups "delay-line exit, stage 7 to output registers" \
            [endpoint_paths [list -from [lindex $stages 6] -to $outputs]]
        set plane_pins [get_pins -of_objects [get_cells -filter "ref_name == kanoite_plane" *] \
            -filter "direction == input"]
        dict set groups "delay-line exit, output registers to planes" \
            [endpoint_paths [list -from $outputs -to $plane_pins]]
        set sequence [file_pins {^u_spine\.u_sequence\.} {waddr_in raddr_in wen_in ren_in wdata_in wmask_in}]
        dict set groups "sequence register-file inputs" [endpoint_paths [list -to $sequence]]
    }

    # Write one line for each group
    set file [open $::env(CLOCK_GROUPS) w]
    puts $file "level\tmode\tcorner\tgroup\tcheck\tendpoints\tslack\tstart\tend"
    # An empty group is written with no slack, and the report decides whether it may be empty.
    dict for {title paths} $groups {
        set worst [lindex [lsort -real -index 2 $paths] 0]
        if {![llength $paths]} { set worst {- - none} }
        set line [list $level $mode $corner $title $check [llength $paths] [lindex $worst 2] [lindex $worst 1] \
            [lindex $worst 0]]
        puts $file [join $line \t]
        puts "clock_report: $mode $check $level $title, [llength $paths] endpoints, worst [lindex $worst 2] ps"
    }
    close $file
    exit
}

set out $::env(CLOCK_ARRIVALS)

# Find the registers of the level's own ports
# The scan ports reach every chain and the clock every register, so they are left out.
proc port_flops {cells} {
    set found {}
    foreach cell $cells {
        if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        lappend found [get_full_name $cell]
    }
    return $found
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(clk|scan_en|scan_in.*|scan_out.*|VDD|VSS)$} $name]} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} { lappend inputs $port }
    if {$direction eq "output"} { lappend outputs $port }
}
set ports [dict create]
foreach name [port_flops [get_fanout -from $inputs -endpoints_only -only_cells]] { dict set ports $name 1 }
foreach name [port_flops [get_fanin -to $outputs -startpoints_only -only_cells]] { dict set ports $name 1 }
puts "clock_report: [dict size $ports] port registers behind [llength $inputs] inputs and [llength $outputs] outputs"

# List the clock pins of the registers, macros and planes
set pins [all_registers -clock_pins]
set listed [dict create]
foreach pin $pins { dict set listed [get_full_name $pin] 1 }

# Add the macros' other clock pins
# The register files have a write and a read clock, and only the read clock is listed as a register clock.
foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory] && ![get_property $cell is_macro]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
        if {![dict exists $listed [get_full_name $pin]]} { lappend pins $pin }
    }
}
# Write the early and late rising arrival at every clock pin
set file [open $out w]
puts $file "instance\tmaster\tpin\tearly\tlate\tport"
set count 0
foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "clock_report: no clock arrival at [get_full_name $pin] ($early, $late)"
        }
    }
    puts $file [join [list $name [get_property $cell ref_name] [get_property $pin lib_pin_name] $early $late \
        [dict exists $ports $name]] \t]
    incr count
}
close $file
puts "clock_report: wrote $count clock pins at $corner to $out"

# Write the hold path through the last cell of every hold chain
# Only the FF session writes them, since hold repair works at FF and one corner is enough for the classes.
proc path_end {pin} {
    if {[get_property $pin is_port]} { return [list port [get_full_name $pin] port ""] }
    set cell [get_cells -of_objects $pin]
    return [list instance [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}
if {$corner eq "FF"} {
    set holds [dict create]
    foreach cell [get_cells hold*] {
        if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} { dict set holds [get_full_name $cell] $cell }
    }
    if {![dict size $holds]} { error "clock_report: no hold cell (an instance named hold<N>) in $level" }
    set file [open $::env(CLOCK_PATHS) w]
    puts $file "tail\tstart kind\tstart\tstart master\tstart pin\tend kind\tend\tend master\tend pin\tslack"
    set count 0
    set start [clock milliseconds]
    dict for {name cell} $holds {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set tail 1
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            if {[dict exists $holds [get_full_name [get_cells -of_objects $pin]]]} { set tail 0 }
        }
        if {!$tail} continue
        set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
        if {[llength $paths] != 1} { error "clock_report: no hold path through [get_full_name $output]" }
        set path [lindex $paths 0]
        puts $file [join [concat [list $name] [path_end [get_property $path startpoint]] \
            [path_end [get_property $path endpoint]] [list [get_property $path slack]]] \t]
        incr count
    }
    close $file
    puts "clock_report: wrote the hold paths of $count chain ends in [expr {[clock milliseconds] - $start}] ms"
}
