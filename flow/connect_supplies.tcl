# ----------------------------------------------------------------------
# connect_supplies.tcl
# Supply pins of dont-touch cells on a routed database
# ----------------------------------------------------------------------

read_db $::env(SUPPLY_ODB_IN)
set block [ord::get_db_block]

proc open_supply_pins {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    return $open
}
utl::info FLW 952 "supplies: [open_supply_pins $block] supply pins on no net before"

# global_connect skips dont-touch cells (ODB-0383): release them for it
set fixed {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    lappend fixed $inst
}
global_connect
foreach inst $fixed {
    $inst setDoNotTouch 1
}

set open [open_supply_pins $block]
utl::info FLW 950 "supplies: [llength $fixed] dont-touch cells released for global_connect, $open supply pins on no net"
if {$open > 0} {
    utl::error FLW 951 "supplies: $open supply pins on no net"
}

write_db $::env(SUPPLY_ODB_OUT)
