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

set netlist [setting CLOCK_NETLIST $results/6_final.v]
set spef [setting CLOCK_SPEF $results/6_final.spef]
set def [setting CLOCK_DEF $results/6_final.def]
set constraints [file normalize [setting CLOCK_CONSTRAINTS [file join $root constraints]]]
set out [file normalize [setting CLOCK_OUT [file join $root build/clockreport]]]
set crossing_config [file normalize [setting CLOCK_CONFIG [file join $root signoff/ranchi_mta.toml]]]
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set insertion_limit 350.0
set skew_limit 80.0
set columns {mode corner clock sinks srams early_min_ps early_max_ps late_min_ps late_max_ps skew_ps latest_sink earliest_sink parasitics result}

proc print_header {} {
  puts [format "%-8s %-6s %-9s %6s %5s %16s %16s %8s  %-6s %-8s %s" mode corner clock sinks srams \
    "early ps" "late ps" "skew ps" result parasitic "latest sink / earliest sink"]
}

proc print_row {row} {
  dict with row {
    puts [format "%-8s %-6s %-9s %6s %5s %16s %16s %8s  %-6s %-8s %s / %s" $mode $corner $clock $sinks $srams \
      "$early_min_ps..$early_max_ps" "$late_min_ps..$late_max_ps" $skew_ps $result $parasitics $latest_sink $earliest_sink]
  }
}

set clock_shares_columns {mode corner clock sink rank trunk_ps controller_ps tree_ps insertion_ps trunk_cells controller_cells tree_cells controller result}
set crossing_bounds_columns {mode corner sdc from to bound_ps slack_ps start end entry result}
set scan_window_columns {corner clock side class pins arrival_ps limit_ps margin_ps worst result}
set reset_bypass_columns {stage loads paths_kept paths_left ends result}

proc print_clock_shares_header {} {
  puts [format "%-8s %-6s %-9s %-10s %8s %8s %8s %8s  %-6s %-24s %s" mode corner clock rank \
    "trunk ps" "ctrl ps" "tree ps" "total ps" result "cells trunk/ctrl/tree" sink]
}

proc print_clock_shares_row {row} {
  dict with row {
    puts [format "%-8s %-6s %-9s %-10s %8s %8s %8s %8s  %-6s %-24s %s" $mode $corner $clock $rank \
      $trunk_ps $controller_ps $tree_ps $insertion_ps $result "$trunk_cells/$controller_cells/$tree_cells" $sink]
  }
}

proc print_crossing_bounds_header {} {
  puts [format "%-8s %-6s %-13s %8s %8s  %-6s %-48s %s" mode corner sdc "bound ps" "slack ps" result "crossing entry" "from -> to (worst path)"]
}

proc print_crossing_bounds_row {row} {
  dict with row {
    puts [format "%-8s %-6s %-13s %8s %8s  %-6s %-48s %s -> %s (%s -> %s)" $mode $corner $sdc $bound_ps $slack_ps $result $entry \
      $from $to $start $end]
  }
}

proc print_scan_window_header {} {
  puts [format "%-6s %-9s %-6s %-7s %6s %11s %9s %10s  %-6s %s" corner clock side class pins \
    "arrival ps" "limit ps" "margin ps" result "worst pin"]
}

proc print_scan_window_row {row} {
  dict with row {
    puts [format "%-6s %-9s %-6s %-7s %6s %11s %9s %10s  %-6s %s" $corner $clock $side $class $pins \
      $arrival_ps $limit_ps $margin_ps $result $worst]
  }
}

proc print_reset_bypass_header {} {
  puts [format "%-52s %5s %12s  %-6s %s" stage loads "timing paths" result "where the stage ends"]
}

proc print_reset_bypass_row {row} {
  dict with row {
    puts [format "%-52s %5s %12s  %-6s %s" $stage $loads "$paths_kept -> $paths_left" $result $ends]
  }
}

