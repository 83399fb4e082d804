# ----------------------------------------------------------------------
# config.mk
# ORFS settings of mau_cluster
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------

export DESIGN_NAME     = mau_cluster
export DESIGN_NICKNAME = mau_cluster
export PLATFORM        = asap7
export PLATFORM_DIR    = $(abspath build/platform/asap7_7lm)
export WORK_HOME       = build/flow
export NUM_CORES       = 8

NUM_BLOCKS            ?= 12
export VERILOG_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_TOP_PARAMS = NUM_BLOCKS $(NUM_BLOCKS)
export SDC_FILE        = constraints/mau_cluster.func.sdc
export FLOW_SDC        = $(abspath constraints/mau_cluster.flow.sdc)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT comes first, so flops, clock buffers and taps are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Synthesis maps at SS. The macro has one typical view, read at both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The RTL uses SystemVerilog that Yosys's own reader refuses (packed
# arrays returned from functions), so it is read with slang.
export SYNTH_HDL_FRONTEND    = slang

# Adders are left to ABC with the speed script. The stock adder map
# builds them from FAx1 and HAxp5, which are slow at SS.
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL    = 0

# DONT_USE_CELLS is given on make's command line in flow.mk, because the
# platform overwrites it here.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export CORE_UTIL_TARGET      = 46
# Die of the frozen RTL at 46%, fixed since the freeze (um). Other block
# counts size the die from their area.
export DIE_OUTLINE           ?= $(if $(filter 12,$(NUM_BLOCKS)),324.000 162.000,)
export PRE_FLOORPLAN_TCL     = flow/floorplan.tcl
export POST_FLOORPLAN_TCL    = flow/floorplan.tcl
export TAPCELL_TCL           = flow/tapcell.tcl
export PDN_TCL               = flow/pdn.tcl
export POST_PDN_TCL          = flow/pdn.tcl
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.08
# Soft blockages of this depth (um) below and above every channel, so
# that the wires leaving a channel find its mouth free of cells.
export CHANNEL_MOUTH_KEEPOUT ?= 8.0
# Inclusive placement regions: each pair of blocks beside its macros,
# from UNIT_REGION_SOUTH um below the row to UNIT_REGION_NORTH um above
# it, the request side in the north strip and the result side in the
# south strip (flow/unit_regions.tcl). Off: with them, setup after
# placement was -504 and -742 ps before repair (runs regions and
# regions2), because logic shared by the strips ran back and forth
# between them (run record "Unit regions").
export UNIT_REGIONS          ?= 0
export UNIT_REGION_SOUTH     ?= 12
export UNIT_REGION_NORTH     ?= 10

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Timing-driven placement costs most of the placement run time, in its
# repair_design calls. Without it, the repair after placement took as
# long and global routing overflowed seven times as much.
# Cells cover about a quarter of the core outside the macros. At 0.62
# the placer packed the CRC pipeline to 70% local density, where detailed
# routing stalled.
export PLACE_DENSITY         ?= 0.50
# Timing-driven placement. Its trial repairs stalled on the unbuffered
# scan_en net (7,474 loads), so the net's pins are off it during global
# placement (flow/pre_global_place.tcl). Without it (pass4), global
# routing found 1,117,686 um and -489.4 ps before its repair and took
# 34 minutes; with it (pass4td), 904,902 um, -116.4 ps and 3.5 minutes.
# Global placement takes about 16 minutes instead of 5.
export GPL_TIMING_DRIVEN     ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
# Buffers that timing-driven placement keeps join no region, and the
# placer then pushes them out of the regions, away from their nets. They
# are left to the repair after placement, which the legalizer places
# inside the inclusive regions.
export GPL_KEEP_OVERFLOW     ?= 0
export PRE_GLOBAL_PLACE_TCL  = flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL  = flow/detail_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place.tcl
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 10
# Extraction raised slew on long nets past the limit where the estimates
# met it, so repair_design works to these margins (percent).
export SLEW_MARGIN           = 30
export CAP_MARGIN            = 25

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Port budgets follow the tree, so timing repair after CTS runs in the
# hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = flow/cts.tcl
export POST_CTS_TCL          = flow/cts.tcl

# SLVT BUFx12 throughout. Clock gates are clustered tightly, because the
# stock 168 um clusters made their branch the slowest one, and every other
# branch was then delayed to match it. Branches that detoured around the
# macro row cost 30 ps, so they may cross it and the buffers are legalized.
# Rounds of delay buffers in front of the early port-register leaves,
# and the split of port registers off inner tree buffers. Without the
# split, the rebuild's first round put clkdly_0 (a BUFx2) in front of
# clkbuf_4_10, which drives east port registers and eleven leaf buffers;
# the leaves were then moved up onto clkdly_0's output, and all 132 of
# the 407 port registers that ended over 45.5 ps from the register mean
# hang behind it (up to +130 ps after the tree, +119 ps in the routed
# layout). With the split, and with no leaf moved onto a delay buffer,
# the same placement's tree left 17 over, by at most 46.3 ps.
export PORT_BALANCE_ROUNDS   ?= 2
export PORT_BALANCE_SPLIT    ?= 1
export PORT_BALANCE_REFERENCE ?= mean
# Port leaves later than the register mean by this much (ps) are moved one
# level up the tree
export PORT_LATE_LIMIT       ?= 20

# Leaf clusters of at most 30 um, because 42 clock pins on the stock
# 50 um clusters broke the 60 ps slew limit at TT on their wires.
# A buffer at least every 50 um of tree wire: without it, one upper net
# of the gate tree ran unbuffered over 140 x 90 um, its stage took 155 ps
# at FF on global-route parasitics against 52 ps on placement
# estimates, and global routing met 6,292 hold misses down to -108 ps on
# scan inputs between gated branches (run pass4td). With it (pass5),
# 5,501 down to -68.5 ps, and setup -85.8 ps before the repair instead of
# -116.4 ps.
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets \
                               -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
                               -buf_list BUFx12_ASAP7_75t_SL -no_obstruction_aware \
                               -macro_clustering_size 8 -macro_clustering_max_diameter 40 \
                               -distance_between_buffers 50

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = flow/route.tcl
# Repair margins after global routing (ps), set by flow/route.tcl
export GRT_SETUP_MARGIN      ?= 55
export GRT_HOLD_MARGIN       ?= 20
# Cap of the hold repair after global routing, percent of the instances
export GRT_HOLD_BUFFER_PERCENT ?= 3

# The kit's technology LEF has no antenna rules, so the repair passes
# after global and detailed routing find nothing and are skipped.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = flow/final.tcl
