# TRUNKS
# The tree builder gives the nets behind its root buffers a rule of its own.
# From each clock port, every net up to the leaf buffers at the controllers
# and the ring mux is part of the trunk, so it takes the trunk rule and M6-M7.
proc trunk_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
      lappend nets {*}[trunk_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set block [ord::get_db_block]

# SLVT CLOCK GATES
# The tree builder sizes the copies of the clock gates in the base flavour,
# and the repairs may change a gate's flavour for its enable path. Every gate
# is set to SLVT here and kept from the repairs, so that the whole clock
# network stays SLVT.
set slvt_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG.*_ASAP7_75t_)L$} $master -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr slvt_gates
  }
  if {[string match ICG* $master]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 944 "Set $slvt_gates clock gates to SLVT."

set ::trunk_names {}
foreach port {clk_core clk_line clk_ring scan_clk} {
  foreach net [trunk_nets [[$block findBTerm $port] getNet]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend ::trunk_names [$net getName]
  }
}
source $::env(PROJECT_HOME)/tools/trunk_layers.tcl
utl::info FLW 943 "Trunk rule on [llength $::trunk_names] nets: $::trunk_names"

# TIMING WITH THE BUILT TREE
# The port budgets count from the mean arrival of the tree, so the
# constraints are read again now that the tree stands.
# The delays of the first reading stay beside the new ones where they were
# added to another clock's, so every port delay is removed first.
set ::clock_tree_built 1
proc read_constraints_with_tree {} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_input_delay -clock $clock -clock_fall [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
    unset_output_delay -clock $clock -clock_fall [all_outputs]
  }
  read_sdc $::env(LAYOUT_SDC)
  estimate_parasitics -placement
}
read_constraints_with_tree

# The registers that capture the bus inputs move up the tree, and the
# constraints are read again, since the register nearest the mean may be one
# of them.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
read_constraints_with_tree

# SCAN ORDER
# The chains are ordered by the shift clock's arrivals on the built tree.
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
estimate_parasitics -placement

# REPAIRS
# Setup first. The pin buffers then go in before hold is repaired, so that
# the hold repair sees their delay on the port paths: placed after it, each
# one added its delay to ends that were already padded.
repair_timing_helper -setup
source $::env(FLOW_SCRIPTS)/pin_buffers.tcl
estimate_parasitics -placement

# The layout before the hold repair, for the list of hold ends by class, and
# the worst hold paths, for comparison with the routed layout.
write_def $::env(RESULTS_DIR)/4_cts_unrepaired.def
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2 > $::env(REPORTS_DIR)/4_hold_before_repair.rpt

# HOLD CELLS
# The kit's delay cells HB3 and HB4, in LVT and RVT, serve the hold repair
# alone, and every other step keeps them barred with the other xp cells. A
# port end that took two or three BUFx2 takes one of them. With HB1 and HB2
# also allowed the repair took HB1 for most ends, and the layout held 9%
# more hold cells.
set hold_cells [get_lib_cells {HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing_helper -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN)
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
