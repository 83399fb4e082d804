# ----------------------------------------------------------------------
# picture_routed.tcl
# Picture of the routed design
# ----------------------------------------------------------------------

read_db $::env(PICTURE_ODB)

# The supply straps cover over half of M7, so supply nets are hidden and
# the signal and clock wiring shows over the cells and macros.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_FILE)
