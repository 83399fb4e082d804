# --------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of mau_cluster
# --------------------------------------------------------------------

SHELL     := /bin/bash
TOP       := mau_cluster
CONFIG    := signoff/$(TOP).toml
THREADS   ?= 8
PYTHON    ?= python3

.PHONY: all ci test model-test function mutants coverage early checks selftest signoff views clean

all: place

# --------------------------------------------------------------------
# Stage fragments
# --------------------------------------------------------------------

-include flow/flow.mk
-include model/model.mk
-include scripts/scripts.mk

# --------------------------------------------------------------------
# Function
# --------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest model/test_mau_ref.py

function:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/function

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The flow keeps NUM_CORES (8) of flow/config.mk, and the steps beside it
# share six more cores. CI runs the flow through global placement, which
# is legalized as it stands for the checks that need legal sites; steps on
# that database wait for it.
CI_DIR    = build/ci
CI_PLACED = check-gp early check-floorplan selftest
CI_STEPS  = model-test handshake-model function mutants coverage check-reset place-gp-legal $(CI_PLACED)
CI_JOBS   = $(addprefix ci-step-,$(CI_STEPS))

# Threads and databases by step
CI_ARGS_function        = THREADS=2
CI_ARGS_handshake-model = RUMUR_FLAGS='--threads 2'
CI_ARGS_mutants         = THREADS=2
CI_ARGS_coverage        = THREADS=2
CI_ARGS_early           = THREADS=4 EARLY_ODB=$(LEGAL_ODB)
CI_ARGS_check-floorplan = PLACED_ODB=$(LEGAL_ODB)
CI_ARGS_selftest        = -j3 PLACED_ODB=$(LEGAL_ODB) SCAN_ODB=$(LEGAL_ODB)

.PHONY: $(CI_JOBS)

# A failed step stops no other. A step that left no result counts as
# failed, so the tally below decides the exit status, not this make.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -qx passed $(CI_DIR)/$$step.result 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "==== $$step failed, end of $(CI_DIR)/$$step.log"; \
	        tail -n 40 $(CI_DIR)/$$step.log; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each step runs in a make with -j1 unless its arguments say otherwise.
# The parts of selftest write files of their own and run three at a time.
$(CI_JOBS): ci-step-%:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if [ -n "$(filter $*,$(CI_PLACED))" ] && ! grep -qx passed $(CI_DIR)/place-gp-legal.result; then \
	    echo "not run, because place-gp-legal failed" > $(CI_DIR)/$*.log; \
	    result=failed; \
	elif $(MAKE) -j1 --no-print-directory $* $(CI_ARGS_$*) > $(CI_DIR)/$*.log 2>&1; then \
	    result=passed; \
	else \
	    result=failed; \
	fi; \
	echo $$result > $(CI_DIR)/$*.result; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "ci: $* $$result in $$((elapsed / 60)) min $$((elapsed % 60)) s"

$(addprefix ci-step-,$(CI_PLACED)): ci-step-place-gp-legal

test: ci

# --------------------------------------------------------------------
# Early sign-off on the placed database
# --------------------------------------------------------------------

EARLY_ODB ?= $(FLOW_RESULTS)/3_place.odb

early:
	signoff run $(CONFIG) --early $(EARLY_ODB) -j $(THREADS) --out build/signoff/early

# --------------------------------------------------------------------
# Sign-off from a clean checkout
# --------------------------------------------------------------------

# The flow runs to GDS and through the ECO stage; then the hand-off views,
# the command with its figures recorded, the project's own checks and the
# read-back of the views, all on the ECO's final database. The views come
# first, so that a [[rebuilt]] entry can compare them. Where the ECO stage fails, the target
# fails, and the rest judges the routed database of the flow, so that the
# run still records its figures. Every step after the ECO runs even after a
# failure, and the target fails if any step did.
SIGNOFF_OUT ?= build/signoff/full

# The ECO stage runs twice. The first round routes the whole block again
# after its edits; the second starts from the first's extracted layout,
# fixes what that routing left (hold misses and slew on a few pins, and
# clock sinks that the first round's buffers left far apart), and routes
# the whole block again too: its partial route stopped with DRT-1231 on
# the rebuild. On the third make signoff (split clock tree) its repair,
# at a setup margin of 15 ps on estimates, changed 120 cells, and after
# the whole route g_block[8] read_word[125] to pointer[11] read -12.19 ps,
# 27 ps under the margin that the repair aimed at (the round's log, with
# that endpoint's slack before the route, was lost with that machine).
# The second round's setup margin is therefore 30 ps. The second round
# also copies clock buffers whose wire to late port registers is slow
# (ECO_CLOCK_CLONE): at the current RTL the first round left the west
# input registers 55.7 ps over the mean arrival behind one such wire.
#
# A third round repairs timing alone on the second round's routed layout
# (no clock edits, whole route with its guides kept, setup margin 30 ps):
# at the current RTL the second round left setup at -1.76 ps at SS on one
# endpoint (g_block[9] state5[0] to g_salu[0] old[10]), and a third round
# so run gave +12.21 ps. Its partial route stopped with DRT-1231 there.
ECO2_VARIANT = $(ECO_VARIANT)2
ECO2_SETUP_MARGIN = 30
ECO2_RESULTS = build/flow/results/asap7/mau_cluster/$(ECO_VARIANT)
ECO3_VARIANT = $(ECO_VARIANT)3
ECO3_SETUP_MARGIN = 30
ECO3_RESULTS = build/flow/results/asap7/mau_cluster/$(ECO2_VARIANT)

signoff: final
	status=0; judged=$(ECO3_VARIANT); \
	if ! $(MAKE) --no-print-directory eco; then \
	    status=1; judged=$(FLOW_VARIANT); \
	    echo "signoff: the ECO stage failed; the routed $(FLOW_VARIANT) is judged"; \
	elif ! $(MAKE) --no-print-directory eco ECO_VARIANT=$(ECO2_VARIANT) ECO_ROUTE=all ECO_GLOBAL_ROUTE=kept ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_CLOCK_CLONE=1 \
	        ECO_ODB=$(ECO2_RESULTS)/6_final.odb ECO_SPEF=$(ECO2_RESULTS)/6_final.spef; then \
	    status=1; judged=$(ECO_VARIANT); \
	    echo "signoff: the ECO stage's second round failed; the first round's $(ECO_VARIANT) is judged"; \
	elif ! $(MAKE) --no-print-directory eco ECO_VARIANT=$(ECO3_VARIANT) ECO_ROUTE=all ECO_GLOBAL_ROUTE=kept ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) ECO_CLOCK_EDITS=0 \
	        ECO_ODB=$(ECO3_RESULTS)/6_final.odb ECO_SPEF=$(ECO3_RESULTS)/6_final.spef; then \
	    status=1; judged=$(ECO2_VARIANT); \
	    echo "signoff: the ECO stage's third round failed; the second round's $(ECO2_VARIANT) is judged"; \
	fi; \
	$(MAKE) --no-print-directory -f flow/flow.mk views-only FLOW_VARIANT=$$judged || status=1; \
	signoff run $(CONFIG) -D variant=$$judged -j $(THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks-final FLOW_VARIANT=$$judged || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_VARIANT=$$judged || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	echo "signoff: judged variant $$judged, status $$status"; \
	exit $$status
