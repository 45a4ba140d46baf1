# Scan netlist of the ECO

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir eco eco_common.tcl]

read_lefs
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# Swap every plain flop for the scan flop of its threshold, as the frozen flow did at its scanswap stage
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> threshold]} continue
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$threshold] ${name}_scan]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "flow: $swapped flops swapped for scan flops"

# Stitch the frozen chains in their frozen order
# A flop of the frozen chains that the ECO removed is left out of its chain. The new flops stay off the chains
# here, and the ECO stage joins each one to a chain beside its nearest neighbour on its clock net once it is
# placed.
set chains [read_chains $::env(ECO_FROZEN_CHAINS)]
set chained [dict create]
set removed {}
dict for {chain record} $chains {
    lassign $record scan_in scan_out members
    set previous [port_net $scan_in]
    set kept 0
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net [$inst findITerm QN]]
        dict set chained $name 1
        incr kept
    }
    drive_port $scan_out $previous
    puts "flow: chain $chain from $scan_in to $scan_out keeps $kept of [llength $members] frozen flops"
}

# Report the flops that no frozen chain holds
set unchained [lmap inst [scan_flops {}] { expr {[dict exists $chained [$inst getName]] ? [continue] : [$inst getName]} }]
puts "flow: [llength $removed] frozen flops removed, [llength $unchained] new flops to stitch after placement"
foreach name $removed { puts "flow: removed flop $name" }
foreach name $unchained { puts "flow: new flop $name" }

# Write the scan netlist
file mkdir [file join $build_dir netlist]
write_verilog [stage_file netlist v]
puts "flow: wrote [stage_file netlist v]"
exit
