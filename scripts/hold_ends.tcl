set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set results [file join $root build/flow/results/asap7/ranchi_mta/base]

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 2
}

set def [file join [pwd] [setting HOLD_ENDS_DEF $results/4_cts_unrepaired.def]]
set constraints [file join [pwd] [setting HOLD_ENDS_CONSTRAINTS [file join $root constraints]]]
set out [file join [pwd] [setting HOLD_ENDS_OUT [file join $root build/hold_ends]]]
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set clock_layers [setting HOLD_ENDS_CLOCK_LAYERS ""]
set columns {mode corner class bus direction check startpoint endpoint launch_clock capture_clock slack_ps
  launch_offset_ps capture_offset_ps derate_ps data_ps hold_time_ps
  launch_leaf launch_gate launch_tree capture_leaf capture_gate capture_tree}

if {![info exists ::env(HOLD_ENDS_MODE)]} {
  # ALL MODES AND CORNERS
  # One session a mode and corner, because the constraints of one mode can't be
  # unloaded, and with several corners loaded the mean arrivals and the
  # generated clocks' latencies mix corners.
  set modes [setting HOLD_ENDS_MODES "func shift capture"]
  set corners [setting HOLD_ENDS_CORNERS "SS FF"]
  set jobs [setting HOLD_ENDS_JOBS 6]
  set started [clock seconds]
  if {![file readable $def]} {
    puts "FAIL: $def is missing"
    puts "HOLD END REPORT FAILED"
    exit 1
  }
  file mkdir $out
  puts "hold ends: $def, parasitics estimated from the placement[expr {$clock_layers ne "" ? ", clock wires priced on $clock_layers" : ""}]"

  set pending {}
  foreach mode $modes {
    foreach corner $corners { lappend pending [list $mode $corner] }
  }
  set running {}
  set finished {}
  while {[llength $pending] || [llength $running]} {
    if {[llength $pending] && [llength $running] < $jobs} {
      set pending [lassign $pending session]
      lassign $session mode corner
      foreach suffix {tsv count log} { file delete $out/${mode}_$corner.$suffix }
      set ::env(HOLD_ENDS_MODE) $mode
      set ::env(HOLD_ENDS_CORNER) $corner
      set command "openroad -no_init -no_splash -threads 1 -exit $script > $out/${mode}_$corner.log 2>&1; echo \$?"
      lappend running [list $mode $corner [open |[list sh -c $command] r]]
      continue
    }
    set running [lassign $running session]
    lassign $session mode corner channel
    set code [string trim [read $channel]]
    close $channel
    lappend finished [list $mode $corner $code]
  }
  unset ::env(HOLD_ENDS_MODE) ::env(HOLD_ENDS_CORNER)

  # SESSION RESULTS
  # A session counts only with exit code 0 and a table whose rows match the
  # count that it wrote last.
  set rows {}
  set broken 0
  foreach session $finished {
    lassign $session mode corner code
    set name ${mode}_$corner
    set session_rows {}
    set expected ""
    if {[file readable $out/$name.count]} {
      set file [open $out/$name.count]
      set expected [string trim [read $file]]
      close $file
    }
    if {[file readable $out/$name.tsv]} {
      set file [open $out/$name.tsv]
      gets $file header
      while {[gets $file line] >= 0} { lappend session_rows $line }
      close $file
    }
    if {$code ne "0" || $expected eq "" || $expected != [llength $session_rows] || ![llength $session_rows]} {
      incr broken
      puts "FAIL: the session of $mode at $corner ended with code $code, [llength $session_rows] rows against a count of\
        [expr {$expected eq "" ? "none" : $expected}] ($out/$name.log):"
      if {[file readable $out/$name.log]} {
        set file [open $out/$name.log]
        set lines [split [string trim [read $file]] \n]
        close $file
        foreach line [lrange [lsearch -all -inline -not $lines {*STA-1521*}] end-3 end] { puts "  $line" }
      }
      continue
    }
    if {[file readable $out/$name.log]} {
      set file [open $out/$name.log]
      foreach line [split [read $file] \n] {
        if {[string match "session *" $line]} { puts $line }
      }
      close $file
    }
    foreach line $session_rows {
      set values [split $line \t]
      if {[llength $values] != [llength $columns]} {
        incr broken
        puts "FAIL: a row of $out/$name.tsv has [llength $values] fields, not [llength $columns]: $line"
        break
      }
      set row {}
      foreach column $columns value $values { dict set row $column $value }
      lappend rows $row
    }
  }
  if {$broken} {
    puts "HOLD END REPORT FAILED"
    exit 1
  }

  set table [open $out/hold_ends.tsv w]
  puts $table [join $columns \t]
  foreach row $rows { puts $table [join [dict values $row] \t] }
  close $table

  # SUMMARY
  set summary [open $out/summary.txt w]
  proc say {{line ""}} {
    puts $line
    puts $::summary $line
  }
  set sessions {}
  foreach mode $modes {
    foreach corner $corners { lappend sessions $mode/$corner }
  }

  # Ends by class, ports by bus and direction
  set groups {}
  foreach row $rows {
    dict with row {
      set group [expr {$class eq "ports" ? "ports $direction $bus" : $class}]
      set session $mode/$corner
      dict lappend groups $group [list $session $slack_ps $capture_offset_ps]
    }
  }
  set ports [lsort [lsearch -all -inline [dict keys $groups] {ports *}]]
  set order [concat [lsearch -all -inline $ports {ports in *}] [lsearch -all -inline $ports {ports out *}]]
  lappend order scan crossings functional

  say ""
  say "Ends that miss hold, count and worst slack in ps"
  say [format "%-28s%s" class [join [lmap session $sessions { format %16s $session }] ""]]
  set totals {}
  foreach group $order {
    set line [format "%-28s" $group]
    foreach session $sessions {
      set slacks {}
      foreach entry [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}] {
        if {[lindex $entry 0] eq $session} { lappend slacks [lindex $entry 1] }
      }
      dict incr totals $session [llength $slacks]
      append line [expr {[llength $slacks] ? [format "%7d %8.1f" [llength $slacks] [tcl::mathfunc::min {*}$slacks]] : [format "%7d %8s" 0 -]}]
    }
    say $line
  }
  say [format "%-28s%s" total [join [lmap session $sessions { format "%7d %8s" [dict get $totals $session] "" }] ""]]
  set distinct {}
  foreach row $rows {
    dict with row {
      if {![dict exists $distinct $endpoint] || $slack_ps < [lindex [dict get $distinct $endpoint] 0]} {
        dict set distinct $endpoint [list $slack_ps $class]
      }
    }
  }
  set by_class {}
  dict for {endpoint entry} $distinct { dict incr by_class [lindex $entry 1] }
  say "[dict size $distinct] ends miss hold in some mode or corner, each counted once in the class of its worst path:\
    [join [lmap {class count} $by_class { list $class $count }] {, }]"

  if {![llength [lsearch -all -inline $ports {ports out *}]]} { say "No output port misses hold in any session." }

  say ""
  say "Port ends, capture clock arrival minus the mean arrival of its clock, least to most, in ps"
  say [format "%-28s%s" bus [join [lmap session $sessions { format %16s $session }] ""]]
  foreach group $order {
    if {![string match "ports *" $group]} continue
    set line [format "%-28s" $group]
    foreach session $sessions {
      set offsets {}
      foreach entry [dict get $groups $group] {
        if {[lindex $entry 0] eq $session} { lappend offsets [lindex $entry 2] }
      }
      append line [expr {[llength $offsets] ? [format %16s [format "%.1f..%.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]] : [format %16s -]}]
    }
    say $line
  }

  # Functional ends by the branches that launch and capture them
  # A branch is the nearest clock gate above the register, or its leaf buffer
  # where no gate lies between the leaf and the root of its tree.
  set pairs {}
  foreach row $rows {
    dict with row {
      if {$class ne "functional"} continue
      set launch [expr {$launch_gate ne "-" ? $launch_gate : "leaf $launch_leaf"}]
      set capture [expr {$capture_gate ne "-" ? $capture_gate : "leaf $capture_leaf"}]
      dict lappend pairs [list $launch $capture] [list $mode/$corner $endpoint $slack_ps]
    }
  }
  set ranked {}
  dict for {pair entries} $pairs {
    set ends [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    lappend ranked [list [llength $ends] $pair $entries]
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]]
  set shown [setting HOLD_ENDS_PAIRS 20]
  say ""
  say "Functional ends by branch pair, the [expr {min($shown, [llength $ranked])}] largest of [llength $ranked]\
    (ends counted once over all sessions; worst slack in ps)"
  set width 8
  foreach entry [lrange $ranked 0 [expr {$shown - 1}]] {
    foreach name [lindex $entry 1] { set width [expr {max($width, [string length $name])}] }
  }
  say [format "%5s %8s  %-*s  %-*s  %s" ends worst $width launch $width capture sessions]
  foreach entry [lrange $ranked 0 [expr {$shown - 1}]] {
    lassign $entry count pair entries
    set worst [tcl::mathfunc::min {*}[lmap item $entries { lindex $item 2 }]]
    set seen {}
    foreach item $entries { dict incr seen [lindex $item 0] }
    set where {}
    foreach session $sessions {
      if {[dict exists $seen $session]} { lappend where "$session [dict get $seen $session]" }
    }
    say [format "%5d %8.1f  %-*s  %-*s  %s" $count $worst $width [lindex $pair 0] $width [lindex $pair 1] [join $where ", "]]
  }

  # Scan ends by what their registers share
  say ""
  say "Scan ends by what the launching and capturing registers share"
  say [format "%-14s %6s %12s %12s %12s %12s" session ends "same leaf" "same gate" "same tree" "other tree"]
  foreach session $sessions {
    set counts {ends 0 leaf 0 gate 0 tree 0 other 0}
    foreach row $rows {
      if {[dict get $row class] ne "scan" || "[dict get $row mode]/[dict get $row corner]" ne $session} continue
      dict incr counts ends
      dict with row {
        if {$launch_leaf eq $capture_leaf} {
          dict incr counts leaf
        } elseif {$launch_gate ne "-" && $launch_gate eq $capture_gate} {
          dict incr counts gate
        } elseif {$launch_tree eq $capture_tree} {
          dict incr counts tree
        } else {
          dict incr counts other
        }
      }
    }
    say [format "%-14s %6d %12d %12d %12d %12d" $session {*}[dict values $counts]]
  }
  say "A tree is the clock mux or clock port at which the register's branch starts. The columns exclude each other from the left:"
  say "same gate counts ends whose registers sit on other leaves behind one gate, same tree those behind other gates or none."

  say ""
  say "hold ends: [llength $rows] rows in [expr {[clock seconds] - $started}] s, $out/hold_ends.tsv"
  say "hold ends: slack with the 8 ps hold uncertainty of the SDC; offsets are the timed clock arrivals (early at launch, late at capture)"
  say "minus the mean arrival of the clock at its registers (mean_clock_arrival); an input port launches at its reference register"
  say "plus the input delay; the derate share is the slack after unset_timing_derate and a second timing update minus the slack with them"
  say "hold ends: every figure is an estimate from the placement, before the hold repair"
  close $summary
  puts "HOLD END REPORT DONE"
  exit 0
}

# ONE MODE AND CORNER
set mode $::env(HOLD_ENDS_MODE)
set corner [setting HOLD_ENDS_CORNER SS]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set started [clock seconds]

# The launch arrival of a register: the earliest arrival of the clock edge at
# its clock pin, as the path tags give it, in seconds.
proc launch_arrival {pin clock edge} {
  set found ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_clock tag_edge]} continue
      if {$tag_clock ne $clock || $tag_edge ne $edge} continue
      set found [expr {$found eq "" ? [$path arrival] : min($found, [$path arrival])}]
    }
    $paths finish
  }
  return $found
}