proc csv_line {values} {
  join [lmap value $values { expr {[regexp {[",]} $value] ? "\"[string map {\" \"\"} $value]\"" : $value} }] ,
}

if {![info exists ::env(CLOCK_MODE)]} {
  # ALL MODES AND CORNERS
  # Each mode and corner gets a session of its own, because the constraints of
  # one mode can't be unloaded and several loaded corners mix their latencies.
  set modes [setting CLOCK_MODES "func shift capture"]
  set corners [setting CLOCK_CORNERS "SS FF"]
  set tool [setting CLOCK_TOOL [expr {[info commands ::ord::get_db] ne "" ? "openroad" : "sta"}]]
  set jobs [setting CLOCK_JOBS 2]
  file mkdir $out
  set started [clock seconds]
  if {$spef ne ""} {
    puts "clock report: $netlist with $spef"
  } else {
    puts "clock report: $def with parasitics estimated from the placement"
  }

  set pending {}
  foreach mode $modes {
    foreach corner $corners { lappend pending [list $mode $corner] }
  }

  # The scan enable window is taken at every corner. The bypass proof is logic,
  # so the first corner is enough.
  foreach check [setting CLOCK_CHECKS "scan_window reset_bypass"] {
    if {$check ni {scan_window reset_bypass}} { fail "unknown check $check" }
    foreach corner [expr {$check eq "scan_window" ? $corners : [lindex $corners 0]}] {
      lappend pending [list $check $corner]
    }
  }
  set running {}
  set finished {}
  while {[llength $pending] || [llength $running]} {
    if {[llength $pending] && [llength $running] < $jobs} {
      set pending [lassign $pending session]
      lassign $session mode corner
      file delete $out/${mode}_$corner.rows $out/${mode}_${corner}_sinks.csv
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set command "$tool -no_init -no_splash -threads 1 -exit $script > $out/${mode}_$corner.log 2>&1; echo \$?"
      lappend running [list $mode $corner [open |[list sh -c $command] r]]
      continue
    }
    set running [lassign $running session]
    lassign $session mode corner channel
    set code [string trim [read $channel]]
    close $channel
    lappend finished [list $mode $corner $code]
  }
  unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

  # TABLE
  set rows {}
  set broken 0
  foreach session $finished {
    lassign $session mode corner code
    set name ${mode}_$corner
    set session_rows {}
    if {[file readable $out/$name.rows]} {
      set file [open $out/$name.rows]
      set session_rows [split [string trim [read $file]] \n]
      close $file
    }
    if {$code ni {0 1 2} || ![llength $session_rows]} {
      incr broken
      set lines {}
      if {[file readable $out/$name.log]} {
        set file [open $out/$name.log]
        set lines [lrange [split [string trim [read $file]] \n] end-3 end]
        close $file
      }
      puts "FAIL: the session of $mode at $corner ended with code $code and no result ($out/$name.log):"
      foreach line $lines { puts "  $line" }
    }
    lappend rows {*}$session_rows
  }

  set tables {clock {} clock_shares {} crossing_bounds {} scan_window {} reset_bypass {}}
  foreach row $rows {
    dict lappend tables [expr {[dict exists $row check] ? [dict get $row check] : "clock"}] $row
  }

  if {[llength [dict get $tables clock]]} {
    puts ""
    print_header
    foreach row [dict get $tables clock] { print_row $row }
  }
  set csv [open $out/clock_report.csv w]
  puts $csv [join $columns ,]
  foreach row [dict get $tables clock] { puts $csv [csv_line [lmap column $columns { dict get $row $column }]] }
  close $csv

  set missing {}
  foreach check {clock_shares crossing_bounds scan_window reset_bypass} {
    set check_rows [dict get $tables $check]
    if {![llength $check_rows]} {
      if {$check in {clock_shares crossing_bounds} && [llength [dict get $tables clock]]} {
        puts "FAIL: the clock sessions gave no $check rows"
        lappend missing $check
      }
      continue
    }
    puts ""
    print_${check}_header
    foreach row $check_rows { print_${check}_row $row }
    set csv [open $out/$check.csv w]
    puts $csv [join [set ${check}_columns] ,]
    foreach row $check_rows { puts $csv [csv_line [lmap column [set ${check}_columns] { dict get $row $column }]] }
    close $csv
  }

  set counts {PASS 0 MISS 0 FAIL 0}
  foreach row $rows { dict incr counts [dict get $row result] }
  puts ""
  puts "clock report: [dict get $counts PASS] PASS, [dict get $counts MISS] MISS, [dict get $counts FAIL] FAIL,\
    $broken sessions without a result, [expr {[clock seconds] - $started}] s, $out/clock_report.csv"
  puts "clock report: limits $insertion_limit ps insertion and $skew_limit ps skew, on the late arrival of each register's active edge\
    from the same edge of its clock, with the SDC's derates; an arrival from the opposite clock edge fails"
  if {[llength [dict get $tables clock_shares]]} {
    puts "clock report: trunk from the clock edge to the controller's clock input, controller to its mux output, tree from there to the sink, in late ps;\
      a sink off the controller is split where its path leaves the way to the controller"
    puts "clock report: rank controlled is the latest sink behind the controller where the latest is not; cells b buffer, g clock gate, m clock mux"
  }
  if {[llength [dict get $tables crossing_bounds]]} {
    puts "clock report: crossing bounds are the set_max_delay commands of each mode's SDC, with the worst setup slack of their paths and the\
      \[\[crossing\]\] entry that covers the worst path"
  }
  if {[llength [dict get $tables scan_window]]} {
    puts "clock report: scan_en and capture select times in ps after the fall of scan_en at its port, the hold side after it rises eight periods later,"
    puts "clock report: or for scan_clk after it rises half a period after the ring pulse"
  }
  if {[llength [dict get $tables reset_bypass]]} {
    puts "clock report: with test_mode at 1 each reset synchronizer stage must end at the next stage or at a gate input that no output depends on"
  }
  if {$spef eq ""} { puts "clock report: every figure is an estimate, because no SPEF was given" }
  if {[dict get $counts MISS] || [dict get $counts FAIL] || $broken || [llength $missing] || ![llength $rows]} {
    puts "CLOCK REPORT FAILED"
    exit 1
  }
  puts "CLOCK REPORT PASSED"
  exit 0
}

# ONE MODE AND CORNER
set mode $::env(CLOCK_MODE)
set corner [setting CLOCK_CORNER SS]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set openroad [expr {[info commands ::ord::get_db] ne ""}]
set started [clock seconds]
file mkdir $out

# {clock time}: the latest (max) or earliest (min) arrival of each clock at
# the pin, in ps from the clock edge that launched it. With an edge (^ or v)
# only the paths of that edge of the clock are taken.
proc arrivals {pin transition side {source_edge ""}} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
    if {![dict exists $::edge_times $clock]} continue
    if {$source_edge ne "" && $edge ne $source_edge} continue
    set time [expr {([$path arrival] - [dict get $::edge_times $clock $edge]) * 1e12}]
    if {[dict exists $found $clock]} { set time [tcl::mathfunc::$side $time [dict get $found $clock]] }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# {transition edge}: the transition that triggers the register at its clock
# pin, from the clock-to-output arcs of its Liberty cell, and the edge of the
# clock source that the register is meant to take (rise ^ or fall v).
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  set key "[get_name $cell]/[get_property $pin lib_pin_name]"
  if {![dict exists $::active_edges $key]} {
    set transitions {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ne "Reg Clk to Q" || [[$arc_set from] name] ne [get_property $pin lib_pin_name]} continue
      foreach arc [$arc_set timing_arcs] { lappend transitions [$arc from_edge_name] }
    }
    set transitions [lsort -unique $transitions]
    if {[llength $transitions] != 1} { error "$key has clock-to-output arcs on [llength $transitions] edges" }
    dict set ::active_edges $key [list $transitions [expr {$transitions eq "rise" ? "^" : "v"}]]
  }
  return [dict get $::active_edges $key]
}
set ::active_edges {}

# {clock time}: the register's arrivals on its own active edge, from the same
# edge of each clock.
proc register_arrivals {pin side} {
  lassign [active_edge $pin] transition edge
  return [arrivals $pin $transition $side $edge]
}

# {loads nets objects}: every load behind the buffers and inverters that the
# net feeds, as {pin polarity} or {port polarity}, the name of every net
# passed with its polarity, and those nets.
proc fanout_loads {net} {
  set loads {}
  set nets {}
  set objects {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net polarity
    if {[dict exists $nets [get_full_name $net]]} continue
    dict set nets [get_full_name $net] $polarity
    lappend objects $net
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads [list port $port $polarity]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [[$load instance] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set output [get_pins -of_objects [$load instance] -filter "direction == output"]
        lappend front [list [get_nets -of_objects $output] [expr {$polarity ^ [$cell is_inverter]}]]
      } else {
        lappend loads [list pin $load $polarity]
      }
    }
  }
  return [list $loads $nets $objects]
}

# {name polarity}: the pin or port that drives the input, past buffers and
# inverters.
proc signal_source {pin} {
  set polarity 0
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return [list [get_full_name $net] $polarity] }
    set cell [[$driver instance] liberty_cell]
    if {!([$cell is_buffer] || [$cell is_inverter])} { return [list [get_full_name $driver] $polarity] }
    set polarity [expr {$polarity ^ [$cell is_inverter]}]
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
  }
  return [list [get_full_name $pin] $polarity]
}

# The outputs of the instance whose Liberty function changes with the signal
# on the nets given, with every input that case analysis holds at its value.
# Inputs driven by one source count as one variable, so a signal that meets
# itself inside the cell is seen.
proc sensitive_outputs {instance nets} {
  set bindings {}
  set sources {}
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    set name [get_property $input lib_pin_name]
    set net [get_full_name [get_nets -of_objects $input]]
    set logic [sta::pin_sim_logic_value $input]
    if {[dict exists $nets $net]} {
      dict set bindings $name [list signal [dict get $nets $net]]
    } elseif {$logic in {0 1}} {
      dict set bindings $name [list constant $logic]
    } else {
      lassign [signal_source $input] source polarity
      if {$source ni $sources} { lappend sources $source }
      dict set bindings $name [list free [lsearch -exact $sources $source] $polarity]
    }
  }
  if {[llength $sources] > 12} { error "[get_full_name $instance] has too many free inputs to enumerate" }

  set sensitive {}
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    set function [[$output liberty_port] function]
    if {$function eq ""} {
      lappend sensitive [get_property $output lib_pin_name]
      continue
    }
    set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
    for {set combination 0} {$combination < (1 << [llength $sources])} {incr combination} {
      set results {}
      foreach signal {0 1} {
        dict for {name binding} $bindings {
          switch [lindex $binding 0] {
            signal { set value($name) [expr {$signal ^ [lindex $binding 1]}] }
            constant { set value($name) [lindex $binding 1] }
            free { set value($name) [expr {(($combination >> [lindex $binding 1]) & 1) ^ [lindex $binding 2]}] }
          }
        }
        lappend results [expr $expression]
      }
      if {[lindex $results 0] != [lindex $results 1]} {
        lappend sensitive [get_property $output lib_pin_name]
        break
      }
    }
  }
  return $sensitive
}

