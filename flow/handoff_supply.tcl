source [file dirname [info script]]/common.tcl

set step $::env(READBACK_STEP)
set report [open $::env(READBACK_OUT) w]

# VIEWS
read_layouts
read_verilog $::env(READBACK_NETLIST)
link_design $top
set block [ord::get_db_block]

# PORTS
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $report [format "port %s %s %s" [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

# INSTANCES
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    puts $report [format "instance %s %s %s" [$inst getName] [$master getName] [$master getType]]
}
dict for {name master} $masters {
    set pins {POWER {} GROUND {}}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { dict lappend pins [$mterm getSigType] [$mterm getName] }
    }
    set power [expr {[llength [dict get $pins POWER]] ? [join [dict get $pins POWER] ,] : "-"}]
    set ground [expr {[llength [dict get $pins GROUND]] ? [join [dict get $pins GROUND] ,] : "-"}]
    puts $report "master $name $power $ground"
}

# SUPPLY PINS
# Each supply pin of a master, as its LEF marks it, with the net that the netlist puts on it. The counts go by pin and
# net, and only the pins on any other net, or on none, are listed one by one. The plain netlist is read for its
# instances alone.
if {$step eq "supply"} {
    set tally [dict create]
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            set use [$mterm getSigType]
            if {$use ni {POWER GROUND}} continue
            set net [$term getNet]
            set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            dict incr tally "$use [$mterm getName] $name"
            if {($use eq "POWER" && $name ne "VDD") || ($use eq "GROUND" && $name ne "VSS")} {
                puts $report [format "fault %s %s %s %s" [$inst getName] [$mterm getName] $use $name]
            }
        }
    }
    dict for {key count} $tally {
        puts $report "supply $key $count"
    }

    # A signal pin on VDD or VSS would be a tie-off without a tie cell.
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                puts $report [format "stray %s %s %s" $name [[$term getInst] getName] [[$term getMTerm] getName]]
            }
        }
    }
}
close $report
