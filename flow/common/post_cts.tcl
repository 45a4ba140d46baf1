# Repair after the clock tree

# Read the constraints again with the tree built
# The port delays count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $sdc_file

# Legalize the tree's cells
# The file buffers then stay where they are until the stage ends, so that later legalizing keeps their taps.
estimate_parasitics -placement
detailed_placement
if {$file_clock_plan} { hold_file_clock_cells LOCKED $file_buffers }
estimate_parasitics -placement

# Repair slew and load, then setup at SS and hold at FF, to the level's margins
# Files and planned gates that slew repair moved off their offsets are tapped again before timing repair.
# Timing repair moves the registers' mean too, so the files are checked against it once more after hold
# repair, and hold is repaired again behind any file that is tapped anew.
proc retap_moved_branches {} {
    set count 0
    if {[info exists ::gate_offsets]} {
        foreach name [gates_off_plan] {
            choose_gate_tap $name [dict get $::gate_offsets $name]
            incr count
        }
    }
    if {!$::file_clock_plan} { return $count }
    set moved [files_off_plan $::file_buffers $::file_offset $::file_offset_tolerance]
    if {[llength $moved]} {
        choose_file_taps $moved [expr {[register_mean_arrival] - $::file_offset}] $::file_offset_tolerance
    }
    return [expr {$count + [llength $moved]}]
}
repair_design
retap_moved_branches
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
if {[retap_moved_branches]} { repair_hold $hold_margin }
detailed_placement
estimate_parasitics -placement
# Legalizing moves the tree's cells a little, so the files are checked and tapped again up to three times
set rounds 0
while {$rounds < 3 && [retap_moved_branches]} {
    repair_hold $hold_margin
    detailed_placement
    estimate_parasitics -placement
    incr rounds
}
if {$file_clock_plan} { hold_file_clock_cells PLACED $file_buffers }
check_placement -verbose -report_file_name [stage_reports cts]/placement.rpt

estimate_parasitics -placement
report_utilization
report_stage cts

# Check the register files' offset on FF arrivals
# A level without a planned offset keeps its files on the register tree, at an offset of 0.
if {!$file_clock_plan} { set file_offset 0.0 }
check_file_offset $file_offset $file_offset_tolerance cts
if {[info exists line_gates]} { check_line_skew cts }
if {[info exists gate_offsets]} { check_gate_offsets cts }

# Compare the planes' registers with the level's own
# A plane's registers sit behind its clock pin by its own tree, which its SS view gives as max_clock_tree_path
# by the slew at the pin. The pin's arrival alone says nothing about the balance.
proc view_tree_latency {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "$lib gives no max_clock_tree_path"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
        error "$lib has no index of $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews $i+1]} {incr i} {}
    lassign [lrange $slews $i $i+1] s0 s1
    lassign [lrange $delays $i $i+1] d0 d1
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

if {[info exists plane_master]} {
    set register_sum 0.0
    set register_count 0
    foreach pin [all_registers -clock_pins] {
        set reference [get_property [get_property $pin instance] ref_name]
        if {$reference in $macro_names || $reference eq $plane_master} continue
        set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
        incr register_count
    }
    set register_mean [expr {$register_sum / max($register_count, 1)}]
    set view [lindex [block_libraries SS] 0]
    set widest 0.0
    foreach name [instances_of $plane_master] {
        set pin [get_pins $name/clk]
        set arrival [get_property $pin arrival_max_rise]
        set inside [view_tree_latency $view [get_property $pin slew_max]]
        set gap [expr {$arrival + $inside - $register_mean}]
        set widest [expr {max($widest, abs($gap))}]
        puts [format "flow: %s clock pin at %.1f ps, its registers at %.1f ps, %+.1f ps from the mean" $name \
            $arrival [expr {$arrival + $inside}] $gap]
    }
    if {$widest > $plane_balance_limit} {
        error "a plane's registers are clocked [format %.1f $widest] ps from the level's own"
    }
}

# Report the tree at each corner
set clock_report [stage_reports cts]/clock.rpt
report_clock_skew > $clock_report
report_clock_latency >> $clock_report
set worst_slew 0.0
foreach pin [all_registers -clock_pins] { set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}] }
puts "flow: worst register clock pin slew [format %.1f $worst_slew] ps"
report_scan_enable_tree [stage_reports cts]/scan_enable.rpt
save_stage cts
