# ----------------------------------------------------------------------
# report_place.tcl
# Slack by stage, instances and Vt share after placement
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(REPORT_FILE)
file delete -force $report_file

# Stage endpoints by register name
set stages {
    "P1 west registers"         {to   {u_ingress.key1* u_ingress.profile1* u_ingress.sidx1* u_ingress.operand1* u_ingress.valid1*}}
    "P2 CRC"                    {to   {u_ingress.crc_a* u_ingress.crc_b*}}
    "P3 insertion and request"  {to   {g_block*.u_block.req_* g_block*.u_block.state_read* u_ingress.exec3*
                                       u_ingress.g_channel*.key3* g_salu*.u_salu.address3*
                                       g_salu*.u_salu.valid3* g_salu*.u_salu.op3* g_salu*.u_salu.operand3*}}
    "M4 macro request"          {to   {g_block*.u_block.u_sram.u_macro}}
    "P5 read register"          {to   {g_block*.u_block.read_word*}}
    "P6 compare and ALU read"   {to   {g_block*.u_block.hit* g_block*.u_block.pointer* g_salu*.u_salu.old* g_salu*.u_salu.word6*}}
    "P7 hit select and ALU"     {to   {u_hit_select.* g_salu*.u_salu.write_word* g_salu*.u_salu.stateful*}}
    "P8 action request"         {to   {g_block*.u_block.acc_*}}
    "P11 merge and east regs"   {to   {u_egress.e_*}}
    "West inputs"               {from {w_*}}
    "East outputs"              {to   {e_*}}
}

proc stage_pins {direction patterns} {
    set pins {}
    foreach pattern $patterns {
        if {[string match {[we]_\*} $pattern]} {
            lappend pins {*}[get_ports -quiet $pattern]
        } elseif {[string match *u_macro $pattern]} {
            lappend pins {*}[get_pins -quiet $pattern/*]
        } else {
            lappend pins {*}[get_pins -quiet $pattern/D]
        }
    }
    return $pins
}

# Instances
# Taps, fill and decap are left out of the count and of the Vt share.
set stream [open $report_file w]
set counts {}
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        dict incr counts macro
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts physical
        continue
    }
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour
    dict incr counts $flavour
    dict incr counts cells
    if {[string match SDFH* $name]} {
        dict incr counts scan
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $stream [format "instances %d cells + %d macros = %d, scan flops %d, taps and fill %d" \
    [dict get $counts cells] [dict get $counts macro] [expr {[dict get $counts cells] + [dict get $counts macro]}] \
    [dict get $counts scan] [dict get $counts physical]]
foreach flavour {L R SL} {
    puts $stream [format "  %-3s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / ([dict get $counts cells] + [dict get $counts macro])}]]
}
puts $stream [format "cell area %.1f um2, utilization %.1f%% (cells and macros over the core)" $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $stream ""

# Slack
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $stream [format "corner %-5s setup WNS %8.2f ps  TNS %10.2f ps  hold WNS %8.2f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $stream ""
puts $stream [format "%-26s %9s  %s" stage "slack/ps" "startpoint -> endpoint"]
foreach {stage rule} $stages {
    lassign $rule direction patterns
    set pins [stage_pins $direction $patterns]
    if {[llength $pins] == 0} {
        puts $stream [format "%-26s %9s  %s" $stage - "no pins match"]
        continue
    }
    set paths [find_timing_paths -$direction $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $stream [format "%-26s %9s  %s" $stage - "no timed path"]
        continue
    }
    set path [lindex $paths 0]
    puts $stream [format "%-26s %9.2f  %s -> %s" $stage [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream

# Worst path of each stage in full
foreach {stage rule} $stages {
    lassign $rule direction patterns
    set pins [stage_pins $direction $patterns]
    if {[llength $pins] == 0} continue
    set detail [file rootname $report_file]_paths.rpt
    if {$stage eq [lindex $stages 0]} {
        file delete -force $detail
    }
    report_checks -$direction $pins -path_delay max -group_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $detail
}

puts [exec cat $report_file]
