# NETLIST SIMULATIONS
# The kit's cell models carry RVT names only, so each run first writes a copy
# under the LVT and SLVT names of the netlist into its own folder. Runs are
# four-state and zero delay (-nospecify), and start from X.
NETSIM_DIR      := build/netsim
NETSIM_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
NETSIM_ORDER    ?= $(dir $(NETSIM_NETLIST))scan_chain_order.txt
NETSIM_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_SRAM     ?= tb/models/fakeram7_2048x39.v
NETSIM_RECORD   ?= $(SYNTH_DIR)/registers.tsv
NETSIM_DESIGN   ?= design.json
NETSIM_THREADS  ?= 2
NETSIM_WALL_S   ?= 1800

# $(1) bench and folder, $(2) the bench's result label
define netsim_run
	@for input in $(NETSIM_NETLIST) $(NETSIM_SRAM) tb/netlist/$(1)_tb.sv; do \
	  [ -r $$input ] || { echo "$(2) FAIL: cannot read $$input"; exit 1; }; \
	done
	rm -rf $(NETSIM_DIR)/$(1)
	mkdir -p $(NETSIM_DIR)/$(1)
	python3 scripts/netsim_cells.py $(NETSIM_NETLIST) $(NETSIM_MODELS) $(NETSIM_DIR)/$(1)/cells.v \
	  --macro fakeram7_2048x39 || { echo "$(2) FAIL: no cell models"; exit 1; }
	$(if $(3),$(3) || { echo "$(2) FAIL: no probe list"; exit 1; })
	timeout $(NETSIM_WALL_S) poppy sim $(NETSIM_DIR)/$(1)/cells.v $(NETSIM_SRAM) $(NETSIM_NETLIST) tb/netlist/$(1)_tb.sv \
	  --top $(1)_tb -nospecify --timescale 1ns/1ps +incdir+tb/netlist +incdir+$(NETSIM_DIR)/$(1) \
	  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --cache $(NETSIM_DIR)/$(1)/cache \
	  > $(NETSIM_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; cat $(NETSIM_DIR)/$(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^$(2) PASS$$" $(NETSIM_DIR)/$(1)/sim.log; then \
	  grep -q "^$(2) FAIL" $(NETSIM_DIR)/$(1)/sim.log || echo "$(2) FAIL: the simulator ended with status $$status"; \
	  exit 1; \
	fi
endef

.PHONY: scan-shift x-check capture-sim eco-scan-shift eco-x-check eco-capture-sim

scan-shift:
	$(call netsim_run,scan_shift,SCAN SHIFT,python3 scripts/netsim_probes.py scan $(NETSIM_NETLIST) $(NETSIM_ORDER) $(NETSIM_DIR)/scan_shift/scan_chains.svh)

# The register record gives the fate of a reset register that synthesis
# removed. Without it, such a register passes only if it drives nothing.
x-check:
	$(call netsim_run,x_check,X CHECK,python3 scripts/reset_registers.py $(NETSIM_DESIGN) $(NETSIM_DIR)/x_check/reset_registers.tsv \
	  && python3 scripts/netsim_probes.py reset $(NETSIM_NETLIST) $(NETSIM_DIR)/x_check/reset_registers.tsv \
	  $(NETSIM_DIR)/x_check/reset_probes.svh --record $(NETSIM_RECORD))

capture-sim:
	$(call netsim_run,capture,CAPTURE SIM,python3 scripts/netsim_probes.py capture $(NETSIM_NETLIST) $(NETSIM_ORDER) $(NETSIM_DIR)/capture/capture_leaves.svh)

# ECO RUNS
# The same benches on the ECO's routed netlist and its scan order. The X
# check takes the reset registers from the patched copy and needs the record
# of the patched synthesis, because a missing record would let a lost
# register pass by name.
ECO_NETSIM = $(MAKE) --no-print-directory NETSIM_NETLIST=$(ECO_FLOW_RESULTS)/6_final.v NETSIM_DIR=build/eco/netsim

eco-scan-shift:
	$(ECO_NETSIM) scan-shift

eco-x-check: eco-source
	@[ -r $(ECO_RECORD) ] || { echo "X CHECK FAIL: cannot read $(ECO_RECORD)"; exit 1; }
	$(ECO_NETSIM) x-check NETSIM_RECORD=$(ECO_RECORD) NETSIM_DESIGN=$(ECO_SRC)/design.json

eco-capture-sim:
	$(ECO_NETSIM) capture-sim
