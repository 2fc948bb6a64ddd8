# Hold buffers by path class

source [file dirname [file normalize [info script]]]/../flow/common.tcl
set database_file [file normalize $::env(HOLD_ODB)]
read_physical
read_db $database_file
set block [ord::get_db_block]

# Find the pin that a chain of hold buffers ends on
proc chain_end {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        if {[llength $loads] != 1} {
            return "fanout"
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {![string match hold* [$next getName]]} {
            return $load
        }
        set inst $next
    }
    return long
}

# Class each chain by the pin where it ends
set classes [dict create]
set buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set end [chain_end $inst]
    if {$end in {port fanout long}} {
        set class [dict get {port "output port" fanout "several loads" long "chain over 64"} $end]
    } else {
        set master [[$end getInst] getMaster]
        set pin [[$end getMTerm] getName]
        if {[$master isBlock]} {
            set class "macro input"
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            set class "scan hop (SI)"
        } elseif {[string match DLL* [$master getName]]} {
            set class "lockup latch"
        } elseif {[$master isSequential] && $pin eq "D"} {
            set class "register data (D)"
        } elseif {[$master isSequential]} {
            set class "register ($pin)"
        } else {
            set class "logic input"
        }
    }
    dict incr classes $class
}
puts "hold_buffers: $database_file"
dict for {class count} $classes {
    puts [format "hold_buffers: %-24s %6d" $class $count]
}
puts "hold_buffers: $buffers hold buffers in all"
