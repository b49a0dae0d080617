# Murphi models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model
MODELS := write_order combiner

# Pin the verifiers to a CPU list, for example MODEL_CPUS=4,5
MODEL_CPUS ?=
PIN := $(if $(MODEL_CPUS),taskset -c $(MODEL_CPUS))

.PHONY: all rumur $(MODELS)
.SECONDARY:

all: $(MODELS)

# The models need rumur, from the Debian package of the same name.
rumur:
	@command -v $(RUMUR) > /dev/null 2>&1 || { \
	  echo "model: FAIL: $(RUMUR) not found, install it with: apt-get install rumur"; \
	  exit 1; }

$(BUILD)/%.c: %.m Makefile | rumur
	@mkdir -p $(BUILD)
	@echo "model: $*: generating the verifier"
	@$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "model: $*: compiling"
	@$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it ends within the limit and reports no error.
$(MODELS): %: $(BUILD)/%.verifier
	@echo "model: $@: checking, limit $(TIME_LIMIT) s"
	@log=$(BUILD)/$@.log; \
	start=$$(date +%s); \
	$(PIN) timeout $(TIME_LIMIT) $(BUILD)/$@.verifier > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -n 1 | awk '{print $$1 " states, " $$3 " rules"}'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $@: FAIL, ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$states" ]; then \
	  grep -m 3 -E 'Assertion failed|Invariant|deadlock|violated|undefined value|overflow' $$log; \
	  echo "model: $@: FAIL, trace in $$log"; exit 1; \
	else \
	  echo "model: $@: PASS, $$states, $$seconds s"; \
	fi
