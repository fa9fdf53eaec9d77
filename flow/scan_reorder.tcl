set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# The stitch's own copy of its order gives each chain's domain and flops. The
# new order goes to the order file, which later stages and the shift
# simulation read.
set order_path $::env(RESULTS_DIR)/scan_chain_order.txt
set file [open $::env(RESULTS_DIR)/scan_chain_stitched.txt]
gets $file
set chain_domain [dict create]
set chain_flops [dict create]
while {[gets $file line] >= 0} {
  lassign $line chain domain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "Scan flop $name of chain $chain is not in the design."
  }
  dict set chain_domain $chain $domain
  dict lappend chain_flops $chain $inst
}
close $file

# The scan inputs are taken off their nets while the flops are timed, so that
# clock-to-QN is that of each flop's own loads and not of the stitched wires.
set stitched [dict create]
dict for {chain flops} $chain_flops {
  foreach inst $flops {
    set si [$inst findITerm SI]
    dict set stitched [$inst getName] [$si getNet]
    $si disconnect
  }
}
estimate_parasitics -placement

# SHIFT CLOCK ARRIVALS
# Hold binds at the fast corner. There a shift path between two flops on one
# leaf net meets hold by its launch flop's clock-to-QN delay less about 11 ps
# (the scan input's wire, hold time and uncertainty, and the derate). Between
# two leaf nets the capture flop takes the late clock arrival and the launch
# flop the early one, counted from the last clock node that they share, and
# this share of the clock comes off the slack too. Of the neighbours that
# this estimate put at 10 to 12 ps, about a third took a hold cell in the
# routed layout, and of those at 12 to 14 ps one in fifteen, so neighbours
# are kept to 12 ps where the tree allows.
set ::hold_scene fast
set ::slack_offset 11.0
set ::slack_floor 12.0

proc arrival_report {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    utl::error FLW 955 "No pin $pin_name in the timing graph."
  }
  with_output_to_variable text [list report_arrival -scene $::hold_scene -digits 3 $pin]
  return $text
}

proc shift_arrival {pin_name} {
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} [arrival_report $pin_name] -> early late]} {
    utl::error FLW 956 "scan_clk does not reach $pin_name rising."
  }
  return [list $early $late]
}

