# Kanoite-SPR top-level constraints

# Sign-off sets SIGNOFF_MODE to func or shift. Synthesis and layout read this file without it and get the
# functional clock with scan_en left free, so that the shift paths get hold repair too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift layout}} { error "kanoite_spr.sdc: no mode $mode" }

# Clock
# The functional period is 888.8 ps (1.125 GHz). A build of the 1.2 GHz speed grade names its period, 833.3 ps,
# in KANOITE_PERIOD: the sign-off configuration sets it as a mode variable, the flow in the environment.
set func_period 888.8
if {[info exists ::env(KANOITE_PERIOD)]} { set func_period $::env(KANOITE_PERIOD) }
if {[info exists ::KANOITE_PERIOD]} { set func_period $::KANOITE_PERIOD }
if {$func_period ni {888.8 833.3}} { error "kanoite_spr.sdc: no speed grade of $func_period ps" }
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

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ingress [get_ports {in_valid in_data[*]}]
set response_ready [get_ports rsp_ready]
set credits [get_ports {link_credit[*]}]
set test_inputs [get_ports {scan_en scan_in[*]}]
set ingress_ready [get_ports in_ready]
set responses [get_ports {rsp_valid rsp_data[*]}]
set links [get_ports {link_valid[*] link_sop[*] link_data[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    # Shift mode, every port
    foreach ports [list $ingress $response_ready $credits $test_inputs] {
        set_input_delay {*}$outside -max 2000 $ports
        set_input_delay {*}$outside -min 0 $ports
    }
    foreach ports [list $ingress_ready $responses $links $test_outputs] {
        set_output_delay {*}$outside -max 2000 $ports
        set_output_delay {*}$outside -min 0 $ports
    }
} else {
    # Ingress from the traffic manager
    set_input_delay {*}$outside -max 355 $ingress
    set_input_delay {*}$outside -min 0 $ingress
    set_output_delay {*}$outside -max 400 $ingress_ready
    set_output_delay {*}$outside -min 0 $ingress_ready

    # Configuration responses
    set_output_delay {*}$outside -max 400 $responses
    set_output_delay {*}$outside -min 0 $responses
    set_input_delay {*}$outside -max 355 $response_ready
    set_input_delay {*}$outside -min 0 $response_ready

    # Fabric links
    set_output_delay {*}$outside -max 480 $links
    set_output_delay {*}$outside -min 0 $links
    set_input_delay {*}$outside -max 445 $credits
    set_input_delay {*}$outside -min 0 $credits

    # Scan ports
    set_input_delay {*}$outside -max 355 $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max 400 $test_outputs
    set_output_delay {*}$outside -min 0 $test_outputs
}

# Reset
# rst_n is asynchronous and goes only to the two-stage synchronizer. Its wires and buffers are bounded to one
# functional cycle from the pin, without the clock tree, and its hold check is dropped because the synchronizer
# takes the release at either edge.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
