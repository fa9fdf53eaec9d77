source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_START_ODB) $::env(TRIAL_START_SDC)

set block [ord::get_db_block]
set trial_dir $::env(TRIAL_DIR)

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# START STATE
# Every cell, fillers and taps included, with its master, place and
# orientation.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# THE NET
# The ring's group identifier, bit 0, is a quasi-static field of the ring
# domain (100 MHz), so its net has slack to spare. Its first load is moved
# behind a pair of spare inverters from the nearest group.
set source_inst [$block findInst {u_config_registers.group_id\[0\]$_DFFE_PP_}]
if {$source_inst eq "NULL"} {
  utl::error FLW 991 "No register u_config_registers.group_id\[0\]."
}
set source_net [[$source_inst findITerm QN] getNet]
set load_pin NULL
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    set load_pin $iterm
    break
  }
}
if {$load_pin eq "NULL"} {
  utl::error FLW 992 "[$source_net getName] has no load."
}
set load_inst [$load_pin getInst]
utl::info FLW 993 "Trial net [$source_net getName]: [$source_inst getName]/QN to [$load_inst getName]/[[$load_pin getMTerm] getName]."

# NEAREST SPARE INVERTERS
lassign [centre $load_inst] load_x load_y
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_inv_1$} [$inst getName] -> group]} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $group]
  }
}
if {$best eq {}} {
  utl::error FLW 994 "The layout holds no spare inverter."
}
set group [lindex $best 1]
set first [$block findInst spare_${group}_inv_1]
set second [$block findInst spare_${group}_inv_2]
set tie_net [$block findNet spare_${group}_tie0]
utl::info FLW 995 [format "Spare inverters of group %s, %.1f um from the load." $group \
  [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]

# RECONNECTION
# The two inverters leave their tie and take the load. Only connections
# change: no cell is added, removed, moved or resized.
global_route -start_incremental

$tie_net setDoNotTouch 0
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
}
set middle_net [odb::dbNet_create $block spare_trial_n1]
set load_net [odb::dbNet_create $block spare_trial_n2]
[$first findITerm A] connect $source_net
[$first findITerm Y] connect $middle_net
[$second findITerm A] connect $middle_net
[$second findITerm Y] connect $load_net
$load_pin disconnect
$load_pin connect $load_net
foreach inst [list $first $second] {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# The touched nets lose their wires and are routed again.
foreach net [list $source_net $tie_net] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $trial_dir/spare_trial_drc.rpt -verbose 1
if {![design_is_routed] || ([file exists $trial_dir/spare_trial_drc.rpt] && [file size $trial_dir/spare_trial_drc.rpt] > 0)} {
  utl::error FLW 996 "The trial's route is open or breaks rules, see $trial_dir/spare_trial_drc.rpt."
}

# CELLS KEPT
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
utl::info FLW 997 "TRIAL SUMMARY cells added $added, removed $removed, moved or changed $moved; nets rerouted [$source_net getName] [$tie_net getName] spare_trial_n1 spare_trial_n2."
if {$added || $removed || $moved} {
  utl::error FLW 998 "The trial changed cells."
}

estimate_parasitics -global_routing
report_checks -through [get_pins spare_${group}_inv_2/Y] -path_delay max -format full_clock_expanded
report_checks -through [get_pins spare_${group}_inv_2/Y] -path_delay min -format full_clock_expanded

write_db $trial_dir/6_final.odb
write_def $trial_dir/6_final.def
write_verilog $trial_dir/6_final.v
