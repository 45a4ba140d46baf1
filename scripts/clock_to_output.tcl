# Clock-to-output at the plane pins

set out $::env(C2O_OUT)
set least $::env(C2O_LEAST)
set master SDFHx1_ASAP7_75t_R
set corner FF
set mode func
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
if {![string is double -strict $least]} { error "c2o: assumed least clock-to-output '$least' is no number" }
puts "c2o: $mode mode at $corner, assumed least $least ps"

# Check the inputs
set inputs [dict create top_netlist $::env(C2O_TOP_NETLIST) top_spef $::env(C2O_TOP_SPEF) \
    plane_lib $::env(C2O_PLANE_LIB) plane_netlist $::env(C2O_PLANE_NETLIST) sdc $::env(C2O_SDC) \
    plane_sdc $::env(C2O_PLANE_SDC)]
dict for {name path} $inputs {
    if {![file isfile $path] || [file size $path] == 0} { error "c2o: no $name at $path" }
}
file mkdir $out
set report [file join $out c2o.rpt]
file delete $report

# Read the spine-registered ports from the plane's constraints
set file [open [dict get $inputs plane_sdc]]
set text [read $file]
close $file
if {![regexp {set\s+spine_registered\s+\[get_ports\s+\{([^\}]*)\}\]} $text -> patterns]} {
    error "c2o: no spine_registered ports in [dict get $inputs plane_sdc]"
}
set patterns [regexp -all -inline {\S+} $patterns]

# Count their bits in the plane netlist's port list
# Only the declarations ahead of the first net are read, since the rest of the netlist is cells.
set widths [dict create]
set file [open [dict get $inputs plane_netlist]]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*input\s+\[(\d+):(\d+)\]\s+(\w+)\s*;} $line -> msb lsb name]} {
        dict set widths $name [expr {abs($msb - $lsb) + 1}]
    } elseif {[regexp {^\s*input\s+(\w+)\s*;} $line -> name]} {
        dict set widths $name 1
    }
}
close $file
set bits 0
foreach pattern $patterns {
    set name [regsub {\[\*\]$} $pattern {}]
    if {![dict exists $widths $name]} { error "c2o: spine_registered port $pattern is no input of the plane netlist" }
    incr bits [dict get $widths $name]
}
puts "c2o: [llength $patterns] spine_registered ports, $bits bits"

# Read the libraries of the corner and the plane's view
source [file join [file dirname [info script]] .. flow common platform.tcl]
foreach lib [corner_libraries $corner] { read_liberty $lib }
foreach name $macro_names { read_liberty [file join $lib_dir $name.lib] }
read_liberty [dict get $inputs plane_lib]

# Link the top with the planes as cells
read_verilog [dict get $inputs top_netlist]
link_design kanoite_spr
set planes [lsort [lmap cell [get_cells -filter "ref_name == kanoite_plane" *] { get_full_name $cell }]]
if {[llength $planes] != 4} { error "c2o: [llength $planes] plane instances in the top, not 4" }
puts "c2o: planes [join $planes {, }]"

# Read the parasitics and the constraints behind the built tree
# The SPEF is read again, because a load set after it is timed wrongly until then.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_spef [dict get $inputs top_spef]
read_sdc [dict get $inputs sdc]
read_spef [dict get $inputs top_spef]
set clock [get_clocks clk]
if {![get_property $clock is_propagated]} { error "c2o: clk is not propagated" }
set period [get_property $clock period]

# List the drivers without parasitics
# The report escapes the brackets of bus-like instance names, and the names it is matched with are plain.
tee -quiet -variable unannotated_text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $unannotated_text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated [string map {\\ {}} $name] 1 }
}
puts "c2o: [dict size $unannotated] drivers without parasitics in the top"

