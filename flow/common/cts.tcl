# Clock tree

source [file join [file dirname [info script]] flow.tcl]

# Load the slow and fast corners
# Setup is repaired at SS and hold at FF in one session.
open_stage_corners detailplace {SS FF}

source [file join $flow_dir common clock_plan.tcl]

# Take the register files off the clock while the registers' tree is built
if {$file_clock_plan} { set waiting [detach_file_clocks] }

# Gather the delay line's clock gates on one buffer
if {[info exists line_gates]} {
    gather_line_gates
    set_dont_touch clkbuf_line
}

# Build the tree
# SLVT buffers give the shortest insertion delay.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
if {[info exists ::env(CTS_BUF_LIST)]} { set clock_buffers $::env(CTS_BUF_LIST) }
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets {*}$cts_args
report_cts -out_file [stage_reports cts]/cts.rpt

# Derive the register files' clock offset at FF
# The files are clocked ahead of the registers by what their hold, the hold uncertainty and the repair's margin
# ask, with the OCV of their own branch and the check's tolerance, less the least delay from a register to a
# file input. That delay is read with each file hung on the nearest tree net for now.
if {$file_clock_plan} {
    estimate_parasitics -placement
    set file_buffers [hang_file_clocks $waiting]
    estimate_parasitics -placement
    lassign [least_register_to_file] least_to_file least_pin path_count
    set file_hold [register_file_hold]
    set uncertainty [hold_uncertainty]
    lassign [sdc_derates] derate_early derate_late
    set offset_base [expr {$file_hold + $uncertainty + $hold_margin - $least_to_file}]
    puts [format "flow: register file hold %.1f ps, uncertainty %.1f, repair margin %.1f, least register to file %.1f ps (%s, of %d paths)" \
        $file_hold $uncertainty $hold_margin $least_to_file $least_pin $path_count]

    # Choose the taps
    # The OCV of a file's branch below its tap is the derates' spread over the branch, so the taps are chosen
    # once for the offset without it and again with the branch that the first choice built.
    set branch_ocv 0.0
    foreach round {1 2} {
        set file_offset [expr {$offset_base + $branch_ocv + $file_offset_tolerance}]
        choose_file_taps $file_buffers [expr {[register_mean_arrival] - $file_offset}] $file_offset_tolerance
        set branch [longest_file_branch $file_buffers]
        set branch_ocv [expr {$branch * ($derate_late - $derate_early) / $derate_early}]
        puts [format "flow: file taps, round %d: offset %.1f ps, longest branch %.1f ps, its OCV %.1f ps" $round \
            $file_offset $branch $branch_ocv]
    }
    set file_offset [expr {$offset_base + $branch_ocv + $file_offset_tolerance}]
    set_dont_touch clkbuf_file_trunk
    puts [format "flow: planned register file offset %.1f ps at FF" $file_offset]
}

# Tap the gates whose registers are clocked late on purpose
if {[info exists gate_offsets]} { plan_gate_offsets }

source [file join $flow_dir common post_cts.tcl]
exit
