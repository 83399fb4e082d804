# ----------------------------------------------------------------------
# check_views.tcl
# Hand-off views read back in OpenROAD and OpenSTA
# ----------------------------------------------------------------------

set step    $::env(CHECK_VIEW_STEP)
set views   $::env(VIEW_DIR)
set reports $::env(CHECK_VIEW_REPORTS)
set design  $::env(DESIGN_NAME)
file mkdir $reports

proc fail {message} {
    puts "VIEW CHECK FAIL: $::step: $message"
    exit 1
}

# A view is read with its messages captured, and the first warning or
# error that the read prints fails the check.
proc read_view {label command} {
    if {[catch {tee -variable ::read_output $command} message]} {
        fail "$label: $message"
    }
    foreach line [split $::read_output "\n"] {
        if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
            fail "$label: $line"
        }
    }
}

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

set library_lists {layout WC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $step]} {
    fail "unknown step (layout, SS, TT or FF)"
}
set libraries [concat $::env([dict get $library_lists $step]) $::env(ADDITIONAL_LIBS)]
foreach library $libraries {
    read_liberty $library
}

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

# The abstract is read in every step, because OpenROAD links the model's
# cell only to a LEF master.
read_view "LEF" [list read_lef $views/$design.lef]

if {$step eq "layout"} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$design.lef defines no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "$design is of class [$master getType], not BLOCK"
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [$master getWidth]
    set height [$master getHeight]

    # Supplies enter only at the M7 strap ends on the north and south
    # edges.
    set lef_pins {}
    set supply_ports {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins $name [$mterm getIoType]
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set edge [expr {[$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : ""}]
                if {$layer ne "M7" || $edge eq ""} {
                    fail "$name has a port on $layer at y [expr {[$box yMin] / double($micron)}] um"
                }
            }
            dict incr supply_ports "$name $edge"
        }
    }
    foreach key {"VDD north" "VDD south" "VSS north" "VSS south"} {
        if {![dict exists $supply_ports $key]} {
            fail "no [lindex $key 0] port on the [lindex $key 1] edge"
        }
    }

    read_view "netlist" [list read_verilog $views/$design.v]
    read_view "link" [list link_design $design]
    set block [ord::get_db_block]

    set netlist_pins {}
    foreach bterm [$block getBTerms] {
        dict set netlist_pins [$bterm getName] [$bterm getIoType]
    }
    foreach name [dict keys $lef_pins] {
        if {![dict exists $netlist_pins $name]} {
            fail "LEF pin $name is no port of the netlist"
        }
        if {[dict get $lef_pins $name] ne [dict get $netlist_pins $name]} {
            fail "$name is [dict get $lef_pins $name] in the LEF and [dict get $netlist_pins $name] in the netlist"
        }
    }
    foreach name [dict keys $netlist_pins] {
        if {![dict exists $lef_pins $name]} {
            fail "netlist port $name has no LEF pin"
        }
    }

    set instances [llength [$block getInsts]]
    puts [format "LEF SIZE %.3f BY %.3f um, %d signal pins" \
        [expr {$width / double($micron)}] [expr {$height / double($micron)}] [dict size $lef_pins]]
    dict for {key count} $supply_ports {
        puts "[lindex $key 0] on M7 at the [lindex $key 1] edge: $count ports"
    }
    puts "VIEW CHECK PASS: layout: LEF and netlist agree on [dict size $lef_pins] pins, $instances instances linked"
    exit
}

# ----------------------------------------------------------------------
# Timing model of the corner
# ----------------------------------------------------------------------

set corner $step
read_view "Liberty" [list read_liberty $views/${design}_$corner.lib]
set model [sta::find_liberty ${design}_$corner]
if {$model eq "NULL"} {
    fail "${design}_$corner.lib holds no library ${design}_$corner"
}
set model_cell [$model find_liberty_cell $design]
if {$model_cell eq "NULL"} {
    fail "library ${design}_$corner has no cell $design"
}

# Every data pin carries an arc: a setup check at an input, a clock to
# output arc at an output. The scan enable is constant in the
# functional mode that the model is written from.
set checked {}
foreach arc_set [$model_cell timing_arc_sets] {
    dict set checked [get_full_name [$arc_set to]] [$arc_set role] 1
}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

read_view "netlist" [list read_verilog $views/$design.v]
read_view "link" [list link_design $design]

set clocks {clk_core clk_cfg}
set model_ports {}
foreach port [get_lib_pins ${design}_$corner/$design/*] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
        lappend model_ports [get_full_name $port]
    }
}
set netlist_ports {}
foreach port [get_ports *] {
    lappend netlist_ports [get_full_name $port]
}
foreach name $model_ports {
    if {$name ni $netlist_ports} {
        fail "model pin $name is no port of the netlist"
    }
}
foreach name $netlist_ports {
    if {$name ni $model_ports} {
        fail "netlist port $name is no pin of ${design}_$corner.lib"
    }
}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clocks || $name eq "scan_en"} continue
    if {![dict exists $checked $name setup]} {
        fail "input $name has no setup arc in ${design}_$corner.lib"
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $checked $name "Reg Clk to Q"]} {
        fail "output $name has no clock to output arc in ${design}_$corner.lib"
    }
}

read_view "SPEF" [list read_spef $views/${design}_$corner.spef]

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# One session reads one mode, because the modes' SDCs define the same
# clocks with other periods.
set mode $::env(CHECK_VIEW_MODE)
read_view "$mode SDC" [list read_sdc $views/$design.$mode.sdc]

set report $reports/checks_${mode}_$corner.rpt
report_checks -path_delay min_max -format full_clock_expanded > $report
report_check_types -max_delay -min_delay -format slack_only >> $report

set worst {}
foreach delay {max min} {
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    if {$slack eq ""} {
        fail "$mode: no constrained $delay path"
    }
    lappend worst [format %.1f $slack]
}
puts "$mode at $corner: worst setup slack [lindex $worst 0] ps, hold [lindex $worst 1] ps, $report"

puts "VIEW CHECK PASS: $corner: Liberty, netlist, SPEF and the $mode SDC read without a warning"
