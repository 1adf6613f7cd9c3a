# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model

RUMUR ?= rumur
RUMUR_FLAGS ?= --threads 2 --pack-state off
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

MODEL_PASS := order dispatch dispatch_four
MODEL_FAIL := order_no_epoch dispatch_cycle4

EXPECT_order_no_epoch := order: a later cell of the queue was released first
EXPECT_dispatch_cycle4 := bus: two halves leave the dispatcher in one cycle

.PHONY: model model-clean
.SECONDARY: $(MODEL_PASS:%=$(MODEL_BUILD)/%.run) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.run)

model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.passed) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.failed)
	@echo "model: all models checked"

$(MODEL_BUILD):
	mkdir -p $@

# Copy the models as they stand
$(MODEL_BUILD)/order.m: $(MODEL_DIR)/order.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/dispatch.m: $(MODEL_DIR)/dispatch.m | $(MODEL_BUILD)
	cp $< $@

# Derive the variants. Each recipe counts its changed lines, so that a
# renamed constant cannot leave a variant equal to its base.
$(MODEL_BUILD)/dispatch_four.m: $(MODEL_DIR)/dispatch.m | $(MODEL_BUILD)
	sed -e 's/^  SLICES: 2;/  SLICES: 4;/' \
	    -e 's/^  CAPACITY: 4;/  CAPACITY: 2;/' \
	    -e 's/^  SPREAD: 2;/  SPREAD: 1;/' \
	    -e 's/^  NUM_LAST: 7;/  NUM_LAST: 3;/' \
	    -e 's/^  CHECK_LIVENESS: 1;/  CHECK_LIVENESS: 0;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 5

$(MODEL_BUILD)/order_no_epoch.m: $(MODEL_DIR)/order.m | $(MODEL_BUILD)
	sed -e 's/^  USE_EPOCH: 1;/  USE_EPOCH: 0;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1

$(MODEL_BUILD)/dispatch_cycle4.m: $(MODEL_DIR)/dispatch.m | $(MODEL_BUILD)
	sed -e 's/^  HOLD_CHECK_CYCLE: 3;/  HOLD_CHECK_CYCLE: 4;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1

# Counterexamples run on one thread, so that the trace is the shortest one
$(MODEL_FAIL:%=$(MODEL_BUILD)/%.run): RUMUR_FLAGS := --threads 1 --max-errors 2

# Generate and compile each checker
$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.m
	@echo "model: generating $*"
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

# Check a model that must pass
$(MODEL_BUILD)/%.passed: $(MODEL_BUILD)/%.run
	@echo "model: checking $*"
	@rm -f $@
	@if $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	else \
	  grep -v -E 'states explored|liveness constraints proved' $(MODEL_BUILD)/$*.log | head -n 80; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@touch $@

# Check that a variant gives its counterexample
$(MODEL_BUILD)/%.failed: $(MODEL_BUILD)/%.run
	@echo "model: checking that $* fails with: $(EXPECT_$*)"
	@rm -f $@
	@if $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "model: $* passed, but a counterexample was expected"; \
	  exit 1; \
	fi
	@if ! grep -q -F '$(EXPECT_$*)' $(MODEL_BUILD)/$*.log; then \
	  grep -v -E 'states explored' $(MODEL_BUILD)/$*.log | head -n 40; \
	  echo "model: $* failed for another reason"; \
	  exit 1; \
	fi
	@grep -E '^Rule|^Startstate' $(MODEL_BUILD)/$*.log | head -n 30
	@touch $@

model-clean:
	rm -rf $(MODEL_BUILD)
