source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]

proc inst_of {name} {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "ECO: no instance $name in the routed layout"
  }
  return $inst
}

proc net_of {name} {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    error "ECO: no net $name in the routed layout"
  }
  return $net
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] == "CORE_SPACER"}]
}

# Clock tree cells are known by their clock nets.
proc is_kept {inst} {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master isSequential] || [$inst isDoNotTouch]
       || [$inst getPlacementStatus] == "FIXED" } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {SIGNAL POWER GROUND} } {
      return 1
    }
  }
  return 0
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# START STATE
# Every cell but the fillers, by name, with its master and place.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if { ![is_filler $inst] } {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    dict set start_wires [$net getName] [list [$wire getLength] [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
      [[$wire getBBox] xMax] [[$wire getBBox] yMax]]
  }
}
puts "ECO: start layout has [dict size $start_cells] cells besides fillers"

# FILLERS
# The fillers go and come back after routing, because the new cells need
# sites near their fan-in. The frozen placement check does not count them.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS AND NETS
set touched [dict create]
foreach name $eco_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      error "ECO: $master_name has no pin $pin"
    }
    $iterm connect [net_of $net_name]
    dict set touched $net_name 1
  }
  lappend new_cells $inst
}

# NEW REGISTERS
# A register that only the patched RTL has takes the clock net of the
# nearest register of its clock that it reads or feeds, once it is placed.
set clock_neighbours [dict create]
foreach register $eco_registers {
  lassign $register name master_name output net_name neighbours
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  [$inst findITerm $output] connect [net_of $net_name]
  dict set clock_neighbours $inst $neighbours
  lappend new_cells $inst
}

# ENDPOINTS
# Only the functional input moves to the new cone. Clock, scan input and scan
# enable keep their nets.
set old_drivers {}
set registers [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin net_name
  set inst [inst_of $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || $pin in {SI SE CLK} } {
    error "ECO: $inst_name has no functional pin $pin"
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $net_name]
  dict set touched $net_name 1
  dict set registers $inst_name 1
  if { $old_net != "NULL" } {
    dict set touched [$old_net getName] 1
    lappend old_drivers [$old_net getName]
  }
}

# DEAD GATES
# A gate of the old cones goes once nothing reads it, and its inputs are then
# looked at in turn. Registers, clock cells, macros and fixed cells stay.
set removed {}
set queue $old_drivers
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [loads $net] > 0 } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" } {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  if { [is_kept $driver] } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input == "NULL" || [$input getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [loads $input] > 0 } {
        set driver NULL
        break
      }
    } else {
      lappend inputs $input
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend queue [$input getName]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
global_connect

# PLACEMENT
# Each new cell starts at the mean of the changed registers and is drawn to
# the mean of the pins on its nets, the new cells' own places included.
set sum_x 0
set sum_y 0
set count 0
foreach inst_name [dict keys $registers] {
  set inst [inst_of $inst_name]
  if { [$inst isPlaced] } {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
foreach inst $new_cells {
  dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs 0.0
    set ys 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [dict exists $place $other_inst] } {
          lassign [dict get $place $other_inst] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr pins
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set xs [expr {$xs + [$box xMin]}]
        set ys [expr {$ys + [$box yMin]}]
        incr pins
      }
    }
    if { $pins > 0 } {
      dict set place $inst [list [expr {round($xs / $pins)}] [expr {round($ys / $pins)}]]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $place $inst]
  $inst setPlacementStatus PLACED
}

# Start cells are locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $start_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

dict for {inst neighbours} $clock_neighbours {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach name $neighbours {
    lassign [[inst_of $name] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if { $nearest == "" || $distance < $best } {
      set nearest $name
      set best $distance
    }
  }
  set clock_net [[[inst_of $nearest] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set touched [$clock_net getName] 1
  puts "ECO: new register [$inst getName] clocked from [$clock_net getName], as $nearest"
}

# ROUTING
# The wires of every net whose pins changed are taken off and routed again.
# The guides of the other nets are kept.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# TIMING REPAIR
# As in every stage after the clock tree, the port delays are removed and the
# constraints read again against the routed tree. Start cells stay locked and
# untouched, so that the repair buffers and sizes only the new cells and
# their nets.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_input_delay -clock $clock -clock_fall [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
  unset_output_delay -clock $clock -clock_fall [all_outputs]
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

foreach inst $locked {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
source $::env(ECO_REPAIR_TCL)
foreach inst $locked {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}

# FILLERS AND POWER
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SUMMARY
set added 0
set resized 0
set moved 0
set end_cells [dict create]
foreach inst [$block getInsts] {
  if { [is_filler $inst] } {
    continue
  }
  set name [$inst getName]
  dict set end_cells $name 1
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if { $master != [[$inst getMaster] getName] } {
    incr resized
  }
  if { [list $x $y] != [$inst getLocation] } {
    incr moved
  }
}
set gone 0
foreach name [dict keys $start_cells] {
  if { ![dict exists $end_cells $name] } {
    incr gone
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set box [$wire getBBox]
  set shape [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] != $shape } {
    incr rerouted
  }
}
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_check_drc.rpt
set channel [open $::env(REPORTS_DIR)/eco_check_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

puts "ECO SUMMARY registers changed [expr {[dict size $registers] - [dict size $clock_neighbours]}], new [dict size $clock_neighbours]"
puts "ECO SUMMARY cells added $added (cone cells [llength $eco_cells]), removed $gone (dead gates [llength $removed]), resized $resized, moved $moved"
puts "ECO SUMMARY nets rerouted $rerouted (nets whose pins changed [dict size $touched])"
puts [format "ECO SUMMARY worst setup %.2f ps, worst hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
puts "ECO SUMMARY routing violations $drc, antenna violations $antennas"
set channel [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $channel [join $removed "\n"]
close $channel
set channel [open $::env(RESULTS_DIR)/eco_registers.txt w]
foreach inst [dict keys $clock_neighbours] {
  puts $channel [$inst getName]
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
