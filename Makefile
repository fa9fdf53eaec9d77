SHELL := /bin/bash

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

CONFIG := signoff/ranchi_mta.toml

include $(sort $(wildcard tools/*.mk))

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def

.PHONY: all model test-model cases bench mutants mutant-proof coverage early-synth early \
        check-floorplan picture picture-routed layout power-sources clock-report \
        targets spare-check spare-table clock-gates hold-buffers hold-ends pin-order pin-table power-table generated ci signoff signoff-record clean

all: place

# MODELS
# The Murphi models run outside CI.
model:
	$(MAKE) -C model

test-model:
	python3 -m pytest -q model

cases:
	python3 tests/cases/generate.py

# SIGN-OFF RUNS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# RESET CROSSINGS
# The crossing entry of the core reset names every register that the reset
# reaches and clears, from the crossings table of the routed netlist. The
# crossings run fails while the entry is out of date, but still writes its
# table.
.PHONY: reset-clears
reset-clears:
	-signoff run $(CONFIG) --only crossings --out build/signoff/crossings
	python3 scripts/reset_clears.py build/signoff/crossings/crossings/crossings.tsv signoff/reset_clears.toml

# PROTECTION BENCH
# The second bench of the block, run once for each case as sign-off runs an
# extra bench. PROTECTION_ROOT points the RTL at another checkout.
PROTECTION_DIR     := build/protection_bench
PROTECTION_RUNS    := beyond inside far_sequence forced_relock forced_relock_late \
                      forced_wait forced_wait_express later_followed \
                      delay_limit delay_limit_swapped \
                      core_restart_0 core_restart_1 core_restart_2 core_restart_3 \
                      far_restart_0 far_restart_1 far_restart_2 far_restart_3 far_restart_4 \
                      restart_seven_0 restart_seven_1 restart_seven_2 \
                      same_restart_0 same_restart_1 same_restart_2 same_restart_3 same_restart_4 \
                      same_restart_5 same_restart_6 same_restart_7 \
                      behind_restart_0 behind_restart_1 behind_restart_2 behind_restart_3 \
                      behind_restart_4 behind_restart_5 behind_restart_6 behind_restart_7
PROTECTION_JOBS    ?= 4
PROTECTION_ROOT    ?= .
PROTECTION_SOURCES  = $(addprefix $(PROTECTION_ROOT)/,$(RTL_FILES)) $(wildcard tb/cells/*.v) $(wildcard tb/models/*.v) \
                      tb/bench_pkg.sv tb/line_loop.sv tests/protection/protection_tb.sv

.PHONY: protection-bench
protection-bench:
	rm -rf $(PROTECTION_DIR)
	mkdir -p $(PROTECTION_DIR)
	@if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module protection_tb -j $(PROTECTION_JOBS) \
	    --Mdir $(PROTECTION_DIR)/obj -o sim $(PROTECTION_SOURCES) > $(PROTECTION_DIR)/build.log 2>&1; then \
	  echo "PROTECTION BENCH: the bench did not build, see $(PROTECTION_DIR)/build.log"; \
	  echo "PROTECTION BENCH: 0 runs passed, $(words $(PROTECTION_RUNS)) failed"; \
	  exit 1; \
	fi
	@passed=0; failed=0; \
	for run in $(PROTECTION_RUNS); do \
	  log=$(PROTECTION_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(PROTECTION_DIR)/obj/sim +test=$$run +period_ns=1.0 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); \
	    printf 'PASS test=%s (%.1f s)\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL test=%s (%.1f s, exit status %s)\n' $$run $$seconds $$status; \
	    grep 'BENCH FAIL\|%Error' $$log | head -n 3; \
	  fi; \
	done; \
	echo "PROTECTION BENCH: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BOUNDARY BENCH
# Runs at the line, reset and client boundaries, built and run as the
# protection bench is. BOUNDARY_ROOT points the RTL at another checkout, whose
# own design file gives the list of RTL files.
BOUNDARY_DIR     := build/boundary_bench
BOUNDARY_RUNS    := header line_reset_short tready_reset_edge reset_crossing startup_order line_reset_long
BOUNDARY_JOBS    ?= 4
BOUNDARY_ROOT    ?= .
BOUNDARY_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BOUNDARY_ROOT)/design.json'))['files']))")
BOUNDARY_SOURCES  = $(addprefix $(BOUNDARY_ROOT)/,$(BOUNDARY_RTL)) $(wildcard tb/cells/*.v) $(wildcard tb/models/*.v) \
                    tb/bench_pkg.sv tb/line_loop.sv tests/boundary/boundary_tb.sv

.PHONY: boundary-bench
boundary-bench:
	rm -rf $(BOUNDARY_DIR)
	mkdir -p $(BOUNDARY_DIR)
	@if [ -z "$(BOUNDARY_RTL)" ] || ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module boundary_tb \
	    -j $(BOUNDARY_JOBS) --Mdir $(BOUNDARY_DIR)/obj -o sim $(BOUNDARY_SOURCES) > $(BOUNDARY_DIR)/build.log 2>&1; then \
	  echo "BOUNDARY BENCH: the bench did not build, see $(BOUNDARY_DIR)/build.log"; \
	  echo "BOUNDARY BENCH: 0 runs passed, $(words $(BOUNDARY_RUNS)) failed"; \
	  exit 1; \
	fi
	@passed=0; failed=0; \
	for run in $(BOUNDARY_RUNS); do \
	  log=$(BOUNDARY_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BOUNDARY_DIR)/obj/sim +test=$$run +period_ns=1.0 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); \
	    printf 'PASS test=%s (%.1f s)\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL test=%s (%.1f s, exit status %s)\n' $$run $$seconds $$status; \
	    grep 'BENCH FAIL\|%Error' $$log | head -n 8; \
	  fi; \
	done; \
	echo "BOUNDARY BENCH: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The surviving mutant of the tag-discard enable must be proved equal at the
# outputs of protection_core, and two mutants that change an output must be
# found different. Any other outcome fails.
mutant-proof:
	python3 scripts/mutant_proof.py --out build/mutant_proof

early-synth: synth
	signoff run $(CONFIG) --early $(SYNTH_DIR)/ranchi_mta.v --out build/signoff/early_synth

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early_place

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

picture: place
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# ROUTED LAYOUT
FINAL_DEF     := $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_SPEF    := $(FLOW_RESULTS)/6_final.spef

layout: finish

picture-routed: finish
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(CURDIR)/doc/layout_routed.png LAYOUT_VIEW=routed \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# The feed points follow the M9 straps, which the floorplan fixes. The file is
# committed, so that sign-off reads it without a layout.
power-sources: floorplan
	python3 scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb.def --output signoff/power_sources.toml

# POWER TABLE
# The sign-off's power of a routed layout taken apart by cause, from a
# sign-off output folder (its instance power, activity, clock groups, SS
# parasitics and report) and the netlist that it read. The enable probe runs
# first on the RTL of this checkout.
POWER_SIGNOFF ?= build/signoff/full
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_SPEF    ?= $(POWER_SIGNOFF)/parasitics/SS.spef
POWER_DIR     := build/power_table

power-table: enable-probe
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_DIR) \
	  sta -no_init -no_splash -threads 4 -exit scripts/power_split.tcl > $(POWER_DIR)/split.log 2>&1; \
	status=$$?; grep "^POWER SPLIT" $(POWER_DIR)/split.log; \
	if [ $$status -ne 0 ] || ! grep -q "^POWER SPLIT [0-9]" $(POWER_DIR)/split.log; then \
	  grep -q "^POWER SPLIT FAIL" $(POWER_DIR)/split.log || echo "POWER SPLIT FAIL: the timer ended with status $$status"; \
	  exit 1; \
	fi
	python3 scripts/power_table.py $(POWER_SIGNOFF) $(POWER_NETLIST) --split $(POWER_DIR) \
	  --probe $(PROBE_DIR)/sim.log --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(POWER_DIR)

# GENERATED FILES
# Fresh copies of the committed generated files, from the same generators, for
# the sign-off comparison. The pin table is written even where pins miss their
# groups (exit 1), because make pin-order reports those.
GENERATED_DIR := build/generated

generated: finish
	rm -rf $(GENERATED_DIR)
	mkdir -p $(GENERATED_DIR)/cases
	python3 tests/cases/generate.py --output $(GENERATED_DIR)/cases
	python3 scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb.def --output $(GENERATED_DIR)/power_sources.toml
	python3 scripts/pin_order.py $(FINAL_DEF) --rst $(GENERATED_DIR)/pin_order.rst || [ $$? -eq 1 ]

# OWN CHECKS ON THE ROUTED LAYOUT
# Insertion delay, skew, the shares of the clock path and the crossing bounds'
# slack in each mode at SS and FF, one session a mode and corner, from the
# routed netlist and its extracted parasitics.
clock-report: finish
	CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_OUT=$(CURDIR)/build/clock_report \
	  CLOCK_CONFIG=$(CURDIR)/$(CONFIG) sta -no_init -no_splash -exit scripts/clock_report.tcl

# TARGETS_FLAGS passes options to the check, such as --hold-limit.
TARGETS_FLAGS ?=

targets: finish
	python3 scripts/check_targets.py $(FINAL_DEF) flow/config.mk $(TARGETS_FLAGS)

# SPARE CELLS
# The spare stage writes its cells as it placed them beside the placement's
# results. The check holds the final layout to that list, and the table is
# generated from both.
SPARE_RECORD := $(FLOW_RESULTS)/spare_cells.tsv

spare-check: finish
	python3 scripts/spare_check.py $(SPARE_RECORD) $(FINAL_DEF)

spare-table: finish
	python3 scripts/spare_table.py $(SPARE_RECORD) $(FINAL_DEF) --output doc/spare_cells.rst \
	  --source "the routed layout of commit $$(git rev-parse --short HEAD)"

# The hold buffers of the routed layout by binding mode and endpoint class.
hold-buffers: finish
	tclsh scripts/hold_buffers.tcl

# The ends that miss hold after the clock tree and before its hold repair, by
# class, in every mode at SS and FF, on the parasitics estimated from the
# placement.
# The DEF keeps no routing layers, so the clock wires are priced on M4 to M7,
# where the tree is routed, and not at the platform's clock wire resistance.
hold-ends: cts
	HOLD_ENDS_DEF=$(FLOW_RESULTS)/4_cts_unrepaired.def HOLD_ENDS_CLOCK_LAYERS="M4 M5 M6 M7" tclsh scripts/hold_ends.tcl

# The clock gates of the routed netlist by what they drive, for the
# specification's description of the trees.
clock-gates: finish
	python3 scripts/clock_gates.py $(FINAL_NETLIST)

# The table of every pin, held to the floorplan's pin groups. The committed
# doc/pin_order.rst is renewed from the generated copy by make pin-table.
pin-order: finish
	mkdir -p build/pin_order
	python3 scripts/pin_order.py $(FINAL_DEF) --rst build/pin_order/pin_order.rst

pin-table: generated
	cp $(GENERATED_DIR)/pin_order.rst doc/pin_order.rst

# The abstract of make views against an earlier release's (ABSTRACT_OLD):
# size, every pin's direction, use and shapes, and the obstructions.
ABSTRACT_OLD ?=

.PHONY: compare-abstract
compare-abstract:
	@[ -n "$(ABSTRACT_OLD)" ] || { echo "ABSTRACT FAIL: no ABSTRACT_OLD given"; exit 1; }
	python3 scripts/compare_abstract.py $(ABSTRACT_OLD) build/views/ranchi_mta.lef

# FUNCTIONAL ECO
# An ECO on the routed database of the release leaves rtl/ and tb/ as they
# are. Its changes are patches, given as ECO_RTL_PATCH and ECO_TB_PATCH and
# applied to a copy under build/, whose design file names the patched
# files. Its sign-off configuration is ECO_CONFIG. The release has no ECO,
# so each of these must be given on the command line.
ECO_SRC       := build/eco/src
ECO_RTL_PATCH ?=
ECO_TB_PATCH  ?=

ECO_SOURCES   = $(ECO_RTL_PATCH) $(ECO_TB_PATCH) design.json scripts/eco_design.py $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.svh tb/*/*.v)

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

# The copy is made again when the content or the names of its sources
# change, not their dates, so that a switch to another patch is seen.
$(ECO_SRC).sha256: $(ECO_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@sum=$$({ echo $(ECO_SOURCES); cat $(ECO_SOURCES); } | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; fi

$(ECO_SRC)/design.json: $(ECO_SRC).sha256
	@[ -n "$(ECO_RTL_PATCH)" ] && [ -r "$(ECO_RTL_PATCH)" ] || { echo "ECO FAIL: no ECO_RTL_PATCH given, or it cannot be read"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),patch -p1 -s -d $(ECO_SRC) < $(ECO_TB_PATCH))
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@.part
	mv $@.part $@

# ECO CHECKS
# The own checks on the ECO's files: eco-latency on the patched copy, the
# netlist simulations on the ECO's routed netlist with the record of the
# patched synthesis, and the layout checks on its DEF, netlist and SPEF.
# These targets build none of their inputs, and fail when one is missing.
ECO_FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/ranchi_mta/eco1
ECO_RECORD       ?= build/eco/synth/registers.tsv
ECO_CONFIG       ?=
ECO_FINAL_DEF     = $(ECO_FLOW_RESULTS)/6_final.def
ECO_FINAL_NETLIST = $(ECO_FLOW_RESULTS)/6_final.v
ECO_FINAL_SPEF    = $(ECO_FLOW_RESULTS)/6_final.spef
ECO_OWN_CHECKS   := eco-latency eco-latency-netlist eco-scan-shift eco-x-check eco-capture-sim \
                    eco-clock-report eco-targets eco-pin-order

# A shell command that prints a file list of the copy's design file.
eco_files = python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))$(1)))"