# The figures of the paths that find_timing_paths gives, in ps, read at once
# because its next call frees them.
proc path_figures {args} {
  set figures {}
  foreach end [find_timing_paths {*}$args] {
    set figure [dict create pin [get_full_name [$end pin]] start [get_full_name [[[$end path] start_path] pin]] \
      checked [expr {![$end is_unconstrained] && ![$end is_path_delay]}] arrival [expr {[$end data_arrival_time] * 1e12}]]
    if {[dict get $figure checked]} {
      dict set figure clock [get_name [$end target_clk]]
      dict set figure required [expr {[$end data_required_time] * 1e12}]
      dict set figure slack [expr {[$end slack] * 1e12}]
      dict set figure margin [expr {[$end margin] * 1e12}]
    }
    lappend figures $figure
  }
  return $figures
}

# SCAN ENABLE WINDOW
# scan_en is held by case analysis in every mode, so its paths to the scan
# enables (SE) and the gates' test enables (TE) are timed here against the
# capture window. The fall is taken by the controller's synchronizer at the
# first functional edge E1 at the earliest, the launch pulse comes at E4 and
# the capture pulse at E5, or at E6 when the synchronizer resolves late. The
# controller reads its capture select at E3. scan_en rises eight periods after
# its fall at the earliest.
proc scan_window_rows {corner} {
  set launch_periods 3
  set select_periods 2
  set capture_periods 5
  set low_periods 8
  set rows {}

  set scan_enable [get_ports scan_en]
  set selects [get_ports -quiet {test_capture_core test_capture_line}]
  if {[llength $selects] != 2} { error "the ports test_capture_core and test_capture_line are not both found" }
  unset_case_analysis $scan_enable

  # The muxes of the controllers select scan_clk on test_mode and scan_en.
  # Their select is held at 0, so that the registers keep the clocks of capture
  # while scan_en is free. The hand-over itself is left to the capture
  # simulation.
  set mux_selects [get_pins -quiet *.u_scan_mux.u_select_inv/A]
  if {[llength $mux_selects] != 2} { error "[llength $mux_selects] clock mux selects found in the controllers, not 2" }
  set mux_select_drivers [get_pins -of_objects [get_nets -of_objects $mux_selects] -filter "direction == output"]
  set_case_analysis 0 $mux_select_drivers

  # The SDC bounds the selects as quasi-static. Here they get the window.
  unset_path_exceptions -from $selects

  # The hold checks stay at the launch edge. SDC commands here take plain
  # variables only, because the SDC reader parses the command line as a list.
  set launch_hold [expr {$launch_periods - 1}]
  set select_hold [expr {$select_periods - 1}]
  set_multicycle_path -setup $launch_periods -from $scan_enable
  set_multicycle_path -hold $launch_hold -from $scan_enable
  set_multicycle_path -setup $select_periods -from $selects
  set_multicycle_path -hold $select_hold -from $selects
  with_output_to_variable ignored { report_worst_slack -max }

  # Loads of scan_en
  lassign [fanout_loads [get_nets scan_en]] loads nets tree_nets
  set scan_enables {}
  set test_enables {}
  set tied 0
  foreach test_enable [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $test_enable] in {0 1}} { incr tied; continue }
    dict set test_enables [get_full_name $test_enable] $test_enable
  }
  set synchronizers [get_pins -quiet *.u_scan_en_sync.first_stage*/D]
  if {[llength $synchronizers] != 2} { error "[llength $synchronizers] scan_en synchronizers found in the controllers, not 2" }
  set mux_select_inputs [get_pins -of_objects [lmap driver $mux_select_drivers { $driver instance }] -filter "direction == input"]
  set expected [lmap pin [concat $synchronizers $mux_select_inputs] { get_full_name $pin }]
  foreach entry $loads {
    lassign $entry kind load
    set name [get_full_name $load]
    if {$kind eq "port"} {
      lappend rows [dict create check scan_window corner $corner clock - side - class other pins 1 \
        arrival_ps - limit_ps - margin_ps - worst "scan_en reaches the port $name" result FAIL]
      continue
    }
    if {[dict exists $test_enables $name]} continue
    if {[get_property $load lib_pin_name] eq "SE" && [string match SDF* [get_property [$load instance] ref_name]]} {
      dict set scan_enables $name $load
      continue
    }
    if {$name in $expected} continue
    lappend rows [dict create check scan_window corner $corner clock - side - class other pins 1 \
      arrival_ps - limit_ps - margin_ps - worst "scan_en reaches $name, which no window covers" result FAIL]
  }
  puts "scan_en: [dict size $scan_enables] scan enables, [dict size $test_enables] gate test enables and $tied tied gate test enables"
  if {![dict size $scan_enables] || ![dict size $test_enables]} { error "scan_en reaches no scan enable or no gate test enable" }

  set unannotated {}
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation \n] {
    if {[string match " *" $line]} { lappend unannotated [string trim $line] }
  }
  foreach select $selects { lappend tree_nets {*}[lindex [fanout_loads [get_nets [get_full_name $select]]] 2] }
  foreach net $tree_nets {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_full_name $driver] in $unannotated} { error "the net driven by [get_full_name $driver] has no parasitics" }
    }
  }

  set enable_pins [concat [dict values $scan_enables] [dict values $test_enables]]
  set count [expr {[llength $enable_pins] + 100}]
  set covered {}
  set elsewhere {}
  foreach synchronizer $synchronizers {
    set clock_pin [get_pins -of_objects [$synchronizer instance] -filter "name == CLK"]
    set domains [dict keys [register_arrivals $clock_pin max]]
    if {[llength $domains] != 1} { error "[get_full_name $synchronizer] is clocked by [llength $domains] clocks" }
    set domain [lindex $domains 0]
    set period [expr {[[lindex [get_clocks $domain] 0] period] * 1e12}]

    # Synchronizer's aperture
    unset_input_delay $scan_enable
    set_input_delay 0 -clock $domain $scan_enable
    set late [lindex [path_figures -fall_from $scan_enable -to $synchronizer -path_delay max] 0]
    set early [lindex [path_figures -fall_from $scan_enable -to $synchronizer -path_delay min] 0]
    if {$late eq "" || $early eq "" || ![dict get $late checked] || ![dict get $early checked]} {
      error "no timed path from scan_en to [get_full_name $synchronizer]"
    }
    set latency_late [dict get [register_arrivals $clock_pin max] $domain]
    set latency_early [dict get [register_arrivals $clock_pin min] $domain]
    set early_shift [expr {$latency_late + [dict get $early margin] - [dict get $early arrival]}]
    set late_shift [expr {[dict get $late arrival] - $latency_early + [dict get $late margin]}]
    puts [format "%s: the earliest E1 leaves the port %.1f ps after the fall of scan_en, the latest capture edge %.1f ps after it" \
      $domain [expr {-$early_shift}] [expr {$capture_periods * $period + $late_shift}]]

    # Window
    # The fall comes at early_shift after E1 when E1 is the first edge to take
    # it. For the hold side the reference is the capture edge, late_shift plus
    # five periods after the fall.
    unset_input_delay $scan_enable
    set_input_delay -fall -max $early_shift -clock $domain $scan_enable
    set rise_delay [expr {($low_periods - $capture_periods) * $period - $late_shift}]
    set_input_delay -rise -min $rise_delay -clock $domain $scan_enable
    unset_input_delay $selects
    set_input_delay -max $early_shift -clock $domain $selects
    set hold_offset [expr {$capture_periods * $period + $late_shift}]

    set groups {}
    foreach {side searches} [list \
        setup [list -fall_from $scan_enable -to $enable_pins -path_delay max -group_path_count $count] \
        hold [list -rise_from $scan_enable -to $enable_pins -path_delay min -group_path_count $count] \
        setup [list -from $selects -path_delay max -group_path_count 100]] {
      foreach figure [path_figures {*}$searches -endpoint_path_count 1] {
        dict with figure {}
        if {!$checked} { error "the path to $pin is not checked against its clock" }
        if {$clock ne $domain} {
          dict set elsewhere $pin $clock
          continue
        }
        if {$start ne "scan_en"} {
          set class select
          set arrival [expr {$arrival - $early_shift}]
          set required [expr {$required - $early_shift}]
          set pin "$start to $pin"
        } else {
          set class [expr {[dict exists $test_enables $pin] ? "TE" : "SE"}]
          if {$side eq "setup"} {
            set arrival [expr {$arrival - $early_shift}]
            set required [expr {$required - $early_shift}]
          } else {
            set arrival [expr {$arrival + $hold_offset}]
            set required [expr {$required + $hold_offset}]
          }
          dict set covered $pin 1
        }
        dict lappend groups [list $side $class] [list $slack $arrival $required $pin]
      }
    }

    # A domain without clock gates has no TE rows. Every enable that scan_en
    # reaches is accounted for below, so none is lost that way.
    foreach key {{setup SE} {setup TE} {setup select} {hold SE} {hold TE}} {
      lassign $key side class
      set row [dict create check scan_window corner $corner clock $domain side $side class $class]
      if {![dict exists $groups $key]} {
        if {$class eq "TE"} {
          if {$side eq "setup"} { puts "scan_en: $domain has no clock gate with a test enable" }
          continue
        }
        lappend rows [dict merge $row {pins 0 arrival_ps - limit_ps - margin_ps - worst "no pin found" result FAIL}]
        continue
      }
      set entries [dict get $groups $key]
      set worst [lindex [lsort -real -index 0 $entries] 0]
      set arrivals [lmap entry $entries { lindex $entry 1 }]
      set limits [lmap entry $entries { lindex $entry 2 }]
      if {$side eq "setup"} {
        set arrival [tcl::mathfunc::max {*}$arrivals]
        set limit [tcl::mathfunc::min {*}$limits]
      } else {
        set arrival [tcl::mathfunc::min {*}$arrivals]
        set limit [tcl::mathfunc::max {*}$limits]
      }
      set margin [lindex $worst 0]
      dict set row pins [llength $entries]
      dict set row arrival_ps [format %.1f $arrival]
      dict set row limit_ps [format %.1f $limit]
      dict set row margin_ps [format %.1f $margin]
      dict set row worst [lindex $worst 3]
      dict set row result [expr {$margin >= 0 ? "PASS" : "MISS"}]
      lappend rows $row
    }

    # Worst paths for the log
    report_checks -fall_from $scan_enable -to $enable_pins -path_delay max -path_group $domain -format full_clock_expanded
    report_checks -rise_from $scan_enable -to $enable_pins -path_delay min -path_group $domain -format full_clock_expanded
    report_checks -from $selects -path_delay max -path_group $domain -format full_clock_expanded
  }

  # Enables left over
  set left {}
  set ring_pins {}
  foreach pin [lmap enable $enable_pins { get_full_name $enable }] {
    if {[dict exists $covered $pin]} continue
    set clock [expr {[dict exists $elsewhere $pin] ? [dict get $elsewhere $pin] : "no clock"}]
    if {$clock eq "scan_clk" && [dict exists $scan_enables $pin]} {
      lappend ring_pins [dict get $scan_enables $pin]
      continue
    }
    dict lappend left $clock $pin
  }
  dict for {clock pins} $left {
    lappend rows [dict create check scan_window corner $corner clock $clock side - class - pins [llength $pins] \
      arrival_ps - limit_ps - margin_ps - worst "no window for [lindex $pins 0]" result FAIL]
  }

  # Ring window
  # The ring domain runs on scan_clk, which the tester pulses once in a window
  # of its own, ring_delay after the fall of scan_en. scan_en rises once that
  # pulse has fallen, half a scan_clk period after its rise. Both edges reach
  # the SE pins without a synchronizer, so the fall is timed against the pulse
  # as a launch one period before it, and the rise against the pulse itself.
  if {![llength $ring_pins]} {
    lappend rows [dict create check scan_window corner $corner clock scan_clk side - class SE pins 0 \
      arrival_ps - limit_ps - margin_ps - worst "no scan enable on scan_clk" result FAIL]
    return $rows
  }
  set ring_delay [setting CLOCK_RING_DELAY 5000.0]
  set scan_period [expr {[[lindex [get_clocks scan_clk] 0] period] * 1e12}]
  set fall_delay [expr {$scan_period - $ring_delay}]
  set rise_delay [expr {$scan_period / 2.0}]
  unset_path_exceptions -from $scan_enable
  unset_input_delay $scan_enable
  set_input_delay -fall -max $fall_delay -clock scan_clk $scan_enable
  set_input_delay -rise -min $rise_delay -clock scan_clk $scan_enable
  set count [expr {[llength $ring_pins] + 100}]
  foreach {side offset searches} [list \
      setup [expr {-$fall_delay}] [list -fall_from $scan_enable -to $ring_pins -path_delay max -group_path_count $count] \
      hold $ring_delay [list -rise_from $scan_enable -to $ring_pins -path_delay min -group_path_count $count]] {
    set entries {}
    foreach figure [path_figures {*}$searches -endpoint_path_count 1] {
      dict with figure {}
      if {!$checked || $clock ne "scan_clk" || $start ne "scan_en"} { error "the path to $pin is not checked against scan_clk" }
      lappend entries [list $slack [expr {$arrival + $offset}] [expr {$required + $offset}] $pin]
    }
    set row [dict create check scan_window corner $corner clock scan_clk side $side class SE]
    if {[llength $entries] != [llength $ring_pins]} {
      lappend rows [dict merge $row [list pins [llength $entries] arrival_ps - limit_ps - margin_ps - \
        worst "[llength $entries] of [llength $ring_pins] ring scan enables timed" result FAIL]]
      continue
    }
    set worst [lindex [lsort -real -index 0 $entries] 0]
    set arrivals [lmap entry $entries { lindex $entry 1 }]
    set limits [lmap entry $entries { lindex $entry 2 }]
    if {$side eq "setup"} {
      set arrival [tcl::mathfunc::max {*}$arrivals]
      set limit [tcl::mathfunc::min {*}$limits]
      puts [format "scan_clk: the ring pulse must follow the fall of scan_en by %.1f ps, and the sequence gives %.1f ps" \
        [expr {$ring_delay - [lindex $worst 0]}] $ring_delay]
    } else {
      set arrival [tcl::mathfunc::min {*}$arrivals]
      set limit [tcl::mathfunc::max {*}$limits]
    }
    dict set row pins [llength $entries]
    dict set row arrival_ps [format %.1f $arrival]
    dict set row limit_ps [format %.1f $limit]
    dict set row margin_ps [format %.1f [lindex $worst 0]]
    dict set row worst [lindex $worst 3]
    dict set row result [expr {[lindex $worst 0] >= 0 ? "PASS" : "MISS"}]
    lappend rows $row
  }
  report_checks -fall_from $scan_enable -to $ring_pins -path_delay max -format full_clock_expanded
  report_checks -rise_from $scan_enable -to $ring_pins -path_delay min -format full_clock_expanded
  return $rows
}

