# ====================================================================
# model.mk
# Murphi model runs of stateful ordering and handshake
# ====================================================================

MODEL_DIR   ?= build/model
RUMUR       ?= rumur
RUMUR_FLAGS ?= --threads 4
MODEL_CC    ?= cc -O2 -mcx16

MODEL_BINS := $(MODEL_DIR)/stateful_pipeline \
              $(MODEL_DIR)/stateful_pipeline_starve \
              $(MODEL_DIR)/reg_handshake \
              $(MODEL_DIR)/reg_handshake_noserved \
              $(MODEL_DIR)/reg_handshake_nodrop \
              $(MODEL_DIR)/reg_handshake_oldbusy

.PHONY: model model-pipeline model-starve model-handshake model-handshake-bad handshake-model model-clean

# the handshake model and its three broken variants, for CI
handshake-model: model-handshake model-handshake-bad

model: model-pipeline model-starve model-handshake model-handshake-bad

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/stateful_pipeline.c: model/stateful_pipeline.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/reg_handshake.c: model/reg_handshake.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The starving stream is the same model with one constant set.
$(MODEL_DIR)/stateful_pipeline_starve.m: model/stateful_pipeline.m | $(MODEL_DIR)
	sed 's/^  STARVE_STREAM : false;/  STARVE_STREAM : true;/' $< > $@
	grep -q '^  STARVE_STREAM : true;' $@

$(MODEL_DIR)/stateful_pipeline_starve.c: $(MODEL_DIR)/stateful_pipeline_starve.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Three broken handshakes that the model must reject: read data loaded at
# every drop, no drop after a core reset, and busy that follows the
# request in reset and ignores the window.
$(MODEL_DIR)/reg_handshake_noserved.m: model/reg_handshake.m | $(MODEL_DIR)
	sed 's/^          if !served then/          if true then/' $< > $@
	grep -q '^          if true then' $@

$(MODEL_DIR)/reg_handshake_nodrop.m: model/reg_handshake.m | $(MODEL_DIR)
	sed 's/^      hold := stale | window;/      hold := false;/' $< > $@
	grep -q '^      hold := false;' $@

$(MODEL_DIR)/reg_handshake_oldbusy.m: model/reg_handshake.m | $(MODEL_DIR)
	sed -e 's/^      busy := true;/      busy := seen;/' \
	    -e 's/^      busy := core_state != CORE_IDLE | seen | hold;/      busy := core_state != CORE_IDLE | seen;/' $< > $@
	grep -q '^      busy := seen;' $@
	grep -q '^      busy := core_state != CORE_IDLE | seen;' $@

$(MODEL_DIR)/reg_handshake_noserved.c $(MODEL_DIR)/reg_handshake_nodrop.c $(MODEL_DIR)/reg_handshake_oldbusy.c: %.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BINS): %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

model-pipeline: $(MODEL_DIR)/stateful_pipeline
	$< > $<.log 2>&1 || { tail -60 $<.log; exit 1; }
	grep -A3 '^State Space Explored' $<.log

model-handshake: $(MODEL_DIR)/reg_handshake
	$< > $<.log 2>&1 || { tail -60 $<.log; exit 1; }
	grep -A3 '^State Space Explored' $<.log

model-handshake-bad: $(MODEL_DIR)/reg_handshake_noserved $(MODEL_DIR)/reg_handshake_nodrop $(MODEL_DIR)/reg_handshake_oldbusy
	if $(MODEL_DIR)/reg_handshake_noserved > $(MODEL_DIR)/reg_handshake_noserved.log 2>&1; then \
	    echo "handshake with read data loaded at every drop passed"; exit 1; fi
	grep -H 'Assertion failed: .*read data stable while sampled' $(MODEL_DIR)/reg_handshake_noserved.log
	if $(MODEL_DIR)/reg_handshake_nodrop > $(MODEL_DIR)/reg_handshake_nodrop.log 2>&1; then \
	    echo "handshake without the drop passed"; exit 1; fi
	grep -H 'Assertion failed: .*access served after a core reset during it' $(MODEL_DIR)/reg_handshake_nodrop.log
	if $(MODEL_DIR)/reg_handshake_oldbusy > $(MODEL_DIR)/reg_handshake_oldbusy.log 2>&1; then \
	    echo "handshake with busy following the request in reset passed"; exit 1; fi
	grep -H 'Assertion failed: .*access forwarded once the core reset is known is served' $(MODEL_DIR)/reg_handshake_oldbusy.log

# Expected failure: with an operation at least every third beat a
# stateful register access is never served.
model-starve: $(MODEL_DIR)/stateful_pipeline_starve
	if $< > $<.log 2>&1; then echo "starving stream did not starve the access"; exit 1; fi
	grep -q 'liveness property "register access finishes" violated' $<.log
	if grep -q -E 'Assertion failed|invariant .* failed' $<.log; then tail -60 $<.log; exit 1; fi
	echo "expected failure seen: register access finishes is violated"
	grep -A3 '^State Space Explored' $<.log

model-clean:
	rm -rf $(MODEL_DIR)
