# Top level settings

set design kanoite_spr
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/kanoite_spr/synth/kanoite_spr.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/kanoite_spr.sdc"}]
set plane_views [expr {[info exists ::env(FLOW_PLANE_VIEWS)] ? $::env(FLOW_PLANE_VIEWS) : "build/kanoite_plane/views_route"}]

# The plane is a hardened block with an abstract and a timing view of each corner
set plane_master kanoite_plane
proc block_libraries {corner} {
    set lib [file join $::plane_views kanoite_plane_$corner.lib]
    check_block_clock $lib
    return [list $lib]
}

# Refuse the timing view of a plane without its clock tree
# Such a view gives the clock pin the load of every register behind it (about 1,500 fF), and the top's tree
# would then drive the planes with slews near 1 ns. A routed plane's clock pin takes under 2 fF.
set block_clock_limit 20.0
proc check_block_clock {lib} {
    if {![file readable $lib]} { error "no plane timing view $lib" }
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("?clk"?\)\s*\{[^\}]*?\scapacitance : ([0-9.]+)} $text -> load]} {
        error "no clock pin capacitance in $lib"
    }
    if {$load > $::block_clock_limit} {
        error "$lib gives the plane's clock pin $load fF: a view of the plane before its clock tree"
    }
}

proc block_lefs {} { return [list [file join $::plane_views kanoite_plane.lef]] }

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Repair margins after the clock tree
# Hold gets 8 ps, against the plane's 15. The top's own paths are timed flat just as here, so the margin
# covers only extraction and the gap to sign-off. At 15 ps the repair added 6,942 hold cells, and those of the
# notch-floor inputs west of the sequence macro went east of it, which crowded the wires over the macro until
# detailed routing could not close there.
set setup_margin 10.0
set hold_margin 8.0

# Repair margins on the routed database
# The routed top's hold at FF came within 1 ps of the sign-off command's, so 4 ps covers that gap. Setup is
# repaired only where it is missed, since sign-off read the top's setup 7 ps better than the flow.
set routed_setup_margin 0.0
set routed_hold_margin 4.0

# Clock tree
# The planes' registers, at their clock pins' arrival plus the views' own tree, must lie within the tree
# builder's skew bound of the spine registers' mean.
set plane_balance_limit 30.0

# Constraint check
# rst_n has no input delay: it is asynchronous and bounded by its set_max_delay from the pin.
set inputs_without_delay {rst_n}

# Outline
# Two plane columns with a band of rows for the link port buffers outside each, and the spine between them.
# The notch is a fifth of the die's width by a quarter of its height, centred on the north edge, and its
# floor must meet the top of the north planes' interface band (band_high, as in the plane's settings).
set side_band 4.0
set spine_width 56.0
set plane_channel 8.0
set band_high 44.0
set core_margin 0.27

# Notch edges and floor of a die, on the 1 nm grid
proc notch_outline {die_width die_height} {
    set width [expr {round($die_width / 5 * 1000) / 1000.0}]
    set height [expr {round($die_height / 4 * 1000) / 1000.0}]
    set left [expr {round(($die_width - $width) / 2 * 1000) / 1000.0}]
    return [list $left [expr {$left + $width}] [expr {$die_height - $height}]]
}

# Planes by index: west pair for links 0 to 7, south copies flipped so that every band meets the spine's middle
set plane_places {NW R0 SW MX NE MY SE R180}

# Sequence macro under the notch floor, west of the clock trunk, pins facing the ingress logic
set sequence_master fakeregfile_64x64
set sequence_gap 4.0
set macro_halo 0.54
set hold_band 2.16

# Pins
# Inside 0.5 um margins the 51.68 um notch floor has 528 places on every second M5 track and 396 on M7. The
# straps and the span of the sequence macro take 242 of them, which leaves 682 places for the 580 notch-floor
# pins, 85% filled.
set notch_layers {M5 M7}
set pin_margin 0.5

# The notch-floor pins keep 0.1 um to the notch obstruction above them, past the 0.072 um that M5 and M7 ask
# beside wide metal.
set notch_pin_clearance 0.1
set notch_order {in_valid in_data in_ready rsp_ready rsp_valid rsp_data}
set scan_side_ports {scan_en scan_in scan_out}

