# ============================================================================
# model.mk
# Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR   := build/model
MODEL_CPP   := cpp -x c -P -undef -nostdinc -w
MODEL_RUMUR := rumur --quiet --threads 2 --pack-state off
MODEL_CC    := cc -O2 -mcx16
MODEL_LIMIT := 300

# ----------------------------------------------------------------------------
# Runs: name, model file, defines
# ----------------------------------------------------------------------------

MODEL_RUNS := \
  messages:messages: \
  messages_one_context:messages:-DCONTEXTS=1 \
  release_pipeline:release_pipeline: \
  release_pipeline_two_streams:release_pipeline:-DSTREAM_COUNT=2,-DSLOT_COUNT=2

# Each broken rule must give an error trace
MODEL_FAULTS := \
  messages:FREE_GROUP_AT_RESPONSE \
  messages:ABORT_WITHOUT_COUNT \
  messages:ABORT_BEFORE_W_LAST \
  messages:NO_PASS_MARK \
  messages:COMPLETE_AT_PARK \
  messages:LEAK_ON_ABORT \
  messages:DRAIN_W_AT_ISSUE \
  release_pipeline:NO_LINK_FORWARD \
  release_pipeline:NO_PASS_MARK \
  release_pipeline:NO_NEXT_UPDATE \
  release_pipeline:MARK_SKIPS_ABORTS

# ----------------------------------------------------------------------------
# Build one verifier from the shell variables name, file and defines
# ----------------------------------------------------------------------------

MODEL_BUILD = mkdir -p $(MODEL_DIR); \
  $(MODEL_CPP) $$defines model/$$file.m > $(MODEL_DIR)/$$name.m; \
  $(MODEL_RUMUR) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m; \
  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-faults

model:
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; file=$${rest%%:*}; defines=$$(echo $${rest#*:} | tr , ' '); \
	  echo "model $$name"; \
	  $(MODEL_BUILD); \
	  if ! timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "model $$name failed or ran past $(MODEL_LIMIT) s, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	done

model-faults:
	@set -e; for fault in $(MODEL_FAULTS); do \
	  file=$${fault%%:*}; define=$${fault#*:}; name=$${file}_$$define; \
	  echo "model $$name"; \
	  defines=-D$$define; $(MODEL_BUILD); \
	  if timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "model $$name passed, but its broken rule must fail"; exit 1; \
	  fi; \
	  grep -q 'error trace for the error' $(MODEL_DIR)/$$name.log || \
	    { echo "model $$name stopped without an error trace"; exit 1; }; \
	  grep -A2 'error trace for the error' $(MODEL_DIR)/$$name.log | tail -1; \
	done
