# ----------------------------------------------------------------------
# check_gp.tcl
# Constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc failed_lines {text pattern} {
    return [lmap line [split $text "\n"] {
        if {![regexp $pattern $line]} continue
        string trim $line
    }]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A name that matches nothing is only a warning to the timer, so every
# STA message while the SDC is read counts as a failure.
utl::teeStringBegin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend failures "sdc: $message"
}
set messages [utl::teeStringEnd]
foreach line [failed_lines $messages {\[(WARNING|ERROR) STA-[0-9]+\]}] {
    lappend failures "sdc: $line"
}

# check_setup lists an asynchronous input and its first register as
# unconstrained, although set_max_delay bounds them. Such an item passes
# when a timed path starts or ends at it.
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set listed {}
set heading ""
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        dict set listed $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend listed $heading $name
    } else {
        set heading ""
    }
}
dict for {heading names} $listed {
    if {[llength $names] == 0} {
        lappend failures "check_setup: $heading"
    }
    foreach name $names {
        if {[string match "*missing set_input_delay*" $heading]} {
            set port [get_ports -quiet $name]
            if {$port ne "" && [llength [find_timing_paths -from $port]] > 0} continue
        } elseif {[string match "*unconstrained endpoints*" $heading]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [llength [find_timing_paths -to $pin]] > 0} continue
        }
        lappend failures "check_setup: $heading $name"
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro: $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro: $name is rotated ([$inst getOrient])"
    }
}

# A macro may touch the halo of its neighbour, not enter it.
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] - $halo_x < [$b xMax] && [$b xMin] < [$a xMax] + $halo_x
            && [$a yMin] - $halo_y < [$b yMax] && [$b yMin] < [$a yMax] + $halo_y} {
            lappend failures "macro: [[lindex $macros $first] getName] and\
                [[lindex $macros $second] getName] overlap with halo"
        }
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open
        }
    }
}
if {$open > 10} {
    lappend failures "supply: [expr {$open - 10}] more supply pins are not connected"
}

foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        lappend failures "supply: no net $net_name"
    } elseif {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "supply: $net_name grid: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

file delete -force $::env(CHECK_STAMP)
if {[llength $failures] > 0} {
    puts "check_gp: [llength $failures] failures"
    foreach failure [lrange $failures 0 29] {
        puts "  $failure"
    }
    puts "check_gp: FAIL"
    exit 1
}
puts "check_gp: [llength $macros] macros, constraints and supplies pass"
set stream [open $::env(CHECK_STAMP) w]
puts $stream "pass"
close $stream
