# Scan flop swap

source [file dirname [info script]]/common.tcl
open_stage pdn
set block [ord::get_db_block]
set database [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# Swap every DFFHQN for the SDFH of the same drive and flavor
# SDFH has only QN, like DFFHQN, so no output changes polarity. Until the
# chains are stitched, SI takes the flop's own D net, which keeps the flop's
# function the same for either value of scan_en.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    # Record the connections, then replace the instance under its own name
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped to SDFH"
dict for {master count} $kept {
    puts "scan swap: kept $count $master"
}
if {$swapped == 0} {
    error "no flop was swapped"
}

# Connect the new cells' supply pins
global_connect

save_stage scan