# Timing paths from a stage output to a register or a port, other than the
# synchronizer's own stages. A path that stops at the input of a gate is a dead
# end and is not counted. The count stops at the limit given.
proc stray_paths {output synchronizer registers limit} {
  set stray 0
  foreach end [find_timing_paths -from $output -unconstrained -path_delay max -group_path_count $limit -endpoint_path_count 1] {
    set pin [$end pin]
    if {[string match $synchronizer.release_stage*/D [get_full_name $pin]]} continue
    if {[$end is_unconstrained] && ![$pin is_top_level_port] && ![dict exists $registers [get_full_name [$pin instance]]]} continue
    incr stray
  }
  return [expr {$stray < $limit ? $stray : "$limit+"}]
}

# RESET BYPASS
# With test_mode at 1 every reset_sync passes its input through the bypass,
# and constraints/resets.sdc takes the clears of its stages as false paths in
# shift. That holds only if the stages can't reach a register or a port: each
# must end at the next stage or at a mux input on which no output depends.
# Case analysis sees only constant inputs, so each cell where a stage ends is
# evaluated from its Liberty function, and the arcs found dead are then
# disabled before the timing paths are searched.
proc reset_bypass_rows {corner} {
  set rows {}
  with_output_to_variable ignored { report_worst_slack -max }
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
  set stages {}
  foreach cell [get_cells -quiet *_sync.release_stage*] {
    if {[dict exists $registers [get_full_name $cell]]} { lappend stages $cell }
  }
  if {![llength $stages]} { error "no reset synchronizer stage found" }
  set test_mode [sta::pin_sim_logic_value [lindex [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] 0]]
  puts "reset bypass: [llength $stages] stages, test_mode at $test_mode"

  set results {}
  set dead_arcs {}
  foreach stage $stages {
    set name [get_full_name $stage]
    set synchronizer [lindex [split $name .] 0]
    set output [get_pins -of_objects $stage -filter "direction == output"]
    if {[llength $output] != 1} { error "$name has [llength $output] outputs" }
    lassign [fanout_loads [get_nets -of_objects $output]] loads nets
    set ends {}
    set faults {}
    foreach entry $loads {
      lassign $entry kind load
      set load_name [get_full_name $load]
      if {$kind eq "port"} {
        lappend faults "port $load_name"
        continue
      }
      set instance [$load instance]
      set instance_name [get_full_name $instance]
      if {[dict exists $registers $instance_name]} {
        if {[string match $synchronizer.release_stage* $instance_name] && $instance_name ne $name
            && [get_property $load lib_pin_name] eq "D"} {
          lappend ends "next stage"
        } else {
          lappend faults "register pin $load_name"
        }
        continue
      }
      set sensitive [sensitive_outputs $instance $nets]
      if {[llength $sensitive]} {
        lappend faults "$load_name, which drives $instance_name/[join $sensitive ,]"
        continue
      }
      lappend ends "$load_name ([get_property $instance ref_name])"
      foreach out [get_pins -of_objects $instance -filter "direction == output"] {
        lappend dead_arcs [list $instance [get_property $load lib_pin_name] [get_property $out lib_pin_name]]
      }
    }
    dict set results $name [list $output [llength $loads] $ends $faults $synchronizer]
  }

  # Timing paths
  # Stray paths are counted before and after the arcs proved dead are
  # disabled.
  set kept {}
  dict for {name result} $results {
    lassign $result output
    set arrival [[lindex [$output vertices] 0] path_iterator rise max]
    set timed [$arrival has_next]
    $arrival finish
    if {!$timed} { error "$name has no arrival at its output, so no path from it could be found" }
    dict set kept $name [stray_paths $output [lindex $result 4] $registers 1000]
  }
  foreach arc [lsort -unique $dead_arcs] {
    lassign $arc instance from to
    set_disable_timing -from $from -to $to $instance
  }
  dict for {name result} $results {
    lassign $result output loads ends faults synchronizer
    set left [stray_paths $output $synchronizer $registers 1000]
    if {$left ne "0"} { lappend faults "$left timing paths to a register or port" }
    set text [expr {[llength $faults] ? "reaches [join $faults {; }]" : "[join [lsort -unique $ends] {, }]"}]
    lappend rows [dict create check reset_bypass corner $corner stage $name loads $loads \
      paths_kept [dict get $kept $name] paths_left $left ends $text result [expr {[llength $faults] ? "FAIL" : "PASS"}]]
  }
  return $rows
}