# $(1) label of the check, $(2) its input files
require_inputs = @for input in $(2); do [ -r $$input ] || { echo "$(1) FAIL: cannot read $$input"; exit 1; }; done

.PHONY: eco-clock-report eco-targets eco-pin-order eco-checks

eco-clock-report:
	$(call require_inputs,CLOCK REPORT,$(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_FINAL_DEF) $(ECO_CONFIG))
	CLOCK_NETLIST=$(ECO_FINAL_NETLIST) CLOCK_SPEF=$(ECO_FINAL_SPEF) CLOCK_DEF=$(ECO_FINAL_DEF) CLOCK_OUT=$(CURDIR)/build/eco/clock_report \
	  CLOCK_CONFIG=$(abspath $(ECO_CONFIG)) sta -no_init -no_splash -exit scripts/clock_report.tcl

eco-targets:
	$(call require_inputs,TARGET CHECK,$(ECO_FINAL_DEF))
	python3 scripts/check_targets.py $(ECO_FINAL_DEF) flow/config.mk $(TARGETS_FLAGS)

eco-pin-order:
	$(call require_inputs,PIN ORDER,$(ECO_FINAL_DEF))
	mkdir -p build/eco/pin_order
	python3 scripts/pin_order.py $(ECO_FINAL_DEF) --rst build/eco/pin_order/pin_order.rst

