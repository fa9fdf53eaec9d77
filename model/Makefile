MODELS  := protection protection_one_down buffer_pipeline protection_restart protection_stagger
BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 900

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: all clean
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

# The start with one path out of lock runs on its own, because both starts
# together take more than the time-out.
$(BUILD)/protection_one_down.m: protection.m | $(BUILD)
	sed 's/^  ONE_DOWN: false;/  ONE_DOWN: true;/' $< > $@.part
	grep -q "^  ONE_DOWN: true;" $@.part
	mv $@.part $@

$(BUILD)/protection_one_down.c: $(BUILD)/protection_one_down.m
	rumur $(RUMUR_FLAGS) --output $@ $<

# The copy with SILENT_RESTART keeps previous over a far-end restart, as the
# RTL does. It failed under the earlier stream rule and comes last.
$(BUILD)/protection_restart.m: protection.m | $(BUILD)
	sed 's/^  SILENT_RESTART: false;/  SILENT_RESTART: true;/' $< > $@.part
	grep -q "^  SILENT_RESTART: true;" $@.part
	mv $@.part $@

$(BUILD)/protection_restart.c: $(BUILD)/protection_restart.m
	rumur $(RUMUR_FLAGS) --output $@ $<

# The copy with STAGGER lets the restart reach one line first. It runs with
# three events and without commands to stay within the time-out. It fails
# without the probation of a first word (FIX_LAP and FIX_RECENT) and without
# the shortcut's guard for a recent stream (FIX_SHORTCUT_RECENT). It counts
# the far end's index, because only there can a path on the old stream and
# one on the new stream commit first words side by side.
$(BUILD)/protection_stagger.m: protection.m | $(BUILD)
	sed -e 's/^  SILENT_RESTART: false;/  SILENT_RESTART: true;/' \
	    -e 's/^  STAGGER: false;/  STAGGER: true;/' \
	    -e 's/^  COMMANDS: true;/  COMMANDS: false;/' \
	    -e 's/^  COUNTED: false;/  COUNTED: true;/' \
	    -e 's/^  BUDGET: 4;/  BUDGET: 3;/' $< > $@.part
	grep -q "^  STAGGER: true;" $@.part
	grep -q "^  COMMANDS: false;" $@.part
	grep -q "^  COUNTED: true;" $@.part
	grep -q "^  BUDGET: 3;" $@.part
	mv $@.part $@

$(BUILD)/protection_stagger.c: $(BUILD)/protection_stagger.m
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

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
