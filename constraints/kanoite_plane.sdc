# Kanoite-SPR plane partition constraints

# Sign-off sets SIGNOFF_MODE to func or shift. Synthesis and layout read this file without it and get the
# functional clock with scan_en left free, so that the shift paths get hold repair too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift layout}} { error "kanoite_plane.sdc: no mode $mode" }

# Clock
# The functional period is 888.8 ps (1.125 GHz). A build of the 1.2 GHz speed grade names its period, 833.3 ps,
# in KANOITE_PERIOD: the sign-off configuration sets it as a mode variable, the flow in the environment.
set func_period 888.8
if {[info exists ::env(KANOITE_PERIOD)]} { set func_period $::env(KANOITE_PERIOD) }
if {[info exists ::KANOITE_PERIOD]} { set func_period $::KANOITE_PERIOD }
if {$func_period ni {888.8 833.3}} { error "kanoite_plane.sdc: no speed grade of $func_period ps" }
set period [expr {$mode eq "shift" ? 5000.0 : $func_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [get_clocks clk] }

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they get 10% in place of 5%.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Scan enable
# scan_en is 0 in functional mode and 1 in shift mode, as the test program drives it.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every spine-plane wire has a register at both ends, and the spine side takes 55% of the cycle.
set spine_share 0.55

# The link pins face the die edge across the top's 4 um band. The top's port buffer there (BUFx2 at SS into
# 5 fF, 45 ps in its Liberty table) and up to 12 um of wire (2 fF, under 5 ps) come on top of the die budget.
set link_wire 50.0

set spine_inputs [get_ports {rst_n scan_en scan_in[*] lkp_valid lkp_dest[*] gnt_valid gnt_hit gnt_link[*]
                             gnt_halve cel_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set spine_outputs [get_ports {scan_out[*] lkp_counts[*] lkp_reach[*] que_free[*] cfg_ack cfg_rdata[*]}]
set credits [get_ports {link_credit[*]}]
set links [get_ports {link_valid[*] link_sop[*] link_data[*]}]

if {$mode eq "shift"} {
    set link_in [expr {2000.0 + $link_wire}]
    set link_out [expr {2000.0 + $link_wire}]
} else {
    set link_in [expr {445.0 + $link_wire}]
    set link_out [expr {480.0 + $link_wire}]
}

# Least delay from the spine's registers
# Every spine input but the test inputs comes from a spine register beside the band. Those registers are
# SDFHx1 RVT flops, which the layout never resizes or swaps, so their least clock-to-output at FF is that of
# the Liberty table at its least clock slew and at the lightest plane pin with no wire, 31.2 ps after the early
# derate. Less the 30 ps that the top's tree allows between the spine's registers and a plane's, the least delay
# is 1.0 ps at both periods. A check on the routed top holds every such register to 31.0 ps. The test inputs
# come from the die's pins and keep 0.
set spine_least 1.0
set spine_registered [get_ports {rst_n lkp_valid lkp_dest[*] gnt_valid gnt_hit gnt_link[*] gnt_halve cel_data[*]
                                 cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set spine_test [get_ports {scan_en scan_in[*]}]

# Spine interface
set_input_delay {*}$outside -max [expr {$spine_share * $period}] $spine_inputs
set_input_delay {*}$outside -min $spine_least $spine_registered
set_input_delay {*}$outside -min 0 $spine_test
set_output_delay {*}$outside -max [expr {$spine_share * $period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Fabric links
set_input_delay {*}$outside -max $link_in $credits
set_input_delay {*}$outside -min 0 $credits
set_output_delay {*}$outside -max $link_out $links
set_output_delay {*}$outside -min 0 $links