# Every ECO check is run and reported, and any failure fails the target.
eco-checks:
	bash scripts/ci_steps.sh $(ECO_OWN_CHECKS)

# The ECO's sign-off configuration runs the patched bench, mutants and
# coverage on the copy.
# The worst setup slack into each register that the ECO changed, at SS in
# func, on the release's routed netlist and on the ECO's (a report).
CONE_LIBS = $(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_SS_nldm_2*.lib*)) $(KIT_LIBS)/fakeram7_2048x39.lib

.PHONY: eco-cone-paths
eco-cone-paths:
	mkdir -p build/eco/cone_paths
	for layout in base $(ECO_VARIANT); do \
	  CONE_NETLIST=$(FLOW_WORK)/results/asap7/ranchi_mta/$$layout/6_final.v \
	  CONE_SPEF=$(FLOW_WORK)/results/asap7/ranchi_mta/$$layout/6_final.spef \
	  CONE_LIBS="$(CONE_LIBS)" CONE_MODE=func CONE_OUT=build/eco/cone_paths/$$layout.txt \
	    sta -no_init -no_splash -exit scripts/cone_paths.tcl || exit 1; \
	done
	sort -k2 -n build/eco/cone_paths/base.txt | head -n 5
	sort -k2 -n build/eco/cone_paths/$(ECO_VARIANT).txt | head -n 5