# CLOCK PATH SHARES
# {pin ...}: the pins of the latest path of the clock to the sink on the
# sink's active edge, from the clock's source on.
proc clock_path {pin clock} {
  lassign [active_edge $pin] transition source_edge
  set pins {}
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge]} continue
    if {$name ne $clock || $edge ne $source_edge} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
      set pins [lreverse [$path pins]]
    }
  }
  $paths finish
  return $pins
}

# The net of a pin or of a port, which the netlist names after the port.
proc pin_net {pin} {
  set net [expr {[$pin is_top_level_port] ? [get_nets -quiet [get_full_name $pin]] : [get_nets -quiet -of_objects $pin]}]
  if {![llength $net] || $net eq "NULL"} { error "no net found on [get_full_name $pin]" }
  return $net
}

# The clock inputs of the controllers: every load of the clock port, past its
# buffers, that is neither a register nor an SRAM.
proc controller_inputs {port sinks} {
  set inputs {}
  lassign [fanout_loads [pin_net $port]] loads
  foreach entry $loads {
    lassign $entry kind load
    if {$kind ne "pin" || [dict exists $sinks [get_full_name $load]]} continue
    dict set inputs [get_full_name $load] 1
  }
  return $inputs
}

# Runs of cell kinds along a path part: b buffer, g clock gate, m clock mux.
proc cell_runs {kinds} {
  set runs {}
  set count 0
  foreach kind [concat $kinds end] {
    if {$count && $kind ne $previous} {
      lappend runs [expr {$count > 1 || $previous eq "b" ? "$count$previous" : $previous}]
      set count 0
    }
    set previous $kind
    incr count
  }
  return [expr {[llength $runs] ? [join $runs +] : "0"}]
}

