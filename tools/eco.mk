# Synthesis of the patched copy for the functional ECO, with the script and
# command of make synth. The copy is written anew by make eco-source, so the
# netlist is redone only when the content of its inputs changes.
ECO_SYNTH_DIR := build/eco/synth

eco_rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")

.PHONY: eco-synth
eco-synth: eco-source
	@mkdir -p $(ECO_SYNTH_DIR)
	@sum=$$(cat tools/synth.tcl $(ECO_SRC)/design.json $(eco_rtl_files) $(wildcard constraints/*.sdc) | sha256sum | cut -c1-64); \
	if [ -f $(ECO_SYNTH_DIR)/ranchi_mta.v ] && [ "$$sum" = "$$(cat $(ECO_SYNTH_DIR)/.inputs.sha256 2>/dev/null)" ]; then \
	  echo "eco-synth: inputs unchanged, $(ECO_SYNTH_DIR)/ranchi_mta.v kept"; \
	else \
	  rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) && \
	  echo "gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc [files of $(ECO_SRC)/design.json]" && \
	  { gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc $(eco_rtl_files) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; } && \
	  echo "source $(abspath constraints/flow.sdc)" > $(ECO_SYNTH_DIR)/ranchi_mta.sdc && \
	  grep -h "FLOW-040\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log && \
	  echo "$$sum" > $(ECO_SYNTH_DIR)/.inputs.sha256; \
	fi

# ECO ON THE ROUTED LAYOUT
# The ECO starts from the routed database of release 1.2 and from nothing
# else, so its DEF must have the release's checksum. eco/eco_cones.py finds
# the changed cones, eco/eco.tcl edits the layout in laypnr with the repair of
# eco_repair.tcl, and the flow's final report and GDS merge then run on the
# ECO's own variant. The whole is redone only when its inputs' content
# changes.
ECO_VARIANT   := eco1
ECO_RESULTS    = $(FLOW_WORK)/results/asap7/ranchi_mta/$(ECO_VARIANT)
ECO_LOGS       = $(FLOW_WORK)/logs/asap7/ranchi_mta/$(ECO_VARIANT)
ECO_START     := build/eco/start
ECO_START_MD5 ?= cc1a8a625e1f874ab5c8d4af1e6b52ed
ECO_CONES     := build/eco/cones
ECO_INPUTS     = $(ECO_START)/6_final.def $(addprefix $(FLOW_RESULTS)/6_final.,odb sdc v) \
                 $(addprefix $(SYNTH_DIR)/,ranchi_mta.v registers.tsv) $(addprefix $(ECO_SYNTH_DIR)/,ranchi_mta.v registers.tsv) \
                 eco/eco.tcl eco/eco_cones.py scripts/netlist_reader.py tools/eco_repair.tcl tools/eco.mk $(FLOW_CONFIG)

.PHONY: eco-start eco
eco-start: finish
	@sum=$$(md5sum < $(FLOW_RESULTS)/6_final.def | cut -c1-32); \
	if [ "$$sum" != "$(ECO_START_MD5)" ]; then \
	  echo "ECO START FAIL: $(FLOW_RESULTS)/6_final.def has MD5 $$sum, release 1.2 has $(ECO_START_MD5)"; \
	  exit 1; \
	fi; \
	echo "ECO START: $(FLOW_RESULTS)/6_final.def is release 1.2 ($$sum)"
	mkdir -p $(ECO_START)
	cmp -s $(FLOW_RESULTS)/6_final.def $(ECO_START)/6_final.def || cp $(FLOW_RESULTS)/6_final.def $(ECO_START)/6_final.def

eco: eco-start eco-synth
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$sum" = "$$(cat $(ECO_RESULTS)/.inputs.sha256 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, $(ECO_RESULTS) kept"; \
	  grep "^ECO SUMMARY" $(ECO_LOGS)/eco.log; \
	  exit 0; \
	fi; \
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_CONES) && mkdir -p $(ECO_RESULTS) && \
	python3 eco/eco_cones.py --old $(SYNTH_DIR)/ranchi_mta.v --old-registers $(SYNTH_DIR)/registers.tsv \
	  --new $(ECO_SYNTH_DIR)/ranchi_mta.v --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
	  --layout $(FLOW_RESULTS)/6_final.v --liberty $(SYNTH_LIBS) --prefix $(ECO_VARIANT)_ --out $(ECO_CONES) && \
	ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc ECO_PATCH=$(abspath $(ECO_CONES))/patch.tcl \
	  ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl \
	  $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null && \
	grep -q "^ECO SUMMARY routing" $(ECO_LOGS)/eco.log && [ -f $(ECO_RESULTS)/6_1_fill.odb ] \
	  || { tail -n 30 $(ECO_LOGS)/eco.log; echo "ECO FAIL: see $(ECO_LOGS)/eco.log"; exit 1; }; \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	cp $(FLOW_RESULTS)/scan_chain_order.txt $(ECO_RESULTS)/scan_chain_order.txt && \
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_LOGS)/eco_finish.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/eco_finish.log; exit 1; }; \
	grep "^ECO SUMMARY" $(ECO_LOGS)/eco.log; \
	echo "$$sum" > $(ECO_RESULTS)/.inputs.sha256
