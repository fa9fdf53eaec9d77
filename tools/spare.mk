# METAL-ONLY TRIAL ON THE SPARE CELLS
# A scratch copy of the routed database, outside the release: flow/spare_trial.tcl
# puts two spare inverters into one net by reconnection and routing alone, in
# laypnr, through the flow's variant spare_trial. Its results and the untouched
# routed DEF, the start of its frozen check, land in build/spare_trial.
TRIAL_DIR := build/spare_trial

.PHONY: spare-trial spare-trial-frozen
spare-trial: finish
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(TRIAL_DIR)/start.def
	TRIAL_START_ODB=../base/6_final.odb TRIAL_START_SDC=../base/6_final.sdc TRIAL_DIR=$(abspath $(TRIAL_DIR)) \
	  $(FLOW_MAKE) FLOW_VARIANT=spare_trial run RUN_SCRIPT=$(CURDIR)/flow/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	  > $(TRIAL_DIR)/spare_trial.log 2>&1 || { tail -n 30 $(TRIAL_DIR)/spare_trial.log; echo "SPARE TRIAL FAIL"; exit 1; }
	grep "FLW-099[357]" $(TRIAL_DIR)/spare_trial.log

spare-trial-frozen:
	signoff run signoff/ranchi_mta_spare_trial.toml --only frozen --out build/signoff/spare_trial
