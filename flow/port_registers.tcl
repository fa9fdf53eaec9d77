# PORT REGISTERS AHEAD OF THE MEAN
# The input delays count from the mean clock arrival, so a register that
# captures a port and clocks after the mean misses hold by its lateness, the
# derates of both clock paths (no pessimism is removed between the reference
# register and the capturing one) and the hold uncertainty. Each subtree of
# the tree whose registers all capture the buses of PORT_CLOCK_BUSES gets a
# branch from an ancestor net instead, so that its registers clock at least
# PORT_CLOCK_LEAD ps before the mean at the fast corner, and none more than
# PORT_CLOCK_LEAD_LIMIT ps before the mean at any corner, which bounds the
# port skew. A lead grows with the corner's delays: about 1.6 times at the
# slow corner what it is at the fast one.
set block [ord::get_db_block]
array unset ::below
set lead $::env(PORT_CLOCK_LEAD)
set lead_limit $::env(PORT_CLOCK_LEAD_LIMIT)

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tree cells are the builder's buffers and the clock gates outside the
# controllers.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match u_clock_controller_* $name]} {
    return 0
  }
  return [expr {[string match clkbuf_* $name] || [string match ICG* $master]}]
}

proc tree_parent {inst} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# The registers below a tree cell, or mixed where a macro or a cell of
# another kind hangs below it.
proc registers_below {inst} {
  if {[info exists ::below([$inst getName])]} {
    return $::below([$inst getName])
  }
  set found {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[tree_cell $load] && $pin in {A CLK}} {
        set more [registers_below $load]
        if {$more eq "mixed"} {
          set found mixed
          break
        }
        lappend found {*}$more
      } elseif {$pin eq "CLK" && [[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
        lappend found [$load getName]
      } elseif {$pin in {ENA SE}} {
        continue
      } else {
        set found mixed
        break
      }
    }
  }
  set ::below([$inst getName]) $found
  return $found
}

# The arrival of a register's clock at a corner, midway between early and
# late, as the constraints' helper measures it.
proc arrival {name corner} {
  set pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm CLK]]
  set clock [dict get $::register_clock $name]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    utl::error FLW 962 "No arrival of $clock at $name at $corner."
  }
  return [expr {($early + $late) / 2}]
}

# CAPTURING REGISTERS
# The walk goes forward from each input of those buses through buffers and at most one
# gate of logic, and stops at the first registers. A register behind more
# logic has the hold margin of that logic.
set ::port_registers [dict create]
set front {}
foreach bterm [$block getBTerms] {
  set bus [lindex [split [$bterm getName] \[] 0]
  if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $::env(PORT_CLOCK_BUSES) $bus] >= 0} {
    lappend front [list [$bterm getNet] 0]
  }
}
while {[llength $front]} {
  lassign [lindex $front end] net gates
  set front [lrange $front 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      dict set ::port_registers [$inst getName] 1
      continue
    }
    set passed $gates
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr passed
    }
    if {$passed > 1} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend front [list [$output getNet] $passed]
      }
    }
  }
}

# SUBTREES OF PORT REGISTERS ONLY
proc port_only {inst} {
  set registers [registers_below $inst]
  if {$registers eq "mixed" || ![llength $registers]} {
    return 0
  }
  foreach name $registers {
    if {![dict exists $::port_registers $name]} {
      return 0
    }
  }
  return 1
}

set roots [dict create]
foreach name [dict keys $::port_registers] {
  set node [tree_parent [$block findInst $name]]
  set top NULL
  while {$node ne "NULL" && [tree_cell $node] && [port_only $node]} {
    set top $node
    set node [tree_parent $node]
  }
  if {$top ne "NULL"} {
    dict set roots [$top getName] $top
  }
}

# MEANS BEFORE THE MOVES
# Each clock's mean at each corner. The fast corner is the one of the least
# mean.
proc take_means {} {
  set ::means [dict create]
  foreach clock {clk_core clk_line clk_ring} {
    set least ""
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set value [::clock_arrival::mean $pins]
      dict set ::means $clock $corner $value
      if {$least eq "" || $value < $least} {
        set least $value
        set ::fast_corner $corner
      }
      dict for {pin time} $pins {
        dict set ::register_clock [[[sta::sta_to_db_pin $pin] getInst] getName] $clock
      }
    }
  }
}
set ::register_clock [dict create]
set ::fast_corner ""
take_means
set ::corners [dict keys [dict get $::means clk_core]]

# The offset of the latest register from its mean at the fast corner, and
# the largest lead, as a negative offset, of any register at any corner.
proc offsets {registers} {
  set latest {}
  set earliest {}
  foreach name $registers {
    set clock [dict get $::register_clock $name]
    foreach corner $::corners {
      set offset [expr {[arrival $name $corner] - [dict get $::means $clock $corner]}]
      if {$corner eq $::fast_corner} {
        lappend latest $offset
      }
      lappend earliest $offset
    }
  }
  return [list [tcl::mathfunc::max {*}$latest] [tcl::mathfunc::min {*}$earliest]]
}

proc offset {registers} {
  return [lindex [offsets $registers] 0]
}

