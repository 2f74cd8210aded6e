# Murphi models

MODEL_DIR ?= build/model
MODEL_NAMES := ordering context
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -std=gnu11
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(addprefix model-,$(MODEL_NAMES))

# Generate the verifier. Deadlock detection is off because the liveness
# properties check progress, and an idle model has no enabled rule by design.
$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model $*: generating verifier"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model $*: compiling verifier"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run one model and print its verdict, state count and run time
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%.verifier
	@echo "model $*: checking, log in $(MODEL_DIR)/$*.log"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(MODEL_DIR)/$*.log | tail -n 1); \
	states=$$(echo "$$summary" | awk '{print $$1}'); \
	seconds=$$(echo "$$summary" | sed -n 's/.* in \([0-9]*\)s\./\1/p'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model $*: PASS, no error found, $${states} states in $${seconds} s"; \
	else \
	  if [ $$status -eq 124 ]; then reason="time-out after $(MODEL_TIMEOUT) s"; else reason="exit status $$status"; fi; \
	  echo "model $*: FAIL, $$reason, $${states:-unknown} states"; \
	  grep -E -A 3 'error trace for|violated|not hit' $(MODEL_DIR)/$*.log | head -n 12; \
	  exit 1; \
	fi