# The sink's late arrival split at the named points of its path. A sink whose
# path passes no controller (the controllers' own capture control) is split
# where its path leaves the way to the controller.
proc share_row {mode corner clock rank pin inputs} {
  set row [dict create check clock_shares mode $mode corner $corner clock $clock rank $rank sink [get_full_name $pin]]
  set pins [clock_path $pin $clock]
  lassign [active_edge $pin] transition edge
  if {![llength $pins]} { error "no path of the active edge of $clock reaches [get_full_name $pin]" }
  set source [lindex $pins 0]
  if {![$source is_top_level_port]} { error "the path of $clock to [get_full_name $pin] starts at [get_full_name $source], not at a port" }
  if {[llength $pins] % 2} { error "the path of $clock to [get_full_name $pin] is not a chain of cells" }

  set times {}
  foreach point $pins {
    set arrival [arrivals $point $transition max $edge]
    if {![dict exists $arrival $clock]} { error "no arrival of the active edge of $clock at [get_full_name $point]" }
    lappend times [dict get $arrival $clock]
  }
  set kinds {}
  for {set index 1} {$index < [llength $pins] - 1} {incr index 2} {
    set input [lindex $pins $index]
    set output [lindex $pins $index+1]
    if {[$input instance] ne [$output instance]} { error "the path of $clock to [get_full_name $pin] is not a chain of cells" }
    set cell [[$input instance] liberty_cell]
    if {[$cell is_inverter]} { error "[get_full_name [$input instance]] inverts the clock on the path to [get_full_name $pin]" }
    lappend kinds [expr {[$cell is_buffer] ? "b" : [string match ICG* [get_property [$input instance] ref_name]] ? "g" : "m"}]
  }

  # Named points
  set entry -1
  for {set index 1} {$index < [llength $pins] - 1} {incr index 2} {
    if {[dict exists $inputs [get_full_name [lindex $pins $index]]]} {
      set entry $index
      break
    }
  }
  if {$entry >= 0} {
    set first [expr {($entry - 1) / 2}]
    set mux [lsearch -start $first -exact $kinds m]
    if {$mux < 0} { error "no clock mux follows the controller input [get_full_name [lindex $pins $entry]]" }
    set exit [expr {2 * $mux + 2}]
    dict set row controller [lindex [split [get_full_name [[lindex $pins $exit] instance]] .] 0]
    dict set row trunk_ps [format %.1f [lindex $times $entry]]
    dict set row controller_ps [format %.1f [expr {[lindex $times $exit] - [lindex $times $entry]}]]
    dict set row tree_ps [format %.1f [expr {[lindex $times end] - [lindex $times $exit]}]]
    dict set row trunk_cells [cell_runs [lrange $kinds 0 $first-1]]
    dict set row controller_cells [cell_runs [lrange $kinds $first $mux]]
    dict set row tree_cells [cell_runs [lrange $kinds $mux+1 end]]
  } else {
    set branch -1
    for {set index 0} {$index < [llength $pins] - 1} {incr index 2} {
      lassign [fanout_loads [pin_net [lindex $pins $index]]] loads
      foreach load $loads {
        if {[dict exists $inputs [get_full_name [lindex $load 1]]]} { set branch $index }
      }
    }
    if {$branch < 0} { error "the path of $clock to [get_full_name $pin] neither passes nor leaves the way to a controller" }
    set stages [expr {$branch / 2}]
    dict set row controller "none, leaves at [get_full_name [lindex $pins $branch]]"
    dict set row trunk_ps [format %.1f [lindex $times $branch]]
    dict set row controller_ps -
    dict set row tree_ps [format %.1f [expr {[lindex $times end] - [lindex $times $branch]}]]
    dict set row trunk_cells [cell_runs [lrange $kinds 0 $stages-1]]
    dict set row controller_cells -
    dict set row tree_cells [cell_runs [lrange $kinds $stages end]]
  }
  dict set row insertion_ps [format %.1f [lindex $times end]]
  dict set row result PASS
  return [list $row [expr {$entry >= 0}]]
}

proc failed_share_row {mode corner clock rank message} {
  set row [dict create check clock_shares mode $mode corner $corner clock $clock rank $rank sink $message result FAIL]
  foreach column {trunk_ps controller_ps tree_ps insertion_ps trunk_cells controller_cells tree_cells controller} { dict set row $column - }
  return $row
}

# CROSSING BOUNDS
# {option value ...}: the path options of a recorded set_max_delay, with its
# value last.
proc bound_options {arguments} {
  set options {}
  set value ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}} {
      lappend options $argument [lindex $arguments [incr index]]
    } elseif {$argument eq "-comment"} {
      incr index
    } elseif {![string match -* $argument]} {
      set value $argument
    }
  }
  if {![string is double -strict $value]} { error "set_max_delay $arguments has no numeric value" }
  return [list $options $value]
}