# {leaf gate tree} of a register clock pin: the cell that drives its clock net,
# the nearest clock gate above it, and the clock mux or clock port at which
# the walk past buffers, inverters and gates ends.
proc branch {pin} {
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $::branches $key]} { return [dict get $::branches $key] }
  set leaf ""
  set gate -
  set tree ""
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port] != 1} { error "the clock net [get_full_name $net] has no driver" }
      set tree [get_full_name $port]
      if {$leaf eq ""} { set leaf $tree }
      break
    }
    set instance [$driver instance]
    set name [get_full_name $instance]
    if {$leaf eq ""} { set leaf $name }
    set cell [$instance liberty_cell]
    if {[string match ICG* [get_property $instance ref_name]]} {
      if {$gate eq "-"} { set gate $name }
      set input [get_pins -of_objects $instance -filter "lib_pin_name == CLK"]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set input [get_pins -of_objects $instance -filter "direction == input"]
    } else {
      set tree $name
      break
    }
    set net [get_nets -of_objects $input]
  }
  if {$tree eq ""} { error "the clock of [get_full_name $pin] could not be traced to a mux or port" }
  dict set ::branches $key [list $leaf $gate $tree]
  return [list $leaf $gate $tree]
}

# The clock pin of a register instance.
proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  error "[get_full_name $instance] has no register clock pin"
}

