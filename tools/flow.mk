# Layout stages through OpenROAD-flow-scripts, with laypnr as the OpenROAD
# executable. Databases of every step land in build/flow/results.

FLOW_CONFIG   := $(CURDIR)/flow/config.mk
FLOW_WORK     := $(CURDIR)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/ranchi_mta/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/ranchi_mta/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/ranchi_mta/base
FLOW_NETLIST  ?= build/synth/ranchi_mta.v
FLOW_SDC      ?= build/synth/ranchi_mta.sdc
FLOW_THREADS  ?= 8
LAYPNR        ?= /usr/local/bin/laypnr

# The synthesized netlist stands in for the flow's own synthesis. Its copies
# are named old to make (-o), or every call would redo every stage.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates:
# each group's checksum is kept beside the results, and a new one clears the
# databases of that stage and of every later one.
# The constraints and the global route's layer settings are read at the
# floorplan and carried from stage to stage, so a change to them redoes every
# stage.
FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(addprefix flow/,floorplan.tcl pins.tcl bus_registers.tcl pdn.tcl tapcell.tcl scan_insert.tcl layer_rc.tcl) \
                    flow/route_layers.tcl $(wildcard constraints/*.sdc)
PLACE_INPUTS     := flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_INPUTS       := flow/clock_tree.tcl flow/clock_tree_post.tcl flow/scan_reorder.tcl flow/pin_buffers.tcl flow/port_registers.tcl \
                    tools/clock_tree_options.tcl tools/trunk_layers.tcl
ROUTE_INPUTS     := tools/route_eco.tcl
RECOVERY_INPUTS  := flow/leakage_recovery.tcl
FINISH_INPUTS    := $(wildcard flow/finish_*.tcl)

# The leakage recovery runs in the fill cell step, the last of stage 5, so its
# group names the databases of that step beside the later stages.
stage_check = mkdir -p $(FLOW_RESULTS); \
  sum=$$(cat /dev/null $(2) | sha256sum | cut -c1-64); \
  if [ "$$sum" != "$$(cat $(FLOW_RESULTS)/.$(1).sha256 2>/dev/null)" ]; then \
    echo "inputs of $(1) changed: clearing $(if $(4),$(notdir $(4)) and )stages $(3) to 6"; \
    rm -f $(4); \
    for stage in $$(seq $(3) 6); do rm -f $(FLOW_RESULTS)/$${stage}_*.odb $(FLOW_RESULTS)/$${stage}_*.sdc; done; \
    rm -f $(FLOW_RESULTS)/6_final.*; \
    echo "$$sum" > $(FLOW_RESULTS)/.$(1).sha256; \
  fi

# A netlist or SDC whose content is unchanged leaves every stage in place.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	if ! cmp -s $< $@; then \
	  rm -f $(FLOW_RESULTS)/[1-6]_*.odb $(FLOW_RESULTS)/[2-6]_*.sdc $(FLOW_RESULTS)/1_synth.sdc; \
	  cp $< $@; \
	else touch $@; fi

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	if ! cmp -s $< $@; then \
	  rm -f $(FLOW_RESULTS)/[1-6]_*.odb $(FLOW_RESULTS)/[2-6]_*.sdc $(FLOW_RESULTS)/1_synth.sdc; \
	  cp $< $@; \
	else touch $@; fi

# Synthesis leaves the SDC beside the netlist.
build/synth/ranchi_mta.sdc: build/synth/ranchi_mta.v ;

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route finish layout views clean_flow
floorplan: $(FLOW_INPUTS)
	@$(call stage_check,floorplan,$(FLOORPLAN_INPUTS),2)
	$(FLOW_MAKE) floorplan

place: floorplan
	@$(call stage_check,place,$(PLACE_INPUTS),3)
	$(FLOW_MAKE) place
	if [ $(FLOW_RESULTS)/3_place.odb -nt $(FLOW_RESULTS)/3_place.odb.v ]; then \
	  rm -f $(FLOW_RESULTS)/2_floorplan.odb.def $(FLOW_RESULTS)/3_place.odb.def $(FLOW_RESULTS)/3_place.odb.v; \
	  $(FLOW_MAKE) 2_floorplan.odb.def 3_place.odb.def 3_place.odb.v; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place; \
	  echo "source $(CURDIR)/constraints/capture.sdc" > $(FLOW_RESULTS)/3_place_capture.sdc; \
	  REPORT_MODE=capture $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place_capture; \
	fi

cts: place
	@$(call stage_check,cts,$(CTS_INPUTS),4)
	$(FLOW_MAKE) cts

grt: cts
	@$(call stage_check,route,$(ROUTE_INPUTS),5)
	$(FLOW_MAKE) grt

route: grt
	@$(call stage_check,recovery,$(RECOVERY_INPUTS),6,$(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb)
	$(FLOW_MAKE) route

finish: route
	@$(call stage_check,finish,$(FINISH_INPUTS),6)
	$(FLOW_MAKE) finish

# HAND-OFF VIEWS
# GDS, routed netlist and SPEF are copied. The constraints of each mode and
# corner are written by OpenSTA on the routed netlist, because it runs the
# same branch of the sign-off SDC procedures as sign-off, where laypnr picked
# other reference registers. laypnr writes the timing view of each corner, with
# the options of tools/view_timing_options.tcl, and the abstract. The views are
# then read back. The pin table, held to the abstract too, goes with the views,
# and the read-back table lands in doc/.
# VIEW_RESULTS may name another routed layout, which is then taken as it is.
VIEW_DIR     ?= $(CURDIR)/build/views
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_LAYOUT  ?= $(if $(filter $(FLOW_RESULTS),$(VIEW_RESULTS)),the layout of commit $(shell git rev-parse --short HEAD),the layout in $(VIEW_RESULTS))
KIT_LIBS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_FAMILIES := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
view_libs = $(foreach flavour,LVT SLVT RVT,$(foreach family,$(KIT_FAMILIES),$(KIT_LIBS)/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(family)))) \
  $(KIT_LIBS)/fakeram7_2048x39.lib

views: $(if $(filter $(FLOW_RESULTS),$(VIEW_RESULTS)),finish)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/constraints
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/ranchi_mta.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_DIR)/ranchi_mta.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_DIR)/ranchi_mta.spef
	status=0; \
	for corner in slow fast; do \
	  sessions=""; \
	  libraries="$(call view_libs,SS)"; if [ $$corner = fast ]; then libraries="$(call view_libs,FF)"; fi; \
	  for mode in func shift capture; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$libraries" VIEW_DIR=$(VIEW_DIR) \
	      RESULTS_DIR=$(abspath $(VIEW_RESULTS)) PROJECT_HOME=$(CURDIR) \
	      sta -no_init -no_splash -threads 1 -exit flow/view_constraints.tcl > $(VIEW_DIR)/constraints_$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || status=1; done; \
	done; \
	if [ $$status != 0 ]; then tail -n 5 $(VIEW_DIR)/constraints_*.log; exit 1; fi
	VIEW_CORNER=slow VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$(call view_libs,SS)" RESULTS_DIR=$(abspath $(VIEW_RESULTS)) PROJECT_HOME=$(CURDIR) \
	  $(LAYPNR) -no_init -threads 4 -exit flow/views.tcl > $(VIEW_DIR)/views_slow.log 2>&1 || { tail -n 20 $(VIEW_DIR)/views_slow.log; exit 1; }
	VIEW_CORNER=fast VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$(call view_libs,FF)" RESULTS_DIR=$(abspath $(VIEW_RESULTS)) PROJECT_HOME=$(CURDIR) \
	  $(LAYPNR) -no_init -threads 4 -exit flow/views.tcl > $(VIEW_DIR)/views_fast.log 2>&1 || { tail -n 20 $(VIEW_DIR)/views_fast.log; exit 1; }
	rm -f $(VIEW_DIR)/model_func_*.sdc
	status=0; \
	python3 scripts/pin_order.py $(VIEW_RESULTS)/6_final.def --lef $(VIEW_DIR)/ranchi_mta.lef --rst $(VIEW_DIR)/pin_order.rst || status=1; \
	READBACK_VIEWS=$(VIEW_DIR) READBACK_LAYOUT="$(VIEW_LAYOUT)" sta -no_init -no_splash -exit scripts/view_readback.tcl || status=1; \
	if [ -f $(VIEW_DIR)/readback/view_readback.rst ]; then cp $(VIEW_DIR)/readback/view_readback.rst doc/view_readback.rst; fi; \
	ls -l $(VIEW_DIR); \
	exit $$status

clean_flow:
	rm -rf $(FLOW_WORK)