# The stems of the objects' names, without bits and flop suffixes.
proc name_stems {objects} {
  set stems {}
  foreach object $objects {
    set name [get_full_name $object]
    regsub {\$_.*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    if {$name ni $stems} { lappend stems $name }
  }
  if {![llength $stems]} { return any }
  if {[llength $stems] > 2} { return "[join [lrange $stems 0 1] {, }] and [expr {[llength $stems] - 2}] more" }
  return [join $stems {, }]
}

# An entry's name matches the whole name, or the name up to its bits, flop
# suffix or lower hierarchy.
proc name_matches {patterns name} {
  set suffix {(?:$|\[|\$|\.)}
  foreach pattern $patterns {
    set expression [string map [list "\\*" ".*"] [regsub -all {[][\\.^$+?(){}|*]} $pattern {\\&}]]
    if {[regexp "^$expression$suffix" $name]} { return 1 }
  }
  return 0
}

# The [[crossing]] entries of the sign-off configuration and the files that
# it includes, as dicts.
proc crossing_entries {config} {
  package require json
  if {![file readable $config]} { error "$config is missing" }
  set reader {
import json, pathlib, sys, tomllib
config = pathlib.Path(sys.argv[1])
data = tomllib.loads(config.read_text())
entries = list(data.get("crossing", []))
included = data.get("include", [])
for name in [included] if isinstance(included, str) else included:
    entries += tomllib.loads((config.parent.parent / name).read_text()).get("crossing", [])
print(json.dumps(entries))
}
  set entries [json::json2dict [exec python3 -c $reader $config]]
  if {![llength $entries]} { error "$config has no \[\[crossing\]\] entry" }
  return $entries
}

# The worst setup slack under each recorded bound, and the entry that covers
# its path.
proc crossing_rows {mode corner config} {
  if {![llength $::bounds]} { error "the SDC of $mode declares no set_max_delay" }
  set entries [crossing_entries $config]
  set rows {}
  foreach bound $::bounds {
    lassign $bound file arguments
    set row [dict create check crossing_bounds mode $mode corner $corner sdc $file from - to - bound_ps - \
      slack_ps - start - end - entry -]
    if {[catch {
      lassign [bound_options $arguments] options value
      dict set row bound_ps [format %.1f $value]
      dict set row from [name_stems [expr {[dict exists $options -from] ? [dict get $options -from] : {}}]]
      dict set row to [name_stems [expr {[dict exists $options -to] ? [dict get $options -to] : {}}]]
      set worst {}
      foreach end [find_timing_paths {*}$options -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        if {![$end is_path_delay]} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$worst ne "" && $slack >= [lindex $worst 0]} continue
        set start [[[$end path] start_path] pin]
        set start [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
        set worst [list $slack $start [get_full_name [[$end pin] instance]]]
      }
      if {$worst eq ""} { error "no timed path lies under the bound" }
      lassign $worst slack start end
      dict set row slack_ps [format %.1f $slack]
      dict set row start $start
      dict set row end $end
      set names {}
      foreach entry $entries {
        if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
        if {![name_matches [dict get $entry from] $start]} continue
        if {[dict exists $entry to] && ![name_matches [dict get $entry to] $end]} continue
        lappend names [dict get $entry scheme]/[lindex [dict get $entry from] 0]
      }
      if {![llength $names]} { error "no \[\[crossing\]\] entry covers $start to $end" }
      dict set row entry [join $names " + "]
      dict set row result [expr {$slack >= 0 ? "PASS" : "MISS"}]
    } message]} {
      dict set row entry $message
      dict set row result FAIL
    }
    lappend rows $row
  }
  return $rows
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
  foreach library $libraries {
    if {![file readable $library]} { fail "library $library is missing" }
    read_liberty $library
  }
  set sram_masters [lmap cell [get_lib_cells fakeram7_2048x39/*] { get_name $cell }]

  # LAYOUT
  if {$openroad} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    read_lef $kit/lef/fakeram7_2048x39.lef
  }
  if {$spef ne ""} {
    foreach file [list $netlist $spef] {
      if {![file readable $file]} { fail "$file is missing" }
    }
    read_verilog $netlist
    link_design ranchi_mta
    read_spef $spef
    set parasitics SPEF
  } else {
    if {!$openroad} { fail "no SPEF was given, and only openroad can estimate parasitics from the placement" }
    if {![file readable $def]} { fail "$def is missing" }
    read_def $def
    set parasitics estimate
  }

  # CONSTRAINTS
  # The scan enable window is timed in capture and the reset bypass proved in
  # shift.
  set sdc_modes {func func shift shift capture capture scan_window capture reset_bypass shift}
  if {![dict exists $sdc_modes $mode]} { fail "unknown mode $mode" }
  set clock_session [expr {$mode eq [dict get $sdc_modes $mode]}]
  set sdc [file join $constraints [dict get $sdc_modes $mode].sdc]
  if {![file readable $sdc]} { fail "$sdc is missing" }
  set ::clock_tree_built 1
  cd $root

  # Every set_max_delay of the mode is recorded as it is read, with the
  # objects it names, so that each crossing bound can be timed on its own.
  # The call is passed on by eval, because the SDC reader parses the text of
  # the calling command as a list, which {*} breaks.
  set ::bounds {}
  rename set_max_delay sdc_set_max_delay
  proc set_max_delay {args} {
    lappend ::bounds [list [file tail [info script]] $args]
    eval [linsert $args 0 sdc_set_max_delay]
  }
  read_sdc $sdc

  # The kit's clock gate passes its rising edge only through an arc that case
  # analysis disables once the enable or the test enable is held at 1 (the
  # controllers' gates in func, every gate in shift). Their enables are taken
  # as free here, so that the registers behind them are reached.
  if {$clock_session} {
    set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA || name == SE"]
    if {![llength $gate_enables]} { fail "no clock gate enable found" }
    set_logic_dc $gate_enables
  }

  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { lappend clocks [get_name $clock] }
  }
  if {![llength $clocks]} { fail "$sdc declares no clock" }
  set_propagated_clock [get_clocks $clocks]
  set ::edge_times {}
  foreach clock $clocks {
    set object [lindex [get_clocks $clock] 0]
    dict set ::edge_times $clock ^ [$object time rise]
    dict set ::edge_times $clock v [$object time fall]
  }

  # PARASITICS
  if {$parasitics eq "estimate"} {
    if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $kit }
    source [file join $root flow/layer_rc.tcl]
    estimate_parasitics -placement
    puts "parasitics: ESTIMATED from the placement in $def, so every figure below is an estimate"
  } else {
    # A SPEF written for another netlist would leave the clock nets with ideal wires.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} { fail "no annotation summary for $spef" }
    set bare {}
    foreach line [split $annotation \n] {
      if {![string match " *" $line]} continue
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] == 1 && [sta::is_clock $pin]} { lappend bare [string trim $line] }
    }
    if {[llength $bare]} { fail "[llength $bare] clock nets have no parasitics in $spef, for example the one driven by [lindex $bare 0]" }
    puts "parasitics: $spef, $count unannotated drivers, none of them on a clock net"
  }
} message]} {
  fail $message
}

# TEST MODE CHECKS
if {!$clock_session} {
  if {[catch { set rows [${mode}_rows $corner] } message]} {
    puts $::errorInfo
    fail $message
  }
}

if {$clock_session && [catch {
  # ARRIVALS
  # Any source latency of the SDC is counted in, and the controllers' gates
  # and muxes lie on the paths.
  with_output_to_variable ignored { report_worst_slack -max }
  set sinks [all_registers -edge_triggered -clock_pins]
  if {![llength $sinks]} { fail "the netlist has no register clock pin" }
  set late {}
  set early {}
  set unclocked {}
  set inverted {}
  set sink_pins {}
  set detail [open $out/${mode}_${corner}_sinks.csv w]
  puts $detail "sink,clock,early_ps,late_ps"
  foreach pin $sinks {
    set name [get_full_name $pin]
    set sram [expr {[get_property [$pin instance] ref_name] in $sram_masters}]
    lassign [active_edge $pin] transition edge
    set latest [arrivals $pin $transition max $edge]
    set earliest [arrivals $pin $transition min $edge]

    # A register that its clock reaches through an odd number of inversions
    # takes the opposite edge of the source. It fails, with or without an
    # arrival of its own edge beside it.
    set opposite [expr {$edge eq "^" ? "v" : "^"}]
    set wrong [arrivals $pin $transition max $opposite]
    foreach clock [dict keys $wrong] {
      dict lappend inverted [list $clock $transition] $pin
      puts $detail [csv_line [list $name "$clock $opposite" "" ""]]
    }
    if {![dict size $latest]} {
      if {![dict size $wrong]} { lappend unclocked $pin }
      puts $detail [csv_line [list $name none "" ""]]
    }
    dict for {clock time} $latest {
      set early_time [expr {[dict exists $earliest $clock] ? [dict get $earliest $clock] : $time}]
      dict lappend late $clock [list $time $name $sram]
      dict set sink_pins $name $pin
      dict lappend early $clock $early_time
      puts $detail [csv_line [list $name $clock [format %.1f $early_time] [format %.1f $time]]]
    }
  }
  close $detail

  # DOMAINS
  set rows {}
  foreach clock $clocks {
    set row [dict create mode $mode corner $corner clock $clock parasitics $parasitics]
    if {![dict exists $late $clock]} {
      puts "FAIL: $clock reaches no register or SRAM clock pin on its active edge in $mode"
      foreach column {sinks srams} { dict set row $column 0 }
      foreach column {early_min_ps early_max_ps late_min_ps late_max_ps skew_ps latest_sink earliest_sink} { dict set row $column - }
      dict set row result FAIL
      lappend rows $row
      continue
    }
    set ranked [lsort -real -index 0 [dict get $late $clock]]
    set first [lindex $ranked 0]
    set last [lindex $ranked end]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    set early_times [dict get $early $clock]
    dict set row sinks [llength $ranked]
    dict set row srams [tcl::mathop::+ {*}[lmap entry $ranked { lindex $entry 2 }]]
    dict set row early_min_ps [format %.1f [tcl::mathfunc::min {*}$early_times]]
    dict set row early_max_ps [format %.1f [tcl::mathfunc::max {*}$early_times]]
    dict set row late_min_ps [format %.1f [lindex $first 0]]
    dict set row late_max_ps [format %.1f [lindex $last 0]]
    dict set row skew_ps [format %.1f $skew]
    dict set row latest_sink [lindex $last 1]
    dict set row earliest_sink [lindex $first 1]
    dict set row result [expr {[lindex $last 0] <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "MISS"}]
    lappend rows $row
  }

  # INVERTED SINKS
  # Each register on the wrong edge is named in the log, with the inverter
  # nearest to it on its clock path where one is found.
  dict for {key pins} $inverted {
    lassign $key clock transition
    set wanted [expr {$transition eq "rise" ? "rising" : "falling"}]
    set taken [expr {$transition eq "rise" ? "falling" : "rising"}]
    set names {}
    foreach pin $pins {
      set inverter ""
      set point $pin
      for {set step 0} {$step < 64} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $point] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [[$driver instance] liberty_cell]
        if {[$cell is_inverter] && $inverter eq ""} { set inverter "[get_full_name [$driver instance]] ([get_property [$driver instance] ref_name])" }
        set point [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
        if {[llength $point] != 1} break
      }
      set through [expr {$inverter ne "" ? ", through the inverter $inverter" : ""}]
      puts "FAIL: [get_full_name $pin] ([get_property [$pin instance] ref_name]) is triggered on the $wanted edge\
        and takes the $taken edge of $clock$through"
      lappend names [get_full_name $pin]
    }
    set names [lsort $names]
    set listed [expr {[llength $names] > 3 ? "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more" : [join $names {, }]}]
    lappend rows [dict create mode $mode corner $corner clock $clock sinks [llength $pins] srams - \
      early_min_ps - early_max_ps - late_min_ps - late_max_ps - skew_ps - \
      latest_sink "$wanted-edge clock pins on the $taken edge of $clock" \
      earliest_sink $listed parasitics $parasitics result FAIL]
  }

  # UNCLOCKED SINKS
  # A register that no clock reaches on its active edge can't be judged, so it
  # fails the mode. Such registers are grouped by the clock that reaches them
  # on the other transition only, and the cell where the edge is lost is
  # named. Spare flops have their clock tied low until a fix takes one, so
  # they are counted apart. Any other register without a clock still fails.
  set spare_flops 0
  set judged {}
  foreach pin $unclocked {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[string match spare_* [get_full_name [$pin instance]]] && [llength $driver] == 1
        && [string match TIELO* [get_property [$driver instance] ref_name]]} {
      incr spare_flops
    } else {
      lappend judged $pin
    }
  }
  if {$spare_flops} {
    puts "clock report: $mode $corner: $spare_flops spare flops with the clock tied low, not judged"
  }
  set groups {}
  foreach pin $judged {
    lassign [active_edge $pin] transition
    set other [expr {$transition eq "rise" ? "fall" : "rise"}]
    set others [lsort [dict keys [arrivals $pin $other max]]]
    set key [list $transition [expr {[llength $others] ? "[join $others { and }] [expr {$other eq "fall" ? "falling" : "rising"}] only" : "no clock"}]]
    dict lappend groups $key $pin
  }
  dict for {key pins} $groups {
    lassign $key transition note
    set example [get_full_name [lindex $pins 0]]
    set pin [lindex $pins 0]
    set lost ""
    for {set step 0} {$step < 64} {incr step} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1 || [dict size [arrivals $driver $transition max]]} break
      set lost "[get_full_name $driver] ([get_property [$driver instance] ref_name])"
      set pin ""
      foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        if {[sta::is_clock $input]} { set pin $input }
      }
      if {$pin eq ""} break
    }
    if {$lost ne ""} { append note ", [expr {$transition eq "rise" ? "rising" : "falling"}] edge lost at $lost" }
    puts "FAIL: [llength $pins] register clock pins get no clock on their active edge in $mode ($note), for example $example"
    lappend rows [dict create mode $mode corner $corner clock (none) sinks [llength $pins] srams - \
      early_min_ps - early_max_ps - late_min_ps - late_max_ps - skew_ps - latest_sink $note \
      earliest_sink $example parasitics $parasitics result FAIL]
  }

  # SHARES OF THE CLOCK PATH
  # The latest and the earliest sink of each clock, and the latest whose path
  # passes the controller where the latest does not.
  set shares {}
  foreach clock $clocks {
    if {![dict exists $late $clock]} continue
    set ranked [lsort -real -index 0 [dict get $late $clock]]
    set port [lindex [get_property [lindex [get_clocks $clock] 0] sources] 0]
    set inputs [controller_inputs $port $sink_pins]
    set controlled 1
    foreach {rank entry} [list latest [lindex $ranked end] earliest [lindex $ranked 0]] {
      set pin [dict get $sink_pins [lindex $entry 1]]
      if {[catch {
        if {![dict size $inputs]} { error "no clock gate or mux lies behind the buffers of $clock" }
        lassign [share_row $mode $corner $clock $rank $pin $inputs] row passes
        if {$rank eq "latest"} { set controlled $passes }
      } message]} {
        set row [failed_share_row $mode $corner $clock $rank $message]
      }
      lappend shares $row
    }
    if {$controlled} continue
    foreach entry [lreverse $ranked] {
      set pin [dict get $sink_pins [lindex $entry 1]]
      if {[catch { lassign [share_row $mode $corner $clock controlled $pin $inputs] row passes } message]} {
        set row [failed_share_row $mode $corner $clock controlled $message]
        set passes 1
      }
      if {$passes} {
        lappend shares $row
        break
      }
    }
  }

  # CROSSING BOUNDS
  if {[catch { set bound_rows [crossing_rows $mode $corner $crossing_config] } message]} {
    set bound_rows [list [dict create check crossing_bounds mode $mode corner $corner sdc [file tail $sdc] from - to - \
      bound_ps - slack_ps - start - end - entry $message result FAIL]]
  }
  lappend rows {*}$shares {*}$bound_rows
} message]} {
  fail $message
}

# RESULT
set file [open $out/${mode}_$corner.rows w]
foreach row $rows { puts $file [list {*}$row] }
close $file
if {$clock_session} {
  set tables {clock {} clock_shares {} crossing_bounds {}}
  foreach row $rows {
    dict lappend tables [expr {[dict exists $row check] ? [dict get $row check] : "clock"}] $row
  }
  print_header
  foreach row [dict get $tables clock] { print_row $row }
  foreach check {clock_shares crossing_bounds} {
    print_${check}_header
    foreach row [dict get $tables $check] { print_${check}_row $row }
  }
  puts "session $mode $corner: [llength $sinks] register and SRAM clock pins, [expr {[clock seconds] - $started}] s"
} else {
  print_${mode}_header
  foreach row $rows { print_${mode}_row $row }
  puts "session $mode $corner: [expr {[clock seconds] - $started}] s"
}
set verdicts [lmap row $rows { dict get $row result }]
if {"FAIL" in $verdicts} { exit 2 }
if {"MISS" in $verdicts} { exit 1 }
exit 0
