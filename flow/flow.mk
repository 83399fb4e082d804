# ----------------------------------------------------------------------
# flow.mk
# Make targets of the physical flow
# ----------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
NUM_BLOCKS    ?= 12
FLOW_VARIANT  ?= $(if $(filter 12,$(NUM_BLOCKS)),base,blocks$(NUM_BLOCKS))
FLOW_RESULTS   = build/flow/results/asap7/mau_cluster/$(FLOW_VARIANT)
FLOW_LOGS      = build/flow/logs/asap7/mau_cluster/$(FLOW_VARIANT)
FLOW_REPORTS   = build/flow/reports/asap7/mau_cluster/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add to it. Synthesis maps every flop to DFFHQx4 otherwise, and that one
# has no scan twin.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_BLOCKS=$(NUM_BLOCKS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: platform synth floorplan gp check-gp selftest-gp place place-gp-legal cts route report-place picture

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

platform:
	python3 flow/make_platform.py --out build/platform/asap7_7lm

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# ORFS follows the stages' own dependencies, so each target is one call.
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

gp: platform
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk check-gp

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

# ----------------------------------------------------------------------
# Global placement, legalized, for CI
# ----------------------------------------------------------------------

LEGAL_ODB = $(FLOW_RESULTS)/3_3_place_legal.odb

place-gp-legal: platform
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=flow/legalize_gp.tcl RUN_LOG_NAME_STEM=3_3_legal \
	    LEGAL_IN_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) LEGAL_OUT_ODB=$(abspath $(LEGAL_ODB))

# ----------------------------------------------------------------------
# Checks after global placement
# ----------------------------------------------------------------------

CHECK_ODB   ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_SDC   ?= constraints/mau_cluster.func.sdc
CHECK_STAMP  = $(FLOW_RESULTS)/3_3_check.pass

check-gp: platform
	rm -f $(CHECK_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/check_gp.tcl RUN_LOG_NAME_STEM=3_3_check \
	    CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(CHECK_SDC) CHECK_STAMP=$(abspath $(CHECK_STAMP))
	test -f $(CHECK_STAMP)

# A misspelt port in the SDC must fail the check.
selftest-gp:
	mkdir -p build/checks
	if $(MAKE) --no-print-directory -f flow/flow.mk check-gp CHECK_SDC=tests/cases/gp_check_bad_port.sdc \
	        CHECK_STAMP=build/checks/gp_bad_port.pass > build/checks/selftest_gp.log 2>&1; then \
	    echo "build/checks/selftest_gp.log: a bad input passed"; exit 1; \
	fi
	grep -H "port 'w_keys\*' not found" build/checks/selftest_gp.log

# ----------------------------------------------------------------------
# Timing by stage, instances and Vt share
# ----------------------------------------------------------------------

REPORT_ODB ?= $(FLOW_RESULTS)/3_place.odb

report-place: platform
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	    REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_FILE=$(abspath $(FLOW_REPORTS))/3_place_stages.rpt

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb

PICTURE_FILE ?= build/flow/mau_cluster_placed.png

picture: platform
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	    PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_FILE=$(abspath $(PICTURE_FILE:.png=_full.png))
	convert $(PICTURE_FILE:.png=_full.png) -filter box -resize 1000x -colors 16 $(PICTURE_FILE)

# ----------------------------------------------------------------------
# Routing, finishing and views
# ----------------------------------------------------------------------

.PHONY: grt final gds views views-only eco clock-report selftest-clock picture-routed connect-supplies

grt: platform
	$(ORFS) grt

final: platform
	$(ORFS) finish

gds: platform
	$(ORFS) gds

# Views
VIEW_ODB   ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS   ?= $(FLOW_RESULTS)/6_final.gds
VIEW_DIR   ?= build/views
VIEW_STEPS  = abstract SS TT FF func shift

# Each view is read back by the tool that a stage owner would use, and
# the first error fails the target.
views: final
	$(MAKE) --no-print-directory -f flow/flow.mk views-only
	$(MAKE) --no-print-directory -f Makefile check-views

# The same steps on the routed database as it stands. Through the views
# target, ORFS would first bring finish up to date and could rebuild the
# whole flow.
views-only: platform
	mkdir -p $(VIEW_DIR)
	for step in $(VIEW_STEPS); do \
	    $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$step VIEW_STEP=$$step \
	        VIEW_ODB=$(abspath $(VIEW_ODB)) VIEW_DIR=$(abspath $(VIEW_DIR)) || exit 1; \
	done
	cp $(VIEW_GDS) $(VIEW_DIR)/mau_cluster.gds

# Clock tree figures
CLOCK_ODB     ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_SDC     ?= constraints/mau_cluster.func.sdc
CLOCK_DIR     ?= build/clock
CLOCK_CORNERS ?= SS TT FF
CLOCK_TARGETS ?=

clock-report: platform
	status=0; for corner in $(CLOCK_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=7_clock_$$corner \
	        CLOCK_CORNER=$$corner CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	        CLOCK_SDC=$(abspath $(CLOCK_SDC)) CLOCK_TARGETS=$(if $(CLOCK_TARGETS),$(abspath $(CLOCK_TARGETS))) \
	        CLOCK_REPORT=$(abspath $(CLOCK_DIR))/clock_$$corner.rpt || status=1; \
	done; exit $$status

# A target of 1 ps must fail.
selftest-clock:
	mkdir -p build/checks
	if $(MAKE) --no-print-directory -f flow/flow.mk clock-report CLOCK_CORNERS=SS \
	        CLOCK_TARGETS=tests/cases/clock_targets_1ps.tcl CLOCK_DIR=build/checks/clock_1ps \
	        > build/checks/selftest_clock.log 2>&1; then \
	    echo "build/checks/selftest_clock.log: a bad input passed"; exit 1; \
	fi
	grep -H "FAIL insertion" build/checks/clock_1ps/clock_SS.rpt

# ECO on the routed database, written as a flow variant of its own.
# Times in ps: clock slew over which sinks get a buffer of their own, the
# band around the mean clock arrival that port registers are brought
# into, the largest subtree whose delay buffer may be bypassed, and the
# repair margins. ECO_CLOCK_CLUSTER (um) groups a net's slow clock sinks
# by place, one buffer a group.
ECO_VARIANT      ?= $(FLOW_VARIANT)_eco
ECO_ODB          ?= $(FLOW_RESULTS)/6_final.odb
ECO_SPEF         ?= $(FLOW_RESULTS)/6_final.spef
ECO_CLOCK_SLEW   ?= 50
ECO_CLOCK_CLUSTER ?= 15
ECO_PORT_TARGET  ?= 20
ECO_PORT_FLOOR   ?= 35
ECO_BYPASS_SINKS ?= 200
ECO_REHANG_DELAY ?= 20
ECO_REHANG       ?= 0
ECO_ROUTE        ?= all
ECO_GLOBAL_ROUTE ?= new
ECO_ROUTE_FIRST_ITER ?= 3
ECO_ROUTE_LAST_ITER  ?= 64
ECO_CLOCK_EDITS  ?= 1
ECO_CLOCK_CLONE  ?= 0
ECO_CLOCK_WIRE   ?= 20
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN  ?= 10
ECO_HOLD_ROUNDS  ?= 6
ECO_HOLD_SLOW_SETUP ?= 150

# The variant starts with the netlist of synthesis, which sign-off reads,
# and the chain list, which the scan shift simulation reads.
eco: platform
	mkdir -p build/flow/results/asap7/mau_cluster/$(ECO_VARIANT)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/scan_chains.txt \
	    build/flow/results/asap7/mau_cluster/$(ECO_VARIANT)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF=$(abspath $(ECO_SPEF)) \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_CLUSTER=$(ECO_CLOCK_CLUSTER) ECO_PORT_TARGET=$(ECO_PORT_TARGET) \
	    ECO_PORT_FLOOR=$(ECO_PORT_FLOOR) ECO_BYPASS_SINKS=$(ECO_BYPASS_SINKS) ECO_REHANG_DELAY=$(ECO_REHANG_DELAY) ECO_REHANG=$(ECO_REHANG) ECO_ROUTE=$(ECO_ROUTE) ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) ECO_ROUTE_FIRST_ITER=$(ECO_ROUTE_FIRST_ITER) ECO_ROUTE_LAST_ITER=$(ECO_ROUTE_LAST_ITER) ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS) ECO_CLOCK_CLONE=$(ECO_CLOCK_CLONE) ECO_CLOCK_WIRE=$(ECO_CLOCK_WIRE) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) ECO_HOLD_SLOW_SETUP=$(ECO_HOLD_SLOW_SETUP)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Port registers away from the mean clock arrival, grouped by clock
