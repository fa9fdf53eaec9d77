set block [ord::get_db_block]
set chain_count 16
set band_height 3.0

# CLOCK DOMAINS
# A flop belongs to the clock source that its clock pin traces back to through
# buffers, inverters and clock gates: controller A, controller B or the ring
# clock mux.
set ::scan_roots {core u_clock_controller_a* line u_clock_controller_b* ring u_ring_clock_mux*}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    foreach {domain pattern} $::scan_roots {
      if {[string match $pattern [$inst getName]]} {
        return $domain
      }
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  utl::error FLW 931 "Clock of [$flop getName] traces to no controller."
}

set flops [dict create core {} line {} ring {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_domain $inst] $inst
  }
}

# CHAINS PER DOMAIN
# Chains 0 to 13 hold the core flops, chain 14 the line flops and chain 15 the
# ring flops, in proportion to their counts (about 12,500, 1,200 and 320). The
# scan port constraints time each chain against its own domain's clock, so the
# split is fixed here rather than computed.
set shares [dict create core 14 line 1 ring 1]
foreach domain {core line ring} {
  if {![dict exists $flops $domain]} {
    utl::error FLW 911 "No scan flops found in the $domain domain."
  }
}
if {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
  utl::error FLW 912 "The chain split does not add up to $chain_count chains."
}

# ORDER BY LOCATION
# Flops are taken in bands 3 um high, west to east and back, and each domain's
# sequence is cut into its chains.
proc serpentine {members band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A chain never ends on a synchronizer's first stage, whose output would then
# reach a port straight from a crossing.
proc first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

proc settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 932 "A chain holds only synchronizer first stages."
  }
  set flop [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $flop]
}

set chains {}
foreach domain {core line ring} {
  set ordered [serpentine [dict get $flops $domain] $band_height]
  set parts [dict get $shares $domain]
  set length [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set from [expr {$part * $length / $parts}]
    set to   [expr {($part + 1) * $length / $parts - 1}]
    lappend chains [list $domain [settle_end [lrange $ordered $from $to]]]
  }
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. Where synthesis put a buffer on
# the port, the buffer now takes the chain's end. Elsewhere a new buffer
# beside the last flop drives the port, so that no port meets a flop directly.
proc drive_output {name net last_flop} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [net_driver $old]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $old
    $bterm disconnect
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master "${base}_buffer"]
    set port_net [odb::dbNet_create $block "${base}_port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
}

set scan_enable [port_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %6s  %s" chain domain flops "first .. last"]

# The order file lists every flop from scan_in to scan_out, for the shift
# simulation of the final netlist.
set order [open $::env(RESULTS_DIR)/scan_chain_order.txt w]
puts $order "chain domain position instance"
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $chain {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    puts $order "$index $domain $position [$flop getName]"
    incr position
  }
  drive_output "scan_out\[$index\]" $previous [lindex $chain end]
  puts $report [format "%-6d %-6s %6d  %s .. %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
close $order

# The clock tree stage reorders the chains from this copy, so that a rerun of
# that stage alone starts from the same order as a whole build.
file copy -force $::env(RESULTS_DIR)/scan_chain_order.txt $::env(RESULTS_DIR)/scan_chain_stitched.txt
utl::info FLW 934 "Stitched $index scan chains: [dict get $shares core] core, [dict get $shares line] line, [dict get $shares ring] ring."
