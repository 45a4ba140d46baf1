# Stand-alone constraints of a routed level

source [file join [file dirname [info script]] .. flow common flow.tcl]
set final $::env(SDC_FINAL)
set written $::env(SDC_OUT)
set mode $::env(SIGNOFF_MODE)
set reading [expr {[info exists ::env(SDC_CHECK)] ? "written" : "original"}]

# Read the routed level at one corner
read_libraries
read_db [file join $final $level.odb]

# Read the level's constraints behind the built tree, or the file that they gave
if {$reading eq "written"} {
    read_sdc $written
} else {
    set ::clock_tree_built 1
    read_sdc $sdc_file
}
read_spef [file join $final $level.spef]
puts [format "sdc: %s %s constraints at %s, worst setup %.3f ps, worst hold %.3f ps" $mode $reading $corner \
    [worst_slack -max] [worst_slack -min]]

# Write the constraints with every value resolved
if {$reading eq "original"} {
    write_sdc $written
    puts "sdc: wrote $written"
}
exit
