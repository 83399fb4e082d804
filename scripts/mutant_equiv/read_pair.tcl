# --------------------------------------------------------------------
# read_pair.tcl
# Original and mutant module, flattened for proof
# --------------------------------------------------------------------

yosys -import

set top     $::env(EQUIV_TOP)
set sources $::env(EQUIV_SOURCES)
set mutant  $::env(EQUIV_MUTANT)

# The kit's clock gate is read as the project's latch model, so that
# formalff can find the gate and move its enable onto the flip-flops.
# async2sync then keeps the remaining enable latch as a flop and a
# multiplexer that is transparent while clk is low.
proc read_side {module files} {
    read_verilog model/icg_cell.v
    read_slang --top $module -j 1 --ignore-assertions {*}$files
    hierarchy -top $module
    yosys proc
    flatten
    opt_clean
    formalff -declockgate
    async2sync
    hierarchy -top $module
    opt_clean
}

# original
read_side $top $sources
yosys rename $top gold
design -stash original

# mutant, in place of the original file
set mutant_sources [lmap file $sources {expr {[file tail $file] eq "$top.sv" ? $mutant : $file}}]
read_side ${top}_mutant $mutant_sources
yosys rename ${top}_mutant gate
design -copy-from original -as gold gold