# The bus of a port: its name without the bit index.
proc bus {port} {
  regsub {\[[0-9]+\]$} [get_full_name $port] "" stem
  return $stem
}

if {[catch {
  # LIBRARIES
  set library_folder $kit/lib/NLDM
  set libraries {}
  foreach family {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    foreach flavour {LVT SLVT RVT} {
      lappend libraries $library_folder/asap7sc7p5t_[string map [list % ${flavour}_$corner] $family]
    }
  }
  # The SRAM has one typical view for both corners. It is read last, because
  # the first library sets the time unit.
  lappend libraries $library_folder/fakeram7_2048x39.lib
  set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L SL R} { lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  lappend lefs $kit/lef/fakeram7_2048x39.lef
  set sdc [file join $constraints $mode.sdc]
  foreach file [concat $libraries $lefs [list $def $sdc [file join $root flow/layer_rc.tcl]]] {
    if {![file readable $file]} { fail "$file is missing" }
  }
  foreach library $libraries { read_liberty $library }
  foreach lef $lefs { read_lef $lef }

  # LAYOUT AND PARASITICS
  read_def $def
  set hold_cells [llength [get_cells -quiet -regexp {hold[0-9]+}]]
  puts "layout: $def, [llength [get_cells *]] instances, $hold_cells of them named as hold cells"
  if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $kit }
  source [file join $root flow/layer_rc.tcl]
  # The platform's clock wire resistance is about three times that of M4 to
  # M7, where the tree is routed, so the clock arrivals come out later than in
  # the clock tree stage's own estimate. HOLD_ENDS_CLOCK_LAYERS prices the
  # clock wires on the layers named instead.
  if {$clock_layers ne ""} { set_wire_rc -clock -layers $clock_layers }
  estimate_parasitics -placement

  # CONSTRAINTS
  # The kit's clock gate passes its rising edge only through an arc that case
  # analysis disables once the enable or the test enable is held at 1, which
  # would leave the registers behind the controllers untimed. The enables are
  # taken as free, as in the clock report, and before the SDC is read, so that
  # at_mean_arrival sees the whole tree: set after it, the mean takes only the
  # registers ahead of the gates and names a controller's own register as the
  # reference of the port budgets.
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA || name == SE"]
  if {![llength $gate_enables]} { fail "no clock gate enable found" }
  set_logic_dc $gate_enables
  set ::clock_tree_built 1
  cd $root
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The SDC sets the port loads after the first estimate.
  estimate_parasitics -placement

  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { lappend clocks [get_name $clock] }
  }
  if {![llength $clocks]} { fail "$sdc declares no clock" }
  if {[info commands mean_clock_arrival] eq ""} { fail "$sdc does not source the SDC procedures that give mean_clock_arrival" }
  set edge_times {}
  set means {}
  foreach clock $clocks {
    set object [lindex [get_clocks $clock] 0]
    dict set edge_times $clock ^ [$object time rise]
    dict set edge_times $clock v [$object time fall]
    set mean [mean_clock_arrival $clock]
    if {![llength [all_registers -clock $clock -edge_triggered]]} {
      puts "clock $clock reaches no register in $mode"
      continue
    }
    dict set means $clock $mean
    puts [format "clock %s: mean register arrival %.1f ps" $clock $mean]
  }
  if {![dict size $means]} { fail "no clock of $sdc reaches a register" }
} message]} {
  fail $message
}

