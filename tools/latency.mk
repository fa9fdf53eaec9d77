# READ LATENCY AND ALIGNER DECISION
# tb/latency_tb.sv runs the bench with probes inside the block: each read is
# followed from the SRAM pins to the selector register, and each decision from
# the difference registers to the read pointer. Four states, in Poppy.
LATENCY_DIR     := build/latency
LATENCY_TEST    ?= workload
LATENCY_THREADS ?= 4
LATENCY_SOURCES ?= $(RTL_FILES) $(wildcard tb/cells/*.v) $(wildcard tb/models/*.v) $(BENCH_FILES) tb/latency_tb.sv

.PHONY: latency eco-latency latency-netlist eco-latency-netlist
latency:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	poppy sim $(LATENCY_SOURCES) \
	  --top latency_tb +test=$(LATENCY_TEST) +period_ns=1.0 \
	  --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) --cache $(LATENCY_DIR)/cache \
	  > $(LATENCY_DIR)/sim.log 2>&1; \
	status=$$?; grep "^FIGURE \(read\|aligner\)\|^LATENCY\|^BENCH" $(LATENCY_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^LATENCY PASS$$" $(LATENCY_DIR)/sim.log; then \
	  grep -q "^LATENCY FAIL" $(LATENCY_DIR)/sim.log || echo "LATENCY FAIL: the simulator ended with status $$status"; \
	  exit 1; \
	fi

# The same bench on the patched copy, with the copy's RTL, cell models and
# bench files.
eco-latency: eco-source
	rtl=$$($(call eco_files,['files'])) && bench=$$($(call eco_files,['bench']['files'])) \
	  || { echo "LATENCY FAIL: cannot read the file lists of $(ECO_SRC)/design.json"; exit 1; }; \
	$(MAKE) --no-print-directory latency LATENCY_DIR=build/eco/latency \
	  LATENCY_SOURCES="$$rtl $(ECO_SRC)/tb/cells/*.v $(ECO_SRC)/tb/models/*.v $$bench $(ECO_SRC)/tb/latency_tb.sv"

# LATENCY ON THE ROUTED NETLIST
# tests/netlist/latency_netlist_tb.sv runs the bench on the flat netlist and
# reads the registers by the names that the register record of synthesis
# gives them. Zero delay, with the kit's cell models as for the netlist
# simulations. Registers without reset start from a random value (-initreg),
# as in silicon. From X the bench failed on an unknown path status, because
# the gate models carry X where the RTL's branches pick a value.
LATENCY_NETLIST        ?= $(FLOW_RESULTS)/6_final.v
LATENCY_RECORD         ?= $(SYNTH_DIR)/registers.tsv
LATENCY_BENCH          ?= $(BENCH_FILES)
LATENCY_NETLIST_DIR    := build/latency_netlist
LATENCY_NETLIST_INIT   ?= random:1
LATENCY_NETLIST_WALL_S ?= 1800

latency-netlist:
	@[ -n "$(LATENCY_BENCH)" ] || { echo "LATENCY NETLIST FAIL: no bench files"; exit 1; }
	@for input in $(LATENCY_NETLIST) $(LATENCY_RECORD) $(NETSIM_SRAM) $(LATENCY_BENCH) tests/netlist/latency_netlist_tb.sv; do \
	  [ -r $$input ] || { echo "LATENCY NETLIST FAIL: cannot read $$input"; exit 1; }; \
	done
	rm -rf $(LATENCY_NETLIST_DIR)
	mkdir -p $(LATENCY_NETLIST_DIR)
	python3 scripts/netsim_cells.py $(LATENCY_NETLIST) $(NETSIM_MODELS) $(LATENCY_NETLIST_DIR)/cells.v \
	  --macro fakeram7_2048x39 || { echo "LATENCY NETLIST FAIL: no cell models"; exit 1; }
	python3 scripts/netsim_probes.py latency $(LATENCY_NETLIST) $(LATENCY_RECORD) \
	  $(LATENCY_NETLIST_DIR)/latency_probes.svh --instance bench.dut || { echo "LATENCY NETLIST FAIL: no probe list"; exit 1; }
	timeout $(LATENCY_NETLIST_WALL_S) poppy sim $(LATENCY_NETLIST_DIR)/cells.v $(NETSIM_SRAM) $(LATENCY_NETLIST) \
	  $(LATENCY_BENCH) tests/netlist/latency_netlist_tb.sv \
	  --top latency_netlist_tb +test=$(LATENCY_TEST) +period_ns=1.0 -nospecify -initreg $(LATENCY_NETLIST_INIT) \
	  --timescale 1ns/1ps +incdir+$(LATENCY_NETLIST_DIR) \
	  --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) --cache $(LATENCY_NETLIST_DIR)/cache \
	  > $(LATENCY_NETLIST_DIR)/sim.log 2>&1; \
	status=$$?; grep "^FIGURE \(read\|aligner\)\|^LATENCY\|^BENCH" $(LATENCY_NETLIST_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^LATENCY NETLIST PASS$$" $(LATENCY_NETLIST_DIR)/sim.log; then \
	  grep -q "^LATENCY NETLIST FAIL" $(LATENCY_NETLIST_DIR)/sim.log || echo "LATENCY NETLIST FAIL: the simulator ended with status $$status"; \
	  exit 1; \
	fi

# The ECO's routed netlist with the register record of the patched synthesis,
# and the copy's bench and SRAM model.
eco-latency-netlist: eco-source
	bench=$$($(call eco_files,['bench']['files'])) \
	  || { echo "LATENCY NETLIST FAIL: cannot read the file lists of $(ECO_SRC)/design.json"; exit 1; }; \
	$(MAKE) --no-print-directory latency-netlist LATENCY_NETLIST=$(ECO_FLOW_RESULTS)/6_final.v \
	  LATENCY_RECORD=$(ECO_RECORD) LATENCY_BENCH="$$bench" NETSIM_SRAM=$(ECO_SRC)/tb/models/fakeram7_2048x39.v \
	  LATENCY_NETLIST_DIR=build/eco/latency_netlist
