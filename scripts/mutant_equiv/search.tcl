# --------------------------------------------------------------------
# search.tcl
# Shortest port difference of the mutant
# --------------------------------------------------------------------

source [file join [file dirname [info script]] read_pair.tcl]

set work  $::env(EQUIV_WORK)
set depth $::env(EQUIV_DEPTH)

set shown {}
foreach name $::env(EQUIV_SHOW) {
    lappend shown -show gold.$name -show gate.$name
}

# port miter
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast

# Both copies start from zeros with rst high in the first cycle, and
# scan_en stays low, as in every functional run of the bench.
sat -tempinduct -tempinduct-baseonly -maxsteps $depth -prove-asserts -set-init-zero \
    -set in_clk 0 -set in_scan_en 0 -set-at 1 in_rst 1 -show-inputs -show-regs {*}$shown -dump_vcd $work/trace.vcd miter
