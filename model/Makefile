MODELS  := protection protection_commands protection_forced protection_one_down \
           buffer_pipeline protection_restart protection_stagger protection_beyond \
           protection_far_sequence
OPEN    := protection_near_restart protection_alone_beyond
BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS      := -std=c11 -O2 -mcx16

# COPIES OF THE PROTOCOL MODEL
# Each copy sets some of the model's constants. The commands run in a copy
# of their own with three events, because with four they take more than
# the time-out. A forced switch to standby given before the start shows
# the order of two streams started in one decision.
SET_protection_commands     := COMMANDS=true BUDGET=3
SET_protection_forced       := FORCED_START=2
SET_protection_one_down     := ONE_DOWN=true
SET_protection_restart      := SILENT_RESTART=true
SET_protection_stagger      := SILENT_RESTART=true STAGGER=true COUNTED=true BUDGET=3
SET_protection_beyond       := BEYOND=true RESTARTS=false BUDGET=3 M=16
SET_protection_far_sequence := SILENT_RESTART=true STAGGER=true COUNTED=true FAR_SEQUENCE=true BUDGET=2

# The open cases fail by design and run only with make open.
SET_protection_near_restart := $(SET_protection_far_sequence) NEAR_RESTART=true
SET_protection_alone_beyond := $(SET_protection_beyond) ALONE_BEYOND=true
ERROR_protection_near_restart := gap without a cut
ERROR_protection_alone_beyond := R moves backward in one stream

COPIES := $(filter-out buffer_pipeline protection,$(MODELS)) $(OPEN)

.PHONY: all open clean
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))
open: $(addprefix $(BUILD)/,$(addsuffix .open,$(OPEN)))

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(BUILD)/,$(addsuffix .m,$(COPIES))): $(BUILD)/%.m: protection.m | $(BUILD)
	cp $< $@.part
	for setting in $(SET_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.part || exit 1; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.part; \
	done
	mv $@.part $@

$(addprefix $(BUILD)/,$(addsuffix .c,$(COPIES))): $(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A model passes only if its verifier exits cleanly within the time-out and
# reports no error.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIMEOUT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "states, .* rules fired" $@

# An open case passes only if its verifier finds its own error.
$(BUILD)/%.open: $(BUILD)/%
	timeout $(TIMEOUT) $< > $@.part 2>&1; test $$? -ne 124
	grep -q "Assertion failed: .*$(ERROR_$*)" $@.part || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "Assertion failed|states, .* rules fired" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
