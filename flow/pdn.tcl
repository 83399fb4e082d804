# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of mau_cluster on M1 to M7
# ----------------------------------------------------------------------

# ORFS sources this file as PDN_TCL before pdngen and as POST_PDN_TCL
# after it. The supply pins are cut from the built M7 straps.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vdd   [$block findNet VDD]

if {$vdd ne "NULL" && [llength [$vdd getSWires]] > 0} {

    # ------------------------------------------------------------------
    # Supply pins at the M7 strap ends
    # ------------------------------------------------------------------

    # The grid is fed only where its M7 straps meet the north and south
    # die edges.
    set die      [$block getDieArea]
    set m7       [[[ord::get_db] getTech] findLayer M7]
    set pin_long [expr {round(1.0 * $dbu)}]
    foreach net_name {VDD VSS} {
        set net   [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
        set ends 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $m7 || [$wire isVia]} continue
                if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} continue
                foreach {low high} [list [$die yMin] [expr {[$die yMin] + $pin_long}] \
                                        [expr {[$die yMax] - $pin_long}] [$die yMax]] {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $m7 [$wire xMin] $low [$wire xMax] $high
                    $bpin setPlacementStatus FIRM
                    incr ends
                }
            }
        }
        puts "pdn: $net_name has $ends pins at M7 strap ends"
        if {$ends == 0} {
            utl::error FLW 801 "pdn: no M7 strap of $net_name reaches both die edges"
        }
    }
    return
}

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Sized for 65 mW at the typical corner (93 mA a rail), with each rail
# held to 1.5% (10.5 mV) on M7 and 1.5% below it. M7 straps of 0.544 um
# at a 1.984 um pitch give each net 160 straps, 87 um of the 319 um core
# width. M6 only bridges M7 to M5 over a strap pitch, and M5 carries the
# rail current of the rows to the via stacks.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 1.984 -offset 0.5 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macro row carries 24 mW in the middle of the die, where the M7
# drop is largest, so M6 runs at 4.32 um over each macro. It is kept
# that sparse because M6 is the only horizontal layer over the macros,
# and global routing overflowed there with straps at 2.16 um. M5 meets
# the macros' M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
    -grid_over_boundary -halo {1.0 1.08 1.0 1.08}

add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
