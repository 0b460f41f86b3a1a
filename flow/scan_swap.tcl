source flow/setup.tcl

read_db $flow_dir/3_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap
# The kit's scan flops are the plain flops' twins with a scan mux in front,
# SDFH for DFFHQN and SDFL for DFFLQN, with the same drive and QN only. A
# flop is rebuilt in place under its own name, since odb swaps masters only
# between cells with the same pins. The flops with an asynchronous clear
# (reset synchronizer stages, TAP state and instruction) have no twin and
# stay off the chains. Until the chains are stitched in placement order,
# each scan input reads the flop's own D, which leaves its logic unchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
        if {[$master isSequential] && ![$master isBlock]} {
            incr kept
        }
        continue
    }
    set twin [$db findMaster SDF$edge${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
global_connect
check_supplies

set report [open $flow_dir/reports/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "other sequential cells $kept"
close $report

save_stage 4_scan