# Walk back from a pin through buffers and inverters to the driving flop
# Returns the register, its master, the driver pins passed and a fault, which is empty when a flop is found.
proc launcher {pin} {
    set drivers {}
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return [list {} {} $drivers "no net at [get_full_name $pin]"] }
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
            return [list {} {} $drivers "top input on net [get_full_name $net]"]
        }
        set driving [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driving] != 1} {
            return [list {} {} $drivers "[llength $driving] drivers on net [get_full_name $net]"]
        }
        lappend drivers [get_full_name $driving]
        set cell [get_cells -of_objects $driving]
        set ref [get_property $cell ref_name]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $pin] != 1} { return [list {} {} $drivers "[llength $pin] inputs on $ref [get_full_name $cell]"] }
            continue
        }
        if {[get_property $cell is_sequential] && [get_property $driving lib_pin_name] eq "QN"} {
            return [list [get_full_name $cell] $ref $drivers {}]
        }
        return [list {} {} $drivers "[get_full_name $driving] ($ref) is no flop output QN"]
    }
    return [list {} {} $drivers "no flop within 64 cells"]
}

# Time each pin from the clock pin of its register
set faults {}
set results {}
set registers [dict create]
set masters [dict create]
foreach plane $planes {
    set pins [dict create]
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $plane/$pattern] { dict set pins [get_full_name $pin] $pin }
    }
    puts "c2o: $plane, [dict size $pins] spine_registered pins"
    dict for {name pin} $pins {
        lassign [launcher $pin] register ref drivers fault
        if {$fault ne ""} {
            lappend faults "no launching register for $name: $fault"
            continue
        }
        dict lappend registers $register $name
        dict set masters $register $ref
        foreach driver $drivers {
            if {[dict exists $unannotated $driver]} { lappend faults "no parasitics on the net of $driver, on the way to $name" }
        }
        set clock_arrival [get_property [get_pins $register/CLK] arrival_min_rise]
        set rise [get_property $pin arrival_min_rise]
        set fall [get_property $pin arrival_min_fall]
        set timed 1
        foreach time [list $clock_arrival $rise $fall] {
            if {![string is double -strict $time] || abs($time) > 1e6} { set timed 0 }
        }
        if {!$timed} {
            lappend faults "no arrival at $name or $register/CLK ($clock_arrival, $rise, $fall)"
            continue
        }
        set edge [expr {$rise <= $fall ? "rise" : "fall"}]
        set delay [expr {min($rise, $fall) - $clock_arrival}]
        lappend results [list $delay $plane $name $register $edge [expr {[llength $drivers] - 1}]]
    }
}
set results [lsort -real -index 0 $results]
set by_copy [dict create]
foreach plane $planes { dict set by_copy $plane {} }
foreach result $results { dict lappend by_copy [lindex $result 1] $result }
set expected [expr {[llength $planes] * $bits}]
puts "c2o: [llength $results] of $expected pins timed, [dict size $registers] registers"

# Hold every register to the master and every pin to the assumed figure
if {[llength $results] != $expected} {
    lappend faults "[llength $results] pins timed, not $expected ([llength $planes] copies of $bits bits)"
}
dict for {register ref} $masters {
    if {$ref ne $master} {
        lappend faults "$register is $ref, not $master ([llength [dict get $registers $register]] pins)"
    }
}
set below {}
foreach result $results {
    lassign $result delay plane name register edge
    if {$delay >= $least} break
    lappend below [format "%.1f ps from %s/CLK to %s (%s)" $delay $register $name $edge]
}
if {[llength $below]} {
    lappend faults "[llength $below] of [llength $results] pins below the assumed $least ps" {*}$below
}

