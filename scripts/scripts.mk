# --------------------------------------------------------------------
# scripts.mk
# Own checks of mau_cluster and their bad inputs
# --------------------------------------------------------------------

CHECK_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/mau_cluster/base)
CHECK_WORK    ?= build/checks
CHECK_PYTHON  ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

PLACED_ODB    ?= $(CHECK_RESULTS)/3_place.odb
SCAN_ODB      ?= $(CHECK_RESULTS)/3_place.odb
SCAN_CHAINS   ?= $(CHECK_RESULTS)/scan_chains.txt
FINAL_ODB     ?= $(CHECK_RESULTS)/6_final.odb
FINAL_GDS     ?= $(CHECK_RESULTS)/6_final.gds
BLOCK_ARGUMENT = $(if $(NUM_BLOCKS),--num-blocks $(NUM_BLOCKS))

.PHONY: check-floorplan check-scan check-scan-final check-reset check-gds check-slvt checks-placed checks-final \
        selftest selftest-reset selftest-gds selftest-scan selftest-floorplan

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# Global placement leaves cells inside the macro halos, so the keep-outs
# are judged after detailed placement.
check-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --chains $(SCAN_CHAINS) $(BLOCK_ARGUMENT)

check-scan:
	scripts/scan_shift_sim --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --work $(CHECK_WORK)/scan_shift_sim

check-reset:
	scripts/reset_4state --work $(CHECK_WORK)/reset_4state

check-gds:
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(FINAL_GDS)

check-slvt:
	$(CHECK_PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB) --only slvt

# After placement (CI) and after the whole flow (sign-off)
checks-placed: check-reset check-floorplan check-scan

check-scan-final:
	scripts/scan_shift_sim --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) --work $(CHECK_WORK)/scan_shift_final

# The clock tree and hold repair add cells after the floorplan fixed the
# core, so the final utilization is held only to the placement density.
checks-final: check-reset check-scan-final check-gds check-slvt
	$(CHECK_PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) \
	    --only utilization,aspect,keepouts,pins,macros,chains,layers --ceiling 62 $(BLOCK_ARGUMENT)

checks: checks-placed

# --------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------

# Each run must fail, and with the fault that its input carries, so that
# a missing file does not pass for the expected failure.
expect_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "$(2): a bad input passed"; exit 1; fi; \
              grep -H "$(3)" $(2)

selftest-reset:
	mkdir -p $(CHECK_WORK)
	$(call expect_fail,scripts/reset_4state --design tests/cases/reset_4state_x.json \
	    --work $(CHECK_WORK)/reset_4state_x,$(CHECK_WORK)/selftest_reset.log,RESET 4STATE FAIL: unknown)

selftest-gds:
	mkdir -p $(CHECK_WORK)
	$(KLAYOUT_PYTHON) tests/cases/gds_m8_shape.py $(CHECK_WORK)/m8_shape.gds
	$(call expect_fail,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(CHECK_WORK)/m8_shape.gds,\
	    $(CHECK_WORK)/selftest_gds.log,GDS LAYERS FAIL: 1 shapes)

selftest-scan: check-scan
	$(CHECK_PYTHON) tests/cases/scan_chains_swap.py $(SCAN_CHAINS) $(CHECK_WORK)/scan_chains_swapped.txt
	$(call expect_fail,scripts/scan_shift_sim --netlist $(CHECK_WORK)/scan_shift_sim/scan_netlist.v \
	    --chains $(CHECK_WORK)/scan_chains_swapped.txt --work $(CHECK_WORK)/scan_shift_swapped,\
	    $(CHECK_WORK)/selftest_scan_swapped.log,SCAN SHIFT FAIL: [0-9]* mismatches)
	$(CHECK_PYTHON) tests/cases/scan_netlist_cut.py $(CHECK_WORK)/scan_shift_sim/scan_netlist.v \
	    $(SCAN_CHAINS) $(CHECK_WORK)/scan_netlist_cut.v
	$(call expect_fail,scripts/scan_shift_sim --netlist $(CHECK_WORK)/scan_netlist_cut.v \
	    --chains $(SCAN_CHAINS) --work $(CHECK_WORK)/scan_shift_cut,\
	    $(CHECK_WORK)/selftest_scan_cut.log,SCAN SHIFT FAIL: [0-9]* mismatches)

selftest-floorplan:
	mkdir -p $(CHECK_WORK)
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) \
	    --chains $(SCAN_CHAINS) --config tests/cases/floorplan_m9.mk --only layers,\
	    $(CHECK_WORK)/selftest_floorplan.log,FAIL layers .*routing layers M2 to M9)
	$(CHECK_PYTHON) tests/cases/scan_chains_swap.py $(SCAN_CHAINS) $(CHECK_WORK)/scan_chains_swapped.txt
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) \
	    --chains $(CHECK_WORK)/scan_chains_swapped.txt --only chains,\
	    $(CHECK_WORK)/selftest_floorplan_chains.log,FAIL scan chains .*SI from)

selftest: selftest-reset selftest-gds selftest-scan selftest-floorplan
