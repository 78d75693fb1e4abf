# ======================================================================
# model.mk    Murphi checks of the tme protocol with rumur
# ======================================================================

MODEL_DIR   := model
MODEL_BUILD := build/model
RUMUR       := rumur --threads 4
MODEL_CC    := cc -O2 -mcx16

# A pipeline run ends in an idle state once its receives are used up,
# so only a state with no enabled rule counts as a deadlock there.
PIPELINE_RUMUR := $(RUMUR) --deadlock-detection stuck

# ----------------------------------------------------------------------
# Pipeline sizes
# ----------------------------------------------------------------------

# The source holds the cache size. The bank size has two templates, two
# fragments a partition, the bucket store and the liveness check.
PIPELINE_BANKS := \
  -e 's/^\(  TEMPLATES *:\).*/\1 2;/' \
  -e 's/^\(  PARTS *:\).*/\1 2;/' \
  -e 's/^\(  FRAGS *:\).*/\1 2;/' \
  -e 's/^\(  POSTINGS *:\).*/\1 true;/' \
  -e 's/^\(  EXTRAS *:\).*/\1 true;/' \
  -e 's/^\(  RECEIVES *:\).*/\1 3;/' \
  -e 's/^\(  PROGRESS_CHECK *:\).*/\1 true;/'

PIPELINE_NO_MISS_ALLOCATE    := -e 's/^\(  MISS_ALLOCATE *:\).*/\1 false;/'
PIPELINE_NO_INSTALL_ALLOCATE := -e 's/^\(  INSTALL_ALLOCATE *:\).*/\1 false;/'
PIPELINE_NO_FORWARD          := -e 's/^\(  STAGE_B_FORWARD *:\).*/\1 false;/'
PIPELINE_NO_WRITEBACK_WAIT   := -e 's/^\(  WRITEBACK_WAIT *:\).*/\1 false;/'

MODEL_RUNS           := messages pipeline pipeline_banks
MODEL_COUNTEREXAMPLE := pipeline_no_miss_allocate pipeline_no_install_allocate \
                        pipeline_no_forward pipeline_no_writeback_wait

.PHONY: model model-counterexample

MODEL_FILES := $(foreach run,$(MODEL_RUNS) $(MODEL_COUNTEREXAMPLE),$(MODEL_BUILD)/$(run).c) \
               $(foreach run,pipeline_banks $(MODEL_COUNTEREXAMPLE),$(MODEL_BUILD)/$(run).m)
.SECONDARY: $(MODEL_FILES)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%)
	@for run in $(MODEL_RUNS); do \
	  echo "model $$run"; \
	  $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1 \
	    || { sed -n '/error trace/,/End of the error trace/p' $(MODEL_BUILD)/$$run.log | tail -80; \
	         tail -20 $(MODEL_BUILD)/$$run.log; exit 1; }; \
	  grep 'rules fired in' $(MODEL_BUILD)/$$run.log; \
	done

# Each run must fail. The trace is kept in its log.
model-counterexample: $(MODEL_COUNTEREXAMPLE:%=$(MODEL_BUILD)/%)
	@for run in $(MODEL_COUNTEREXAMPLE); do \
	  echo "model $$run"; \
	  if $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; then \
	    echo "$$run found no error"; exit 1; \
	  fi; \
	  grep -m1 'Assertion failed' $(MODEL_BUILD)/$$run.log || exit 1; \
	  grep -c '^Rule' $(MODEL_BUILD)/$$run.log | sed 's/^/  edges in the trace: /'; \
	  echo "  trace in $(MODEL_BUILD)/$$run.log"; \
	done

# ----------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/pipeline_banks.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE_BANKS) $< > $@

$(MODEL_BUILD)/pipeline_no_miss_allocate.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE_NO_MISS_ALLOCATE) $< > $@

$(MODEL_BUILD)/pipeline_no_install_allocate.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE_NO_INSTALL_ALLOCATE) $< > $@

$(MODEL_BUILD)/pipeline_no_forward.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE_NO_FORWARD) $< > $@

$(MODEL_BUILD)/pipeline_no_writeback_wait.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE_NO_WRITEBACK_WAIT) $< > $@

$(MODEL_BUILD)/messages.c: $(MODEL_DIR)/messages.m | $(MODEL_BUILD)
	$(RUMUR) --output $@ $<

$(MODEL_BUILD)/pipeline.c: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	$(PIPELINE_RUMUR) --output $@ $<

$(MODEL_BUILD)/pipeline_%.c: $(MODEL_BUILD)/pipeline_%.m
	$(PIPELINE_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
