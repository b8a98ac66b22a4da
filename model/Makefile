# Murphi models of the block order and the store pipeline

ROOT   := $(abspath ..)
BUILD  ?= $(ROOT)/build/model
RUMUR  ?= rumur
CC     ?= cc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS ?= 4
LIMIT  ?= 600

MODELS := messages store_pipeline store_pipeline_fast

.PHONY: model clean FORCE
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: murphi/%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on an error, an unmet cover or a liveness failure, and timeout
# turns a run past the limit into a failure too. A failed log is renamed so that the next
# make runs the model again.
$(BUILD)/%.log: $(BUILD)/% FORCE
	@echo "checking $*"
	@if timeout $(LIMIT) $< > $@.run 2>&1; then \
	  mv $@.run $@; grep -E 'No error found|states, ' $@; \
	else \
	  status=$$?; mv $@.run $@.failed; grep -v 'states explored' $@.failed | tail -20; \
	  echo "$* failed (exit $$status, see $@.failed)"; exit 1; \
	fi

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log*)
