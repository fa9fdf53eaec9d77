# ENABLE PROBE
# tests/power/enable_probe.sv runs one bench run (the workload by default)
# with counters on the load enables of the register banks and on the SRAM
# pins. Four states, in Poppy, on the RTL of this checkout. The file list is
# written from design.json, so that it follows the RTL.
PROBE_DIR     := build/enable_probe
PROBE_TEST    ?= workload
PROBE_THREADS ?= 4

# PROBE_RELEASE=1.0.1 runs the probe on the RTL of release 1.0.1 instead,
# taken from its commit, with the bank names of that RTL and the testbench of
# this checkout.
PROBE_RELEASE ?=
RELEASE_1_0_1 := 706de6e

ifeq ($(PROBE_RELEASE),)
PROBE_RTL     = $(RTL_FILES)
PROBE_DEFINES :=
else ifeq ($(PROBE_RELEASE),1.0.1)
PROBE_RTL     = $(addprefix $(PROBE_DIR)/release/,$(RTL_FILES))
PROBE_DEFINES := +define+RELEASE_1_0_1
else
$(error PROBE_RELEASE must be empty or 1.0.1, not $(PROBE_RELEASE))
endif

.PHONY: enable-probe
enable-probe:
	rm -rf $(PROBE_DIR)
	mkdir -p $(PROBE_DIR)
ifneq ($(PROBE_RELEASE),)
	mkdir -p $(PROBE_DIR)/release
	git archive $(RELEASE_1_0_1) rtl | tar -x -C $(PROBE_DIR)/release
endif
	printf '%s\n' $(PROBE_RTL) $(wildcard tb/cells/*.v) $(wildcard tb/models/*.v) $(BENCH_FILES) \
	  tests/power/enable_probe.sv > $(PROBE_DIR)/files.f
	poppy sim -f $(PROBE_DIR)/files.f --top enable_probe +test=$(PROBE_TEST) +period_ns=1.0 $(PROBE_DEFINES) \
	  --threads $(PROBE_THREADS) --build-threads $(PROBE_THREADS) --cache $(PROBE_DIR)/cache \
	  > $(PROBE_DIR)/sim.log 2>&1; \
	status=$$?; grep "^ENABLE PROBE\|^BENCH\|^FIGURE cycles" $(PROBE_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^ENABLE PROBE PASS$$" $(PROBE_DIR)/sim.log; then \
	  grep -q "^ENABLE PROBE FAIL" $(PROBE_DIR)/sim.log || echo "ENABLE PROBE FAIL: the simulator ended with status $$status"; \
	  exit 1; \
	fi