.PHONY: eco-bench eco-mutants eco-coverage
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: eco-source
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco_mutants

eco-coverage: eco-source
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco_coverage

# The routed netlist of the ECO against the synthesis of the patched RTL,
# register by register: every register, clock gate and macro input and every
# output port but the scan outputs must have the same function of register
# outputs and input ports in both. The RVT cells of the leakage recovery
# need their own libraries.
.PHONY: eco-check
eco-check: eco
	python3 eco/eco_cones.py --check --skip-ports "scan_out*" \
	  --old $(ECO_RESULTS)/6_final.v --old-registers $(SYNTH_DIR)/registers.tsv \
	  --new $(ECO_SYNTH_DIR)/ranchi_mta.v --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
	  --liberty $(call view_libs,SS) --out build/eco/check

# FULL SIGN-OFF
# The own checks run first and every one is reported; the command then
# judges the routed layout. A failure of any fails the target. make
# signoff-eco judges an ECO on the release's routed database, with its
# patches and configuration given as above.
OWN_CHECKS := latency latency-netlist scan-shift x-check capture-sim clock-report targets pin-order

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-eco eco-generated eco-picture

signoff: finish generated
	status=0; \
	bash scripts/ci_steps.sh $(OWN_CHECKS) || status=1; \
	signoff run $(CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The pin table of the ECO's layout, for the sign-off comparison with the
# committed one, which the ECO must leave as it is.
eco-generated: eco
	mkdir -p build/eco/generated
	python3 scripts/pin_order.py $(ECO_FINAL_DEF) --rst build/eco/generated/pin_order.rst || [ $$? -eq 1 ]

eco-picture: eco
	LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_IMAGE=$(CURDIR)/doc/layout_routed.png LAYOUT_VIEW=routed \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

signoff-eco: eco eco-generated
	@[ -n "$(ECO_CONFIG)" ] || { echo "ECO FAIL: no ECO_CONFIG given"; exit 1; }
	status=0; \
	bash scripts/ci_steps.sh $(ECO_OWN_CHECKS) || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff/$(ECO_VARIANT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-record: finish generated
	signoff run $(CONFIG) --out build/signoff/full --record

# CI
# Each step is run even when an earlier one fails, so that the log shows every
# result; the summary line counts them.
CI_STEPS := test-model bench protection-bench boundary-bench latency mutants coverage synth place equivalence-placed early check-floorplan

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)


.PHONY: FORCE
FORCE:

clean:
	rm -rf build/*