# branch (an analysis; it judges nothing)
BRANCH_ODB  ?= $(FLOW_RESULTS)/6_final.odb
BRANCH_SPEF ?= $(FLOW_RESULTS)/6_final.spef

port-branches: platform
	$(ORFS) run RUN_SCRIPT=scripts/analysis/port_branches.tcl RUN_LOG_NAME_STEM=9_port_branches \
	    BRANCH_ODB=$(abspath $(BRANCH_ODB)) BRANCH_SPEF=$(if $(filter none,$(BRANCH_SPEF)),none,$(abspath $(BRANCH_SPEF)))

# Supplies of the clock tree's cells on a routed database built before
# the clock tree step connected them. The layout and the netlist of
# signals are unchanged; the result is a flow variant of its own.
SUPPLY_VARIANT ?= $(FLOW_VARIANT)_supply
SUPPLY_RESULTS  = build/flow/results/asap7/mau_cluster/$(SUPPLY_VARIANT)

connect-supplies:
	mkdir -p $(SUPPLY_RESULTS)
	cp $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc scan_chains.txt \
	    6_final.gds 6_final.sdc 6_final.spef 6_final.v) $(SUPPLY_RESULTS)/
	SUPPLY_ODB_IN=$(FLOW_RESULTS)/6_final.odb SUPPLY_ODB_OUT=$(SUPPLY_RESULTS)/6_final.odb \
	    openroad -exit -no_init -threads 1 -no_splash flow/connect_supplies.tcl

# Picture of the routed design, reduced to stay under 300 KB
ROUTED_PICTURE ?= build/flow/mau_cluster_routed.png

# ImageMagick's own SVG reader drops strokes, so the drawing goes through
# its MVG format instead.
picture-routed: PICTURE_ODB = $(FLOW_RESULTS)/6_final.odb
picture-routed:
	mkdir -p $(dir $(ROUTED_PICTURE))
	openroad -python -exit scripts/routed_picture.py $(PICTURE_ODB) $(ROUTED_PICTURE:.png=.mvg)
	convert mvg:$(ROUTED_PICTURE:.png=.mvg) +dither -colors 64 -depth 8 $(ROUTED_PICTURE)
	rm -f $(ROUTED_PICTURE:.png=.mvg)
