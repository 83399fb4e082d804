# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------

# One session writes one kind of view. With several corners loaded, the
# fast timing model got the slow clock-to-output, so each corner has a
# session of its own. Each mode's SDC is read alone too, because OpenSTA
# cannot replace an input delay that has a reference pin.

source $::env(SCRIPTS_DIR)/util.tcl

set step    $::env(VIEW_STEP)
set odb     $::env(VIEW_ODB)
set out     $::env(VIEW_DIR)
set design  $::env(DESIGN_NAME)
file mkdir $out

set library_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

# The SDC of a mode sets every port delay from the register nearest the
# mean clock arrival. It is read with the routed parasitics of all three
# corners, which the corner steps write first, so that the register it
# names is nearest the mean at every corner and not only at SS without
# wires.
if {$step in {func shift}} {
    define_corners {*}[dict keys $library_lists]
    dict for {corner list} $library_lists {
        foreach library [concat $::env($list) $::env(ADDITIONAL_LIBS)] {
            read_liberty -corner $corner $library
        }
    }
    read_db $odb
    dict for {corner list} $library_lists {
        read_spef -corner $corner $out/${design}_$corner.spef
    }
} else {
    set corner [expr {[dict exists $library_lists $step] ? $step : "SS"}]
    foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_db $odb
}
set ::clock_tree_built 1

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
    exit
}

# ----------------------------------------------------------------------
# Constraints per mode
# ----------------------------------------------------------------------

if {$step in {func shift}} {
    read_sdc constraints/$design.$step.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/$design.$step.sdc
    exit
}

# ----------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, the
# clock's too, so the model is written from a copy of the functional SDC
# without set_driving_cell.
set model_sdc $::env(OBJECTS_DIR)/$design.func.model.sdc
file mkdir [file dirname $model_sdc]
set source [open constraints/$design.func.sdc]
set copy   [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The kit ships one set of extraction rules, so the three corners share
# the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
file delete -force $design.totCap
read_spef $out/${design}_$corner.spef

set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# write_timing_model gives the cell the sum of its instances' areas and
# writes the supply ports as data inputs. The stage reads a block's area
# as its footprint and skips supplies in timing, so the die area replaces
# the area and VDD and VSS become pg pins.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / ($micron * $micron)}]]

set handle [open $model]
set text [read $handle]
close $handle

if {![regsub {(\n\s*area\s*:\s*)[0-9.]+} $text "\\1$footprint" text]} {
    error "views: no cell area in $model"
}
if {![regsub {(\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;)} $text \
        "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0);" text]} {
    error "views: no nominal voltage in $model"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "\n(\\s*)pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
    set pg_pin "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
    if {![regsub $pin $text $pg_pin text]} {
        error "views: no pin $net in $model"
    }
}

set handle [open $model w]
puts -nonewline $handle $text
close $handle
