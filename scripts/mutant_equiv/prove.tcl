# --------------------------------------------------------------------
# prove.tcl
# Induction proof that the mutant changes no port
# --------------------------------------------------------------------

source [file join [file dirname [info script]] read_pair.tcl]

set induction $::env(EQUIV_INDUCTION)

# Base case over the induction window. Every signal that the two copies
# share by name is compared, not only the ports, because the induction
# step below assumes all of them equal over its window.
equiv_make -make_assert gold gate base
opt -fast base
sat -tempinduct -tempinduct-baseonly -maxsteps $induction -prove-asserts -set-init-zero \
    -set clk 0 -set scan_en 0 -set-at 1 rst 1 -verify base

# Induction step, with clk and scan_en left free
delete base
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq $induction
equiv_induct -seq $induction
equiv_status -assert
