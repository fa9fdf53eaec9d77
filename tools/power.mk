# ENABLE PROBE
# tests/power/enable_probe.sv runs one bench run (the workload by default)
# with counters on the load enables of the register banks and on the SRAM
# pins. Four states, in Poppy, on the RTL of this checkout. The file list is
# written from design.json, so that it follows the RTL.
PROBE_DIR     := build/enable_probe
PROBE_TEST    ?= workload
PROBE_THREADS ?= 4

.PHONY: enable-probe
enable-probe:
	rm -rf $(PROBE_DIR)
	mkdir -p $(PROBE_DIR)
	printf '%s\n' $(RTL_FILES) $(wildcard tb/cells/*.v) $(wildcard tb/models/*.v) $(BENCH_FILES) \
	  tests/power/enable_probe.sv > $(PROBE_DIR)/files.f
	poppy sim -f $(PROBE_DIR)/files.f --top enable_probe +test=$(PROBE_TEST) +period_ns=1.0 \
	  --threads $(PROBE_THREADS) --build-threads $(PROBE_THREADS) --cache $(PROBE_DIR)/cache \
	  > $(PROBE_DIR)/sim.log 2>&1; \
	status=$$?; grep "^ENABLE PROBE\|^BENCH\|^FIGURE cycles" $(PROBE_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^ENABLE PROBE PASS$$" $(PROBE_DIR)/sim.log; then \
	  grep -q "^ENABLE PROBE FAIL" $(PROBE_DIR)/sim.log || echo "ENABLE PROBE FAIL: the simulator ended with status $$status"; \
	  exit 1; \
	fi
