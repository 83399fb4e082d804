# --------------------------------------------------------------------
# floorplan_m9.mk
# Flow settings that route signals up to M9
# --------------------------------------------------------------------

NUM_BLOCKS              ?= 12
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
