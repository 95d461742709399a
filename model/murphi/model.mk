# Murphi models

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

MODEL_NAMES := $(basename $(notdir $(wildcard $(MODEL_DIR)/*.m)))
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

# Translate and compile each model
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: translating $<"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each model. A model fails on an error, a crash or a run past the limit,
# and a log without a state count is taken as a crash.
model: $(MODEL_BINARIES)
	@test -n "$(MODEL_NAMES)" || { echo "model: no models in $(MODEL_DIR)"; exit 1; }
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: running $$name, limit $(MODEL_SECONDS) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log); \
	  if [ $$code -eq 0 ] && [ -n "$$states" ] && grep -q 'No error found' $$log; then \
	    verdict=pass; \
	  elif [ $$code -eq 124 ]; then \
	    verdict="FAIL, not finished"; status=1; \
	  else \
	    verdict="FAIL, exit $$code"; status=1; \
	    grep -E 'failed|deadlock|not hit|liveness property' $$log | grep -v 'constraints' | head -5; \
	  fi; \
	  echo "model: $$name $${states:-no} states in $$seconds s: $$verdict (log $$log)"; \
	done; \
	exit $$status
