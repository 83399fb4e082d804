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

# Each step runs in order and the first failure stops the run. The flow
# goes through detailed placement, because the keep-out check needs legal
# placement.
CI_STEPS = model-test function mutants coverage place check-gp early check-floorplan check-reset selftest

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "==== $$step failed"; \
	        echo "ci: $$passed passed, 1 failed"; \
	        exit 1; \
	    fi; \
	done; \
	echo "ci: $$passed passed, 0 failed"

test: ci

# --------------------------------------------------------------------
# Early sign-off on the placed database
# --------------------------------------------------------------------

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(THREADS) --out build/signoff/early

# --------------------------------------------------------------------
# Sign-off from a clean checkout
# --------------------------------------------------------------------

# The flow runs to GDS and through the ECO stage, then the command and the
# project's own checks on the ECO's final database. Every step after the
# ECO runs even after a failure, and the target fails if any step did.
SIGNOFF_OUT ?= build/signoff/full

signoff: final
	$(MAKE) --no-print-directory eco
	status=0; \
	signoff run $(CONFIG) -D variant=$(ECO_VARIANT) -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks-final FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status
