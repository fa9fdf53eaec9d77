# ECO ON THE ROUTED LAYOUT
# The repairs before routing work on estimated wires, and the constraints
# that this step loads name the mean-arrival registers of the tree as it
# stood before repair. On the extracted wires of the first routed layouts a
# few ends still missed hold, such as scan_in[0] by 7 ps. The constraints are
# read again against the routed tree, hold and setup are repaired on
# parasitics extracted for timing with 8 ps of hold margin, and the touched
# nets are routed again. Without -for_timing the extraction read one shift
# hold path 14 ps better than sign-off does, and the ECO left it; with 2 ps
# of margin sign-off still found ring_in_data[8] 0.6 ps short in shift.
# With 4 ps the ECO of the layout of c160703 ended at 4.5 ps of worst hold
# slack, and sign-off found ring_in_data[5] 0.8 ps short in shift at FF, so
# the margin is 8 ps.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_input_delay -clock $clock -clock_fall [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
  unset_output_delay -clock $clock -clock_fall [all_outputs]
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The hold repair takes the delay cells of the clock tree stage.
set hold_cells [get_lib_cells {HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_routed_timing \
  -rounds 3 \
  -hold_margin 8 \
  -extract_args [list -for_timing -ext_model_file $::env(RCX_RULES)]

set_dont_use $hold_cells
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
