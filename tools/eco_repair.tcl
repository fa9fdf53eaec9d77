# Timing repair of the functional ECO on the routed layout, with laypnr's
# routed repair. Setup is repaired to the leakage recovery's floor of 100 ps,
# because sign-off's extraction reads long wires slower than the repair's
# own, and hold to the routed ECO's margin of 8 ps.
set hold_cells [get_lib_cells {HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_routed_timing \
  -rounds 3 \
  -setup_margin $::env(RECOVERY_SETUP_SLACK) \
  -hold_margin $::env(RECOVERY_HOLD_SLACK) \
  -extract_args [list -for_timing -ext_model_file $::env(RCX_RULES)]
set_dont_use $hold_cells

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
