# Synthesis of the patched copy for the functional ECO, with the script and
# command of make synth. The copy is written anew by make eco-source, so the
# netlist is redone only when the content of its inputs changes.
ECO_SYNTH_DIR := build/eco/synth

eco_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")

.PHONY: eco-synth
eco-synth: eco-source
	@mkdir -p $(ECO_SYNTH_DIR)
	@sum=$$(cat tools/synth.tcl $(ECO_SRC)/design.json $(eco_files) $(wildcard constraints/*.sdc) | sha256sum | cut -c1-64); \
	if [ -f $(ECO_SYNTH_DIR)/ranchi_mta.v ] && [ "$$sum" = "$$(cat $(ECO_SYNTH_DIR)/.inputs.sha256 2>/dev/null)" ]; then \
	  echo "eco-synth: inputs unchanged, $(ECO_SYNTH_DIR)/ranchi_mta.v kept"; \
	else \
	  rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) && \
	  echo "gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc [files of $(ECO_SRC)/design.json]" && \
	  { gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc $(eco_files) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; } && \
	  echo "source $(abspath constraints/flow.sdc)" > $(ECO_SYNTH_DIR)/ranchi_mta.sdc && \
	  grep -h "FLOW-040\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log && \
	  echo "$$sum" > $(ECO_SYNTH_DIR)/.inputs.sha256; \
	fi