# Power grid
set power_pins {^VDD$}
set ground_pins {^VSS$}
set grid_pin_layer M7
# The M5 straps stand 0.84 um from both edges of the spine, where the M6 straps end. At an offset of 0.3 the
# last pair stood 0.19 um from the east planes' pins, and signal wires into their M6 pins met the M6 strap
# ends (100 router violations, all on that edge).
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 4.85}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 pairs stand at plane_pitch over the plane columns and at pitch over the spine, from one origin. A plane's
# load may sit anywhere along its 0.288 um M6 pins, and the busiest pin must still drop under 2.0% between two
# crossings, which bounds plane_pitch at 3.59 um. Seventy plane pitches of 3.559 um span the outer pin ends of
# both columns, so the offset puts a VSS strap on the west planes' west pin ends and a VDD strap on the east
# planes' east pin ends. The pair keeps only the 0.072 um spacing of wide M7, so that the other rail also
# meets the plane within 0.95 um of its outer edge. The spine keeps every third pair: at the plane pitch the
# notch floor lost 70 of its 682 pin places, and global routing then overflowed west of the sequence macro.
set strap_m7 {width 0.544 spacing 0.072 pitch 10.677 offset 4.272 plane_pitch 3.559}

# Placement
set tap_distance 25
# The rank count raised the spine's synthesized area from 3,915 to 4,885 um2. Placed, its cells take 76% of
# the spine's rows beside the sequence macro, so the placer gets that density, with the link bands blocked.
set place_density 0.82

# Scan enable branch
# The planes' scan_en pins get a branch of their own ahead of the spine's register tree. The plane takes
# scan_en at 55% of the period, like its other spine inputs, which a shared tree does not always reach.
set block_branches {scan_en}
set branch_buffer BUFx12f_ASAP7_75t_R

# Rank stage 2: the loop from the queue credit counters through selection back to the counters, and every
# other end that the counters reach
set named_paths {
    stage2_loop {-from u_spine.u_queue_credit.credit* -to u_spine.u_queue_credit.credit*}
    stage2_credit {-from u_spine.u_queue_credit.credit*}
}

# Scan: four spine chains on ports 16 to 19, and the planes' chains on ports 0 to 15
set scan_enable scan_en
set scan_chain_ports {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}
    {scan_in[19] scan_out[19]}}
set scan_ports_side south
set scan_exclude {}
set block_chains 4

# Plane index from the link port that its link_valid[0] pin drives, through any buffers
proc plane_index {name} {
    set nets [list [[[[ord::get_db_block] findInst $name] findITerm {link_valid[0]}] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[regexp {^link_valid\[(\d+)\]$} [$bterm getName] -> link]} { return [expr {$link / 4}] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    error "$name drives no link_valid port"
}

# Register file clock
# The sequence table stays on the register tree as a sink, at an offset of 0 within the tree's 30 ps.
set file_clock_plan 0
set file_clock_pins {wclk rclk}
set file_offset_tolerance 30.0

# Delay line clock
# The gates of the line's entry register, its seven stages and its four output registers share one buffer.
# A hop from stage to stage has no logic. At FF the hop with the least hold slack has 39.2 ps of falling
# clock-to-output, less the next flop's hold (4.5), the hold uncertainty (8), the repair's margin (8) and the
# OCV below the shared buffer (8.2), which leaves 10.5 ps. Consecutive stages must stay within 8 ps of each
# other, either way, which leaves 2.5 ps for the lighter-loaded flops.
set line_gates {u_spine.u_ingress.u_cell_gate.u_cell u_spine.u_delay_line.gen_stage*.u_gate.u_cell
    u_spine.u_delay_line.gen_output*.u_gate.u_cell}
set line_gate_count 12
set line_clock_buffer BUFx16f_ASAP7_75t_SL
set line_stage_pins {u_spine.u_delay_line.gen_stage*held*/CLK}
set line_stage_pattern {gen_stage\[(\d+)\]\.held\[(\d+)\]}
set line_skew_bound 8.0

# Spare cells
# Clusters reach every cell within 20 um of their nearest edge, planned at 19 um to leave room for
# legalization, and at 15 um over the configuration unit and the rank unit's control and credits. The
# channels between stacked plane copies take none. Repair, tree and hold cells take the top from 28,800 cells
# placed to 37,700 routed in release 1.3, so the share is planned on 1.31 times the placed cells.
set spare_share {1.0 2.0}
set spare_growth 1.31
# The spread after the spares is timing-driven, as the global placement is: by wirelength alone it left a global
# route overflow of 4,017 west of the sequence macro on the plane with spares (run spare-top-3), and by timing none
# (run spare-top-4)
set spare_spread_timing 1
set spare_reach 20.0
set spare_reach_data 19.0
set spare_reach_control 15.0
set spare_control {u_spine.u_config.* u_spine.u_rank.stage_* u_spine.u_rank.hold_count* u_spine.u_rank.skid_head*
    u_spine.u_rank.source_select* u_spine.u_rank.sel_link* u_spine.u_rank.last_link* u_spine.u_rank.entering*
    u_spine.u_queue_credit.*}
set spare_keepouts {channel_west {4.0 92.0 101.2 100.0} channel_east {157.2 92.0 254.4 100.0}}