# Earliest rise or fall at QN after the rising scan_clk edge at CLK.
proc launch_delay {flop_name clock_early} {
  set text [arrival_report $flop_name/QN]
  set times {}
  foreach {match rise fall} [regexp -all -inline {\(scan_clk \^\) r ([-0-9.]+|---):[-0-9.]+ f ([-0-9.]+|---):} $text] {
    foreach time [list $rise $fall] {
      if {$time ne "---"} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 956 "scan_clk does not reach $flop_name/QN."
  }
  return [expr {[tcl::mathfunc::min {*}$times] - $clock_early}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK TREE
# Each scan flop hangs on the node that drives its clock pin, a leaf buffer
# or a clock gate. The tree is followed up through the clock input of every
# node to the scan mux of its controller or to the ring clock mux.
set ::root_patterns {u_clock_controller_a* u_clock_controller_b* u_ring_clock_mux*}
set ::tree_parent [dict create]
set ::node_arrival [dict create]
set ::flop_leaf [dict create]
set ::flop_arrival [dict create]
set ::flop_launch [dict create]

proc add_node {inst} {
  set name [$inst getName]
  if {[dict exists $::tree_parent $name]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  dict set ::node_arrival $name [shift_arrival [$output getName]]
  foreach pattern $::root_patterns {
    if {[string match $pattern $name]} {
      dict set ::tree_parent $name {}
      return
    }
  }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $input]
  set driver [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "NULL" : [driver_of [$iterm getNet]]}]
  if {$driver eq "NULL"} {
    utl::error FLW 957 "Clock node $name traces to no controller."
  }
  dict set ::tree_parent $name [[$driver getInst] getName]
  add_node [$driver getInst]
}

dict for {chain flops} $chain_flops {
  foreach inst $flops {
    set name [$inst getName]
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    dict set ::flop_leaf $name [[$driver getInst] getName]
    dict set ::flop_arrival $name [shift_arrival $name/CLK]
    dict set ::flop_launch $name [launch_delay $name [lindex [dict get $::flop_arrival $name] 0]]
    add_node [$driver getInst]
  }
}

set ::ancestry [dict create]
set ::dbu $dbu
proc ancestors {node} {
  if {![dict exists $::ancestry $node]} {
    set line {}
    for {set at $node} {$at ne ""} {set at [dict get $::tree_parent $at]} {
      lappend line $at
    }
    dict set ::ancestry $node $line
  }
  return [dict get $::ancestry $node]
}

# Late arrival at the capture flop less early arrival at the launch flop,
# both counted from the last node that they share.
proc clock_share {launch capture_node capture_late} {
  set shared [ancestors $capture_node]
  foreach node [ancestors [dict get $::flop_leaf $launch]] {
    if {$node in $shared} {
      break
    }
  }
  lassign [dict get $::node_arrival $node] node_early node_late
  set launch_early [lindex [dict get $::flop_arrival $launch] 0]
  return [expr {($capture_late - $node_late) - ($launch_early - $node_early)}]
}

proc predicted_slack {launch capture_node capture_late} {
  set share [clock_share $launch $capture_node $capture_late]
  return [expr {[dict get $::flop_launch $launch] - $::slack_offset - $share}]
}

# ORDER ALONG THE TREE
# Each domain's tree is walked from its root, so that neighbours on two leaf
# nets mostly share the node above them and little of their clock path is
# derated apart. At each node the flops of its own leaf net and the subtrees
# below it are taken nearest first among those that keep the slack floor
# after the flop before them, or else the one with the most slack. A leaf
# net's flops go west to east and back in bands 3 um high, from the end nearer
# the flop before them, and the one with the slowest clock-to-QN goes last,
# since it launches into the next leaf net.
proc band_order {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $payload]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

proc distance {x y inst} {
  lassign [$inst getLocation] fx fy
  return [expr {abs($fx - $x) + abs($fy - $y)}]
}

proc leaf_order {members x y} {
  set exit [lindex $members 0]
  foreach inst $members {
    if {[dict get $::flop_launch [$inst getName]] > [dict get $::flop_launch [$exit getName]]} {
      set exit $inst
    }
  }
  set placed [lmap inst $members { list {*}[$inst getLocation] $inst }]
  set ordered [band_order $placed [expr {3.0 * $::dbu}]]
  if {[distance $x $y [lindex $ordered end]] < [distance $x $y [lindex $ordered 0]]} {
    set ordered [lreverse $ordered]
  }
  return [linsert [lsearch -all -inline -not -exact $ordered $exit] end $exit]
}

proc walk {node previous x y} {
  set items {}
  if {[dict exists $::leaf_members $node]} {
    lappend items [list leaf $node]
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      lappend items [list tree $child]
    }
  }
  set sequence {}
  while {[llength $items]} {
    set best_fit {}
    set best_slack {}
    foreach item $items {
      lassign [dict get $::summary $item] count sum_x sum_y sum_late
      set far [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
      set slack $::slack_floor
      if {$previous ne ""} {
        set slack [predicted_slack $previous [lindex $item 1] [expr {$sum_late / $count}]]
      }
      if {$slack >= $::slack_floor && ($best_fit eq "" || $far < [lindex $best_fit 0])} {
        set best_fit [list $far $item]
      }
      if {$best_slack eq "" || $slack > [lindex $best_slack 0]} {
        set best_slack [list $slack $item]
      }
    }
    set chosen [lindex [expr {$best_fit ne "" ? $best_fit : $best_slack}] 1]
    set items [lsearch -all -inline -not -exact $items $chosen]
    lassign $chosen kind member
    if {$kind eq "leaf"} {
      lappend sequence {*}[leaf_order [dict get $::leaf_members $member] $x $y]
    } else {
      lappend sequence {*}[walk $member $previous $x $y]
    }
    set previous [[lindex $sequence end] getName]
    lassign [[lindex $sequence end] getLocation] x y
  }
  return $sequence
}

# Flop count, location sums and sum of late arrivals of each leaf net's own
# flops and of each subtree.
proc summarize {node} {
  set total {0 0.0 0.0 0.0}
  if {[dict exists $::leaf_members $node]} {
    set sums {0 0.0 0.0 0.0}
    foreach inst [dict get $::leaf_members $node] {
      lassign [$inst getLocation] fx fy
      set late [lindex [dict get $::flop_arrival [$inst getName]] 1]
      set sums [lmap sum $sums value [list 1 $fx $fy $late] { expr {$sum + $value} }]
    }
    dict set ::summary [list leaf $node] $sums
    set total $sums
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      set total [lmap sum $total value [summarize $child] { expr {$sum + $value} }]
    }
  }
  dict set ::summary [list tree $node] $total
  return $total
}

proc first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

set die [$block getDieArea]
set new_chains [dict create]
set changes 0
set under_floor 0
set worst_slack {}
foreach domain [lsort -unique [dict values $chain_domain]] {
  set chains [lsort -integer [dict keys [dict filter $chain_domain value $domain]]]

  # Leaf nets and the part of the tree above them that the domain's chains use
  set ::leaf_members [dict create]
  set ::tree_children [dict create]
  set ::summary [dict create]
  set roots {}
  foreach chain $chains {
    foreach inst [dict get $chain_flops $chain] {
      set leaf [dict get $::flop_leaf [$inst getName]]
      if {![dict exists $::leaf_members $leaf]} {
        set line [ancestors $leaf]
        foreach child [lrange $line 0 end-1] parent [lrange $line 1 end] {
          if {![dict exists $::tree_children $parent] || $child ni [dict get $::tree_children $parent]} {
            dict lappend ::tree_children $parent $child
          }
        }
        lappend roots [lindex $line end]
      }
      dict lappend ::leaf_members $leaf $inst
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    utl::error FLW 958 "The $domain chains hang on [llength $roots] clock roots: $roots."
  }
  set root [lindex $roots 0]
  summarize $root

  # The walk starts at the south-east corner, where the scan ports are.
  set ordered [walk $root "" [$die xMax] [$die yMin]]

  # The chains keep their number and lengths. None ends on a synchronizer's
  # first stage, so the last flop that is not one moves to the end, from the
  # chain's last leaf net where it has one.
  set start 0
  foreach chain $chains {
    set length [llength [dict get $chain_flops $chain]]
    set part [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set last_leaf [dict get $::flop_leaf [[lindex $part end] getName]]
    set index -1
    for {set at [expr {$length - 1}]} {$at >= 0} {incr at -1} {
      set inst [lindex $part $at]
      if {[dict get $::flop_leaf [$inst getName]] ne $last_leaf} {
        break
      }
      if {![first_stage $inst]} {
        set index $at
        break
      }
    }
    for {set at [expr {$length - 1}]} {$index < 0 && $at >= 0} {incr at -1} {
      if {![first_stage [lindex $part $at]]} {
        set index $at
      }
    }
    if {$index < 0} {
      utl::error FLW 952 "Chain $chain holds only synchronizer first stages."
    }
    set part [linsert [lreplace $part $index $index] end [lindex $part $index]]
    dict set new_chains $chain $part

    foreach launch [lrange $part 0 end-1] capture [lrange $part 1 end] {
      set capture_leaf [dict get $::flop_leaf [$capture getName]]
      if {[dict get $::flop_leaf [$launch getName]] eq $capture_leaf} {
        continue
      }
      incr changes
      set slack [predicted_slack [$launch getName] $capture_leaf [lindex [dict get $::flop_arrival [$capture getName]] 1]]
      if {$slack < $::slack_floor} {
        incr under_floor
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
  }
}
utl::info FLW 959 [format "Scan neighbours on different leaf nets: %d, %d of them predicted under %.1f ps of hold slack at the %s corner, the least %.1f ps." \
  $changes $under_floor $::slack_floor $::hold_scene $worst_slack]

# STITCHING AGAIN
# Each SI pin is moved to the net of the new previous flop's QN, and the
# buffer that drives scan_out takes the new last flop.
set moved 0
set order [open $order_path w]
puts $order "chain domain position instance"
foreach chain [lsort -integer [dict keys $new_chains]] {
  set flops [dict get $new_chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $flops {
    if {[dict get $stitched [$inst getName]] ne $previous} {
      incr moved
    }
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
      $qn connect $previous
    }
    puts $order "$chain [dict get $chain_domain $chain] $position [$inst getName]"
    incr position
  }
  set port_driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    utl::error FLW 953 "scan_out\[$chain\] is not driven by a buffer."
  }
  set input [[$port_driver getInst] findITerm A]
  $input disconnect
  $input connect $previous
}
close $order

# Buffers that drove only a moved SI pin now drive nothing.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
utl::info FLW 954 "Scan chains ordered along the clock tree: $moved SI pins moved, $removed idle buffers removed."