# GROUPS
# Each subtree has a branch of its own. A subtree's ancestors are the nets
# of the builder's buffers up to the tree's root buffer, whose own input
# net, from the controller, is left alone.
proc ancestors {root} {
  set nets {}
  set node [tree_parent $root]
  while {$node ne "NULL" && [string match clkbuf_* [$node getName]]} {
    lappend nets [output_net $node]
    set node [tree_parent $node]
  }
  return $nets
}

set groups [dict create]
dict for {name root} $roots {
  if {[llength [ancestors $root]]} {
    dict set groups $name [list $root]
  }
}

# The nets that every subtree of a group has above it, lowest first.
proc common_ancestors {members} {
  set common [ancestors [lindex $members 0]]
  foreach root [lrange $members 1 end] {
    set names [lmap net [ancestors $root] { $net getName }]
    set common [lmap net $common { expr {[lsearch -exact $names [$net getName]] >= 0 ? $net : [continue]} }]
  }
  return $common
}

# BRANCHES
# A group gets a buffer of its own beside the driver of an ancestor net, so
# that the net takes one more input pin and not the long wire to the group.
# The buffer climbs one net at a time, and on each net takes the sizes from
# the strongest down, until every register of the group has the lead and
# none is ahead by more than the limit. Where none gives the lead, the
# earliest within the limit stays.
# A group's registers can spread over 4 ps at the fast corner, and the limit
# holds at the slow corner, where leads are about 1.6 times longer: that
# leaves a window of a few ps for the latest register, narrower than the
# steps between some sizes (one group of 128 registers stood 26.6 ps ahead
# with BUFx8 and 18.5 ps with BUFx4). Every buffer size of the kit from
# BUFx16f to BUFx3 is therefore tried.
# Its net takes the trunk rule and layers from the start.
set branch_masters [lmap name {BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_SL
}]
set branches 0
dict for {key members} $groups {
  set registers {}
  foreach root $members {
    lappend registers {*}[registers_below $root]
  }
  set before [offset $registers]
  set after $before
  set levels 0
  set candidates [common_ancestors $members]
  if {$before > -$lead && [llength $candidates]} {
    set branch [odb::dbInst_create $block [lindex $branch_masters 0] "port_branch_$branches"]
    set branch_net [odb::dbNet_create $block "port_branch_net_$branches"]
    $branch_net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$branch_net getName]
    lappend ::trunk_names [$branch_net getName]
    source $::env(PROJECT_HOME)/tools/trunk_layers.tcl
    [$branch findITerm Y] connect $branch_net
    set restore {}
    foreach root $members {
      set input [clock_input $root]
      lappend restore [list $root $input [$input getNet] [$root isDoNotTouch]]
      $root setDoNotTouch 0
      $input disconnect
      $input connect $branch_net
    }
    set level 0
    set best_master ""
    foreach upper $candidates {
      set source [[$upper getFirstOutput] getInst]
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $upper
      $branch setLocation {*}[$source getLocation]
      $branch setPlacementStatus PLACED
      incr level
      set within 0
      foreach master $branch_masters {
        $branch swapMaster $master
        estimate_parasitics -placement
        lassign [offsets $registers] trial earliest
        utl::info FLW 964 [format "Port group %s: %s from %s, latest register %.1f ps from the mean at %s, largest lead %.1f ps at any corner." \
          $key [$master getName] [$upper getName] $trial $::fast_corner [expr {-$earliest}]]
        if {$earliest < -$lead_limit} continue
        set within 1
        if {$trial < $after} {
          set levels $level
          set after $trial
          set chosen $upper
          set best_master $master
        }
        if {$trial <= -$lead} break
      }
      if {!$within || $after <= -$lead} break
    }
    if {$levels && $after < $before} {
      set source [[$chosen getFirstOutput] getInst]
      $branch swapMaster $best_master
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $chosen
      $branch setLocation {*}[$source getLocation]
      incr branches
    } else {
      foreach entry $restore {
        lassign $entry root input net kept
        $input disconnect
        $input connect $net
      }
      odb::dbInst_destroy $branch
      set ::trunk_names [lrange $::trunk_names 0 end-1]
      odb::dbNet_destroy $branch_net
      set levels 0
      set after $before
    }
    foreach entry $restore {
      lassign $entry root input net kept
      $root setDoNotTouch $kept
    }
    estimate_parasitics -placement
  }
  utl::info FLW 960 [format "Port group %s (%d subtrees, %d registers): branch %d nets up, latest register %.1f ps from the mean, was %.1f ps." \
    $key [llength $members] [llength $registers] $levels $after $before]
}
source $::env(PROJECT_HOME)/tools/trunk_layers.tcl
detailed_placement
estimate_parasitics -placement
utl::info FLW 961 "Branches for $branches of [dict size $groups] port groups; [dict size $::port_registers] registers capture bus inputs."

# RESULT
# Every group again against the new means, with all branches in place.
take_means
dict for {key members} $groups {
  set registers {}
  foreach root $members {
    lappend registers {*}[registers_below $root]
  }
  lassign [offsets $registers] latest earliest
  utl::info FLW 963 [format "Port group %s: latest register %.1f ps from the new mean at %s, largest lead %.1f ps at any corner." $key $latest $::fast_corner [expr {-$earliest}]]
}
