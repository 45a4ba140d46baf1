# Scan stitching

source [file join [file dirname [info script]] flow.tcl]
source [file join $flow_dir common scan.tcl]
open_stage spares

# Chains of this level's own flops
stitch_chains [scan_flops $scan_exclude] $scan_chain_ports $scan_ports_side [stage_reports scanstitch]/chains.rpt

# Chains through the hardened blocks
if {[info exists block_chains]} {
    stitch_blocks $plane_master $block_chains plane_index [stage_reports scanstitch]/chains.rpt
}

estimate_parasitics -placement
report_stage scanstitch
save_stage scanstitch
exit