if {[catch {
  # ENDS THAT MISS HOLD
  # The worst path to every end with negative hold slack.
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} { lappend ends $end }
  }
  set ::branches {}
  set rows {}
  set pairs {}
  foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    set finish [$end pin]
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    if {$launch_clock eq "" || $capture_clock eq ""} { error "the end at [get_full_name $finish] has no clock at one side" }
    set launch_clock [get_name $launch_clock]
    set capture_clock [get_name $capture_clock]
    foreach clock [list $launch_clock $capture_clock] {
      if {![dict exists $means $clock]} { error "$clock has no mean arrival, for the end at [get_full_name $finish]" }
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path start_path] tag] -> tag_clock launch_edge] || $tag_clock ne $launch_clock} {
      error "no launch edge in the tag of the path to [get_full_name $finish]"
    }

    # Class, as the hold buffer report takes it
    set start_port [$start is_top_level_port]
    set end_port [$finish is_top_level_port]
    set bus -
    set direction -
    if {$start_port || $end_port} {
      set class ports
      set port [expr {$start_port ? $start : $finish}]
      set bus [bus $port]
      set direction [expr {$start_port ? "in" : "out"}]
    } elseif {[get_property $finish lib_pin_name] eq "SI"} {
      set class scan
    } elseif {$launch_clock ne $capture_clock} {
      set class crossings
    } else {
      set class functional
    }

    # Launch: the clock pin of the register, or the reference register of the
    # input delay plus the delay, which the port's start path holds.
    set launch_leaf -
    set launch_gate -
    set launch_tree -
    if {$start_port} {
      set launch [[$path start_path] arrival]
      set from $start
    } else {
      set from [clock_pin [$start instance]]
      set launch [launch_arrival $from $launch_clock $launch_edge]
      if {$launch eq ""} { error "no arrival of $launch_clock at [get_full_name $from]" }
      lassign [branch $from] launch_leaf launch_gate launch_tree
    }
    set launch_offset [expr {($launch - [dict get $edge_times $launch_clock $launch_edge]) * 1e12 - [dict get $means $launch_clock]}]

    # Capture: the clock latency at the check, which for an output is that of
    # the output delay's reference register.
    set capture_offset [expr {[$end target_clk_delay] * 1e12 - [dict get $means $capture_clock]}]
    set capture_leaf -
    set capture_gate -
    set capture_tree -
    if {!$end_port} {
      lassign [branch [[$end target_clk_path] pin]] capture_leaf capture_gate capture_tree
    }

    set row [dict create mode $mode corner $corner class $class bus $bus direction $direction \
      check [string map {" " _} [$end check_role]] startpoint [get_full_name $start] endpoint [get_full_name $finish] \
      launch_clock $launch_clock capture_clock $capture_clock slack_ps [format %.2f [expr {[$end slack] * 1e12}]] \
      launch_offset_ps [format %.2f $launch_offset] capture_offset_ps [format %.2f $capture_offset] derate_ps "" \
      data_ps [format %.2f [expr {([$end data_arrival_time] - $launch) * 1e12}]] \
      hold_time_ps [format %.2f [expr {[$end margin] * 1e12}]] \
      launch_leaf $launch_leaf launch_gate $launch_gate launch_tree $launch_tree \
      capture_leaf $capture_leaf capture_gate $capture_gate capture_tree $capture_tree]
    lappend rows $row
    lappend pairs [list $from $finish]
  }
  puts "[llength $rows] ends miss hold in $mode at $corner, [expr {[clock seconds] - $started}] s"

  # DERATES
  # The same start and end are timed again without the derates.
  unset_timing_derate
  with_output_to_variable ignored { report_worst_slack -min }
  set timed {}
  foreach row $rows pair $pairs {
    lassign $pair from finish
    set paths [find_timing_paths -path_delay min -from $from -to $finish -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} { error "no path from [get_full_name $from] to [get_full_name $finish] without derates" }
    dict set row derate_ps [format %.2f [expr {[[lindex $paths 0] slack] * 1e12 - [dict get $row slack_ps]}]]
    lappend timed $row
  }
  set rows $timed
} message]} {
  puts $::errorInfo
  fail $message
}

# RESULT
set file [open $out/${mode}_$corner.tsv w]
puts $file [join $columns \t]
foreach row $rows { puts $file [join [lmap column $columns { dict get $row $column }] \t] }
close $file
set file [open $out/${mode}_$corner.count w]
puts $file [llength $rows]
close $file
set classes {}
foreach row $rows { dict incr classes [dict get $row class] }
puts "session $mode $corner: [llength $rows] ends ([join [lmap {class count} $classes { list $class $count }] {, }]),\
  [expr {[clock seconds] - $started}] s"
if {![llength $rows]} {
  puts "FAIL: no end misses hold in $mode at $corner, where ends were expected before the hold repair"
  exit 2
}
exit 0