# Check the least paths against the timer's own paths
# A path that starts at another register or ends at another arrival would make the figure unsafe.
foreach result [lrange $results 0 9] {
    lassign $result delay plane name register edge
    set ends [find_timing_paths -from [get_pins $register/CLK] -${edge}_to [get_pins $name] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { lappend faults "no path from $register/CLK to $name"; continue }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set clock_arrival [get_property [get_pins $register/CLK] arrival_min_rise]
    if {abs($arrival - $clock_arrival - $delay) > 0.05} {
        lappend faults [format "path from %s/CLK to %s gives %.2f ps, the arrival %.2f ps" $register $name \
            [expr {$arrival - $clock_arrival}] $delay]
    }
}

# Write the report
set lines {}
lappend lines "Clock-to-output of the spine registers at the plane pins" ""
dict for {name path} $inputs { lappend lines [format "%-14s %s" $name $path] }
lappend lines [format "%-14s %s mode, %s, period %.1f ps, propagated clock" "timing" $mode $corner $period]
lappend lines [format "%-14s %.1f ps" "assumed least" $least]

lappend lines "" "==== pins"
lappend lines [format "%-10s %6s %9s" copy pins expected]
dict for {plane own} $by_copy { lappend lines [format "%-10s %6d %9d" $plane [llength $own] $bits] }
lappend lines [format "%-10s %6d %9d" all [llength $results] $expected]

lappend lines "" "==== registers"
lappend lines [format "%-24s %9s %6s" master registers pins]
set by_master [dict create]
set pin_count [dict create]
dict for {register ref} $masters {
    dict incr by_master $ref
    dict incr pin_count $ref [llength [dict get $registers $register]]
}
dict for {ref count} $by_master { lappend lines [format "%-24s %9d %6d" $ref $count [dict get $pin_count $ref]] }

lappend lines "" "==== least clock-to-output"
if {[llength $results]} {
    lassign [lindex $results 0] delay plane name register edge
    lappend lines [format "%.1f ps from %s/CLK to %s (%s)" $delay $register $name $edge]
}

lappend lines "" "==== 10 least"
lappend lines [format "%8s  %-4s %7s  %-28s %s" ps edge between pin register]
foreach result [lrange $results 0 9] {
    lassign $result delay plane name register edge cells
    lappend lines [format "%8.1f  %-4s %7d  %-28s %s" $delay $edge $cells $name $register]
}

lappend lines "" "==== per copy"
lappend lines [format "%-10s %5s %9s %8s  %-28s %s" copy pins registers least pin register]
dict for {plane own} $by_copy {
    set launching [lsort -unique [lmap result $own { lindex $result 3 }]]
    if {![llength $own]} { lappend lines [format "%-10s %5d %9d %8s" $plane 0 0 -]; continue }
    lassign [lindex $own 0] delay plane_name name register
    lappend lines [format "%-10s %5d %9d %8.1f  %-28s %s" $plane [llength $own] [llength $launching] $delay $name $register]
}

lappend lines "" "==== least path"
if {[llength $results]} {
    lassign [lindex $results 0] delay plane name register edge
    tee -quiet -variable path_text [list report_checks -from [get_pins $register/CLK] -${edge}_to [get_pins $name] \
        -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2]
    lappend lines [string trimright $path_text]
}

lappend lines "" "==== verdict"
if {[llength $faults]} {
    lappend lines {*}[lmap fault $faults { set fault "FAIL $fault" }]
} else {
    lappend lines [format "PASS %d pins, least %.1f ps, at or above %.1f ps" [llength $results] \
        [lindex $results 0 0] $least]
}
set file [open $report w]
puts $file [join $lines \n]
close $file

# Show the figures and end on the verdict
if {[llength $results]} {
    lassign [lindex $results 0] delay plane name register edge
    puts [format "c2o: least %.1f ps from %s/CLK to %s (%s)" $delay $register $name $edge]
}
dict for {plane own} $by_copy {
    if {[llength $own]} { puts [format "c2o: %s least %.1f ps at %s" $plane [lindex $own 0 0] [lindex $own 0 2]] }
}
foreach fault [lrange $faults 0 10] { puts "c2o: FAIL $fault" }
if {[llength $faults]} {
    error "c2o: FAIL, [llength $faults] faults, see $report"
}
puts [format "c2o: PASS, %d pins at or above %.1f ps, see %s" [llength $results] $least $report]
