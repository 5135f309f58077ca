set from_stage floorplan
source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# FLOP SWAP
# Every flip-flop of the kit has a scan twin named with a leading s (dfrtp
# to sdfrtp, edfxtp to sedfxtp) that adds SCD and SCE and keeps the other
# pins. The twin takes the flop's name and nets; SCD stays open until the
# chains are stitched after the first placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend missing [$inst getName]
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"
if {[llength $missing] > 0} {
    error "scan_swap: [llength $missing] flip-flops have no scan twin, such as [lrange $missing 0 4]"
}

write_db $build_dir/scan_swap/btag.odb
