# CONSTRAINTS WITH THE ROUTED TREE
# As in the routed ECO, every port delay is removed before the constraints
# are read again, so that none is added twice.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_input_delay -clock $clock -clock_fall [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
  unset_output_delay -clock $clock -clock_fall [all_outputs]
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(OBJECTS_DIR)/leakage_recovery.spef
write_spef $spef_file
read_spef $spef_file

proc worst_slack {side} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $side -sort_by_slack] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# A cell that the timer cannot find by name is given no slack, and stays.
proc output_slack {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return -1e30
  }
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc same_abstract {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  set shapes {}
  foreach master [list $first $second] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# FLOORS
# No path is taken under the target slack, and a path that starts under it is
# made no worse.
proc floors {side target} {
  set floors [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max $target \
                 -group_path_count 100000 -endpoint_path_count 1] {
    dict set floors [get_full_name [$end pin]] [get_property $end slack]
  }
  return $floors
}

set setup_target $::env(RECOVERY_SETUP_SLACK)
set hold_target $::env(RECOVERY_HOLD_SLACK)
set setup_start [worst_slack max]
set hold_start [worst_slack min]
set setup_floors [floors max $setup_target]
set hold_floors [floors min $hold_target]
utl::info FLW 961 [format "Recovery starts at %.1f ps setup and %.1f ps hold, with %d and %d ends under %.1f ps and %.1f ps." \
  $setup_start $hold_start [dict size $setup_floors] [dict size $hold_floors] $setup_target $hold_target]

# CELLS LEFT AS THEY ARE
# The clock network stays: clock buffers and gates, and every register, whose
# clock pin load would change with its flavour. The logic in front of the clock
# controllers stays too, because in shift mode it is timed at the functional
# period and sets that mode's worst setup slack, which the layout constraints
# cannot tell from the slack of a shift path at the scan period.
set controller_pins [get_pins -of_objects [get_cells u_clock_controller_*]]
set controller_cone {}
foreach cell [get_fanin -to $controller_pins -flat -only_cells] {
  dict set controller_cone [get_full_name $cell] 1
}

# The fast RVT views of XOR2 and XNOR2 give an arc that the slow views lack,
# and the layout's timer drops it, so these cells would be timed for hold in
# a way that sign-off does not follow.
set unpaired {XOR2x1 XOR2x2 XNOR2x1 XNOR2x2}

proc barred {name} {
  foreach pattern [lsearch -all -inline -not $::env(DONT_USE_CELLS) *_ASAP7_75t_R] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set candidates [dict create]
set held {}
set twins [dict create]
set mismatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [$master isSequential] || [dict exists $controller_cone [$inst getName]]} {
    lappend held [$inst getName]
    continue
  }
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> stem flavour] || $stem in $unpaired} {
    continue
  }
  set twin_name ${stem}_ASAP7_75t_R
  if {[barred $twin_name]} {
    continue
  }
  if {![dict exists $twins $twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      dict set twins $twin_name NULL
    } elseif {![same_abstract $master $twin]} {
      lappend mismatched [$master getName]
      dict set twins $twin_name NULL
    } else {
      dict set twins $twin_name $twin
    }
  }
  if {[dict get $twins $twin_name] ne "NULL"} {
    dict set candidates [$inst getName] [list [$master getName] $twin_name $flavour]
  }
}
if {[llength $mismatched]} {
  utl::error FLW 962 "RVT twins differ in size or pins from [lsort -unique $mismatched]."
}
utl::info FLW 963 "[dict size $candidates] cells may take RVT."

# An RVT cell is slower than the one it replaces, its output slews are longer,
# and its inputs load their drivers about 3% less. A path under its setup
# floor sets back the first swapped cell along it, or else the swapped cells
# that drive its side inputs, because the timer carries the worst slew of all
# inputs to a pin. A path under its hold floor sets back the swapped loads that
# hang off it.
proc under_floor {end target floors} {
  set floor $target
  set pin [get_full_name [$end pin]]
  if {[dict exists $floors $pin]} {
    set floor [expr {min($floor, [dict get $floors $pin])}]
  }
  return [expr {[get_property $end slack] < $floor}]
}

