# ----------------------------------------------------------------------
# cell_places.tcl
# Places and output fan-out of instances by name pattern
# ----------------------------------------------------------------------

# Run in openroad: PLACES_ODB is the database, PLACES_PATTERNS a file of
# glob patterns on instance names, one a line. Prints one line an
# instance: pattern, name, master, x and y of its origin (um), and per
# output net the net name, its sink count and its bounding box (um).

read_db $::env(PLACES_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { format %.2f [expr {$value / $::scale}] }

set input [open $::env(PLACES_PATTERNS)]
set patterns [split [string trim [read $input]] \n]
close $input

# The database keeps the brackets of flattened names escaped.
set names {}
foreach instance [$block getInsts] {
    dict set names [string map {\\ {}} [$instance getName]] $instance
}

foreach pattern $patterns {
    foreach {name instance} [dict filter $names key $pattern] {
        lassign [$instance getLocation] x y
        set fields [list $pattern $name [[$instance getMaster] getName] [um $x] [um $y]]
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set xs {}
            set ys {}
            foreach sink [$net getITerms] {
                lassign [[$sink getInst] getLocation] sink_x sink_y
                lappend xs $sink_x
                lappend ys $sink_y
            }
            lappend fields [string map {\\ {}} [$net getName]] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] \
                [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
                [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]]
        }
        puts [join $fields \t]
    }
}

# Routed length of listed nets
if {[info exists ::env(PLACES_NETS)]} {
    set input [open $::env(PLACES_NETS)]
    foreach name [split [string trim [read $input]] \n] {
        report_wire_length -net $name -detailed_route
    }
    close $input
}
