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

ci:
	bash scripts/ci.sh

test: ci
