source [file dirname [info script]]/common.tcl
open_stage 2_4_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flip-flops to scan cells
# DFFHQN and SDFH share CLK, D and QN, so the functional netlist keeps its polarity. The scan
# path runs SI to QN and inverts at every flop, which the chain flush must allow for.
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "scan_swap: $name has no scan twin" }
        set inst_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
        error "scan_swap: [$inst getName] ($name) is a register without a scan twin"
    }
}
puts "scan_swap: $swapped flip-flops swapped"

# The RTL ties scan_out low. Free the ports now, so that port buffering leaves them alone
# until scan_stitch.tcl drives them from the chains.
for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    $port disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    $port connect [odb::dbNet_create $block "scan_out_$chain"]
}

write_db $build/2_5_scan_swap.odb
