set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]
set_thread_count 2

# VIEWS
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(CHECK_SRAM_CORNER).lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts $report "parasitics $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts $report "parasitics estimated from placement"
}

proc arrivals {pin} {
    format "%.4f %.4f %.4f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise]
}

proc clock_pin {inst} {
    foreach name {CLK GCLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} { return $pin }
    }
    return {}
}

# CLOCK ROOTS
# A port that drives many sinks directly has no tree yet.
foreach clock {clk ring_clk} {
    set port [get_ports -quiet $clock]
    if {![llength $port]} continue
    set net [get_nets -quiet -of_objects $port]
    set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts $report "root $clock $sinks"
}

# SRAM CLOCK PINS AND THEIR DOUT REGISTERS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $srams} continue
    set name [$inst getName]
    foreach side {A B} {
        set pin [get_pins -quiet $name/${side}_CLK]
        if {![llength $pin]} continue
        puts $report "sram $name ${side}_CLK [arrivals $pin]"
    }
    foreach term [$inst getITerms] {
        if {![string match *_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set reader [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$reader getMaster] getName]]} continue
            set clock [get_pins [$reader getName]/CLK]
            puts $report "dout $name [$reader getName] [arrivals $clock]"
        }
    }
}

# PORT REGISTERS
set skip {clk ring_clk rst_n ring_rst_n scan_en test_mode}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {[regsub {\[.*} $port_name ""] in $skip || [string match scan_* $port_name]} continue
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        set inst [get_cells -quiet -of_objects $end]
        if {![llength $inst]} continue
        set pin [clock_pin $inst]
        if {![llength $pin]} continue
        puts $report "port $port_name [get_full_name $inst] [arrivals $pin]"
    }
}

# CLOCK PIN SLEW
if {$::env(CHECK_SLEW) ne ""} {
    foreach pin [all_registers -clock_pins] {
        if {[string match *BIST_CLK [get_name $pin]]} continue
        puts $report "slew [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
    }
}

puts $report "done"
close $report