proc offenders {swapped setup_target setup_floors hold_target hold_floors} {
  set found {}
  foreach end [find_timing_paths -path_delay max -slack_max $setup_target \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![under_floor $end $setup_target $setup_floors]} {
      continue
    }
    set first ""
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        set first $name
        break
      }
    }
    if {$first ne ""} {
      dict set found $first 1
      continue
    }
    foreach name [lsort -unique [lmap pin [[$end path] pins] { get_full_name [$pin instance] }]] {
      foreach input [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          set driver_name [get_full_name [$driver instance]]
          if {[dict exists $swapped $driver_name]} {
            dict set found $driver_name 1
          }
        }
      }
    }
  }
  foreach end [find_timing_paths -path_delay min -slack_max $hold_target \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![under_floor $end $hold_target $hold_floors]} {
      continue
    }
    set on_path [lmap pin [[$end path] pins] { get_full_name [$pin instance] }]
    foreach pin [[$end path] pins] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        set name [get_full_name [$load instance]]
        if {[dict exists $swapped $name] && $name ni $on_path} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

# THRESHOLD SWAPS
# Cells are swapped in rounds, those of most slack first, and each round's
# swaps are taken back wherever a path ends under a floor. The route and
# extraction at the end took 1.5 ps from a path of swapped cells that the
# rounds had left at 100.1 ps, so the rounds keep the same 2 ps above the
# floor as the downsizing below.
set swap_target [expr {$setup_target + 2}]
set swapped [dict create]
set refused [dict create]
foreach guard {400 200 100 50 20 0} {
  set round [dict create]
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name] || [dict exists $refused $name]} {
      continue
    }
    if {[output_slack $name] >= $setup_target + $guard} {
      dict set round $name $entry
    }
  }
  dict for {name entry} $round {
    replace_cell $name [lindex $entry 1]
  }
  set taken_back 0
  while {[llength [set names [offenders $round $swap_target $setup_floors $hold_target $hold_floors]]]} {
    foreach name $names {
      replace_cell $name [lindex [dict get $round $name] 0]
      dict set refused $name 1
      dict unset round $name
      incr taken_back
    }
  }
  set swapped [dict merge $swapped $round]
  utl::info FLW 964 [format "Round above %.1f ps: %d cells to RVT, %d taken back, worst setup %.1f ps." \
    [expr {$setup_target + $guard}] [dict size $round] $taken_back [worst_slack max]]
}

set by_flavour [dict create L 0 SL 0]
dict for {name entry} $swapped {
  dict incr by_flavour [lindex $entry 2]
}
utl::info FLW 965 [format "Swapped to RVT: %d LVT and %d SLVT cells, %d refused. Worst setup %.1f ps, worst hold %.1f ps." \
  [dict get $by_flavour L] [dict get $by_flavour SL] [dict size $refused] [worst_slack max] [worst_slack min]]

# DOWNSIZING
# The power recovery of the repair then gives the slack left above the setup
# target to smaller cells, and the nets whose pins change are routed again.
# The cells held above stay, and it takes neither SLVT nor a cell that the
# flow or the swaps bar. On the layout of run 14 this saved 0.17 mW more at
# SS on the workload, for 8,688 nets routed again.
set_dont_touch $held
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set_dont_use [concat [lsearch -all -inline -not $::env(DONT_USE_CELLS) *_ASAP7_75t_R] \
  [lmap stem $unpaired { string cat $stem _ASAP7_75t_R }] *_ASAP7_75t_SL]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The route after downsizing took 0.8 ps of setup slack on a trial with a
# 100 ps floor, so downsizing stops 2 ps above the floor.
repair_timing -recover_power 100 -setup_margin [expr {$setup_target + 2}] -hold_margin $hold_target
global_route -end_incremental
unset_dont_touch $held
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] -> old_stem old_flavour
    regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> new_stem new_flavour
    set kind [expr {$old_stem eq $new_stem ? "flavour" : "size"}]
    dict incr resized "$kind $old_flavour to $new_flavour"
  }
}
set changes [lmap {change count} $resized { string cat $count " " $change }]
utl::info FLW 967 "Downsizing changed cells by [join [lsort -dictionary $changes] {, }]."

set drc_report $::env(REPORTS_DIR)/5_3_recovery_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed] || ([file exists $drc_report] && [file size $drc_report] > 0)} {
  utl::error FLW 968 "The route after downsizing is open or breaks rules, see $drc_report."
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef $spef_file

set setup_end [worst_slack max]
set hold_end [worst_slack min]
utl::info FLW 969 [format "Recovery leaves %.1f ps of setup slack and %.1f ps of hold slack." $setup_end $hold_end]
if {$setup_end < min($setup_target, $setup_start) || $hold_end < min($hold_target, $hold_start)} {
  utl::error FLW 966 "The recovery ends under its floors."
}
report_power -corner slow
