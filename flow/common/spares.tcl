# Spare cells

source [file join [file dirname [info script]] flow.tcl]
open_stage globalplace
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [stage_reports spares]
foreach name {spare_share spare_growth spare_reach spare_reach_data spare_reach_control spare_control spare_keepouts} {
    if {![info exists $name]} { error "the settings give no $name" }
}

# Cluster contents, two rows: lower row, upper row, and each cell's role, master and tie of its inputs
set spare_rows {
    {dff0 DFFHQNx1 lo dff1 DFFHQNx1 lo xor2 XOR2x1 lo tiehi TIEHIx1 {} tielo TIELOx1 {}}
    {inv1 INVx1 lo inv2 INVx2 lo buf2 BUFx2 lo buf4 BUFx4 lo nand2 NAND2x1 hi nor2 NOR2x1 lo
     and2 AND2x2 hi or2 OR2x2 lo ao21 AO21x1 hi oa21 OA21x2 lo}
}
set cluster_sites 0
set cluster_cells 0
foreach row $spare_rows {
    set sites 0
    foreach {role master tie} $row {
        set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
        if {$lib_master eq "NULL"} { error "no master ${master}_ASAP7_75t_R" }
        incr sites [expr {[$lib_master getWidth] / round($site_width * $dbu)}]
        incr cluster_cells
    }
    set cluster_sites [expr {max($cluster_sites, $sites)}]
}

proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# Planner input: rows, what no cluster may cover, the cells and the control registers
set out [open $reports/plan_in.txt w]
puts $out "set cluster_sites $cluster_sites"
puts $out "set cluster_cells $cluster_cells"
puts $out "set share_min [lindex $spare_share 0]"
puts $out "set share_max [lindex $spare_share 1]"
puts $out "set growth $spare_growth"
puts $out "set reach_data $spare_reach_data"
puts $out "set reach_control $spare_reach_control"
puts $out "set step 2.0"
puts $out "set gap 2.0"
set index 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $out "row $index [microns $x] [microns $y] [$row getSiteCount] [microns [$site getWidth]] [microns [$site getHeight]]"
    dict set row_of $index $row
    incr index
}

# Register files with their halos and hold bands, the hardened blocks, taps, hard blockages and the level's
# keep-outs. Soft blockages only thin out placement, such as the top's bands for the link port buffers.
set grow [expr {$macro_halo + ([info exists hold_band] ? $hold_band : 0.0)}]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$master isBlock]} {
        set margin [expr {[$master getName] in $macro_names ? $grow : 0.0}]
        lassign $edges x0 y0 x1 y1
        puts $out [format "blocked [$inst getName] %.3f %.3f %.3f %.3f" [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    } elseif {[string match TAPCELL* [$master getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        puts $out "blocked [$inst getName] $edges"
    } elseif {![string match FILLER* [$master getName]]} {
        puts $out "cell [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
        incr cells
    }
}
# Every signal port, and every signal pin of a macro, gets buffers beside it at repair, so they count as cells
# too
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        puts $out "cell port:[$inst getName]/[[$iterm getMTerm] getName]\
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL" || ![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    puts $out "cell port:[$bterm getName] [microns $x] [microns $y]"
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $out "blocked blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach {name box} $spare_keepouts { puts $out "blocked $name $box" }
foreach pattern $spare_control { puts $out "control $pattern" }
close $out
puts "flow: $cells cells for the spares to reach"

# Plan the clusters
set python [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}]
if {[catch {exec $python [file join $flow_dir common spare_plan.py] $reports/plan_in.txt \
    $reports/plan.txt 2>@1} message]} {
    puts $message
    error "no spare plan"
}
puts $message

# Tie and clock nets
set clock_net [[$block findBTerm [expr {[info exists spare_clock] ? $spare_clock : "clk"}]] getNet]
if {$clock_net eq "NULL"} { error "no clock net for the spare flops" }

# Place each cluster fixed, two rows high, inputs on its tie cells and outputs open
set file [open $reports/plan.txt]
set plan [split [string trim [read $file]] \n]
close $file
set site_dbu [expr {round($site_width * $dbu)}]
set kept {}
set clusters 0
foreach line $plan {
    if {![regexp {^cluster (\d+) (\d+) (\d+) (\d+) (\d+) } $line -> number low_row low_site high_row high_site]} {
        error "cannot read plan line: $line"
    }
    set prefix spare_c$number
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    set inputs {}
    foreach row_cells $spare_rows row_index [list $low_row $high_row] site [list $low_site $high_site] {
        set row [dict get $row_of $row_index]
        lassign [$row getOrigin] row_x row_y
        set x [expr {$row_x + $site * $site_dbu}]
        foreach {role master tie} $row_cells {
            set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $lib_master ${prefix}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$lib_master getWidth]}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$role eq "tiehi" && [$iterm isOutputSignal]} { $iterm connect $high_net }
                if {$role eq "tielo" && [$iterm isOutputSignal]} { $iterm connect $low_net }
                if {![$iterm isInputSignal]} continue
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect [expr {$tie eq "hi" ? $high_net : $low_net}]
                }
            }
            if {![string match dff* $role]} { lappend kept ${prefix}_$role }
        }
    }
    lappend kept_nets ${prefix}_hi ${prefix}_lo
    incr clusters
}
global_connect
check_supplies

# Keep the gates and ties as placed; the flops stay free for the tree builder
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $kept_nets]
puts "flow: $clusters spare clusters of $cluster_cells cells placed fixed, [expr {$clusters * $cluster_cells}] cells beside\
    $cells placed"

# Spread the cells again around the fixed clusters, from where they stand. A level that sets spare_spread_timing
# spreads them by timing too, as its global placement did, and keeps none of the placer's virtual buffering, which
# would leave the ports that repair buffers with loads of their own; the others spread by wirelength alone.
if {[info exists spare_spread_timing] && $spare_spread_timing} {
    global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
} else {
    global_placement -incremental -density $place_density
}
estimate_parasitics -placement
report_utilization
report_stage spares
save_stage spares
exit
