set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 2
}

set views [file normalize [setting READBACK_VIEWS [file join $root build/views]]]
set out [file normalize [setting READBACK_OUT [file join $views readback]]]
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set modes {func shift capture}
set corners {SS FF}
set view_names {SS slow FF fast}

# Port groups of the functional mode: name, label, direction and ports.
set port_groups {
  line_receive    "line receive (line_rx_*)"             in  {line_rx_*}
  line_transmit   "line transmit (line_tx_*)"            out {line_tx_*}
  client_in       "client in (s_axis_*, m_axis_tready)"  in  {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid s_axis_tid* s_axis_tuser* m_axis_tready}
  client_out      "client out (m_axis_*, s_axis_tready)" out {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_axis_tid* m_axis_tuser*}
  passthrough_in  "pass-through in (tm_in_*)"            in  {tm_in_*}
  passthrough_out "pass-through out (tm_out_*)"          out {tm_out_*}
  ring_in         "ring in (ring_in_*)"                  in  {ring_in_*}
  ring_out        "ring out (ring_out_*)"                out {ring_out_*}
  scan_in         "scan in (scan_in*)"                   in  {scan_in*}
  scan_out        "scan out (scan_out*)"                 out {scan_out*}
  resets          "resets (core_rst_n, line_rst_n, ring_rst_n)" in  {core_rst_n line_rst_n ring_rst_n}
}

# Results of a session are lines of "key value" in a file of its own.
proc save_results {file values} {
  set channel [open $file w]
  dict for {key value} $values { puts $channel [list $key $value] }
  close $channel
}

proc load_results {file} {
  set values {}
  if {![file readable $file]} { return $values }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] == 2} { dict set values {*}$line }
  }
  close $channel
  return $values
}

proc ps {seconds} {
  if {$seconds eq ""} { return none }
  format %.1f [expr {$seconds * 1e12}]
}

if {![info exists ::env(READBACK_SESSION)]} {
  # SESSIONS
  # Each mode, corner and source of constraints gets a session of its own,
  # because one mode's constraints can't be unloaded and several loaded
  # corners mix their latencies. The view sessions need the port budgets that
  # the functional sessions resolve, so they run in a second round.
  set files {ranchi_mta.v ranchi_mta.spef ranchi_mta.lef ranchi_mta_slow.lib ranchi_mta_fast.lib}
  foreach mode $modes {
    foreach corner $corners { lappend files constraints/ranchi_mta_${mode}_[dict get $view_names $corner].sdc }
  }
  foreach file $files {
    if {![file readable [file join $views $file]]} { fail "view $views/$file is missing" }
  }
  file delete -force $out
  file mkdir $out
  set jobs [setting READBACK_JOBS 3]
  set started [clock seconds]

  set rounds [list {} {}]
  foreach mode $modes {
    foreach corner $corners {
      foreach source {committed written} {
        lset rounds 0 end+1 [list sta constraints $mode $corner $source]
      }
    }
  }
  foreach corner $corners {
    lset rounds 1 end+1 [list sta view func $corner liberty]
  }
  lset rounds 1 end+1 [list openroad abstract func SS lef]

  set broken {}
  foreach round $rounds {
    set pending $round
    set running {}
    while {[llength $pending] || [llength $running]} {
      if {[llength $pending] && [llength $running] < $jobs} {
        set pending [lassign $pending session]
        lassign $session tool kind mode corner source
        set name ${kind}_${mode}_${corner}_$source
        set ::env(READBACK_SESSION) [lrange $session 1 end]
        set command "$tool -no_init -no_splash -threads 1 -exit $script > $out/$name.log 2>&1; echo \$?"
        lappend running [list $name [open |[list sh -c $command] r]]
        unset ::env(READBACK_SESSION)
        continue
      }
      set running [lassign $running session]
      lassign $session name channel
      set code [string trim [read $channel]]
      close $channel
      if {$code ne "0" || ![file readable $out/$name.results]} {
        lappend broken $name
        puts "FAIL: session $name ended with code $code and no result ($out/$name.log)"
        continue
      }
      set results [load_results $out/$name.results]
      dict set results warnings 0
      dict set results first_warning ""
      set inside 0
      set channel [open $out/$name.log]
      while {[gets $channel line] >= 0} {
        if {$line eq "READ_SDC BEGIN"} { set inside 1 }
        if {$line eq "READ_SDC END"} { set inside 0 }
        # 1521 tells that the session's free clock gate enables differ from
        # the constants of case analysis, which is intended.
        if {$inside && [regexp {^(Warning|Error)} $line] && ![string match "Warning 1521:*" $line]} {
          if {![dict get $results warnings]} { dict set results first_warning $line }
          dict incr results warnings
        }
      }
      close $channel
      save_results $out/$name.results $results
    }
  }

  set misses {}
  proc miss {message} {
    lappend ::misses $message
    puts "MISS: $message"
  }
  foreach name $broken { miss "session $name gave no result" }

  # CONSTRAINTS
  # The written file of each mode must read without the sign-off SDC
  # procedures and without a warning, and give the committed file's worst
  # slack.
  set constraint_rows {}
  foreach mode $modes {
    foreach corner $corners {
      set committed [load_results $out/constraints_${mode}_${corner}_committed.results]
      set written [load_results $out/constraints_${mode}_${corner}_written.results]
      if {![dict size $committed] || ![dict size $written]} continue
      if {[dict get $written procedures]} { miss "$mode at $corner: the written constraints loaded the sign-off SDC procedures" }
      if {[dict get $written unannotated_loaded]} {
        miss "$mode at $corner: [dict get $written unannotated_loaded] drivers with loads have no parasitics in the SPEF, first [dict get $written first_unannotated]"
      }
      if {[dict get $written warnings]} {
        miss "$mode at $corner: [dict get $written warnings] warnings while reading the written constraints, first: [dict get $written first_warning]"
      }
      foreach check {setup hold} {
        set before [dict get $committed $check]
        set after [dict get $written $check]
        if {$before eq "" || $after eq ""} {
          miss "$mode at $corner: no $check path"
        } elseif {abs($before - $after) > 0.1e-12} {
          miss "$mode at $corner: worst $check slack [ps $after] ps with the written constraints, [ps $before] ps with the committed ones"
        }
      }
      lappend constraint_rows [list $mode $corner $committed $written]
    }
  }

  # TIMING VIEWS
  # Each port group's worst slack through the Liberty cell against the same
  # figure of the routed netlist with its SPEF.
  set tolerance [setting READBACK_TOLERANCE_PS 5.0]
  # The resets keep a bound of one core period that leaves out the clock
  # latency. A cell model folds the latency into its recovery check, so the
  # view shows that bound later by about the insertion delay.
  set uncompared {resets.setup}
  set view_rows {}
  foreach corner $corners {
    set flat [load_results $out/constraints_func_${corner}_written.results]
    set model [load_results $out/view_func_${corner}_liberty.results]
    if {![dict size $flat] || ![dict size $model]} continue
    if {[dict get $model unconnected]} { miss "the $corner view leaves [dict get $model unconnected] block pins unconnected" }
    foreach {group label direction patterns} $port_groups {
      foreach check {setup hold} {
        set key $group.$check
        set routed [dict get $flat $key]
        set cell [dict get $model $key]
        if {$routed eq "" && $cell eq ""} {
          set delta ""
        } elseif {$routed eq "" || $cell eq ""} {
          miss "$group $check at $corner: no path in the [expr {$routed eq "" ? "routed netlist" : "view"}]"
          set delta ""
        } elseif {$key in $uncompared} {
          set delta [expr {$cell - $routed}]
        } else {
          set delta [expr {$cell - $routed}]
          if {abs($delta) > $tolerance * 1e-12} {
            miss "$group $check at $corner: [ps $cell] ps through the view, [ps $routed] ps in the routed netlist"
          }
        }
        lappend view_rows [list $corner $group $check $routed $cell $delta]
      }
    }
  }

  # INPUT PIN CAPACITANCE
  # Each view states an input's load as one pin capacitance, which must be the
  # whole net that the chip's driver sees in the routed netlist.
  set cap_tolerance 0.005
  set cap_groups [concat {clocks "clocks (clk_*, scan_clk)" in {clk_* scan_clk}} $port_groups \
    {test "test controls (test_mode, scan_en, test_capture_*)" in {test_mode scan_en test_capture_*}}]
  set cap_rows {}
  foreach corner $corners {
    set flat [load_results $out/constraints_func_${corner}_written.results]
    set library [file join $views ranchi_mta_[dict get $view_names $corner].lib]
    set channel [open $library]
    set text [read $channel]
    close $channel
    set stated {}
    foreach {all pin value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;(?:\s*clock : true;)?\s*capacitance : ([-0-9.eE+]+);} $text] {
      dict set stated $pin $value
    }
    if {![dict size $stated]} { miss "the $corner view states no input pin capacitance" ; continue }
    if {![dict size $flat]} continue
    foreach {group label direction patterns} $cap_groups {
      if {$direction ne "in"} continue
      set view_values {}
      set routed_values {}
      foreach key [dict keys $flat cap.*] {
        set pin [string range $key 4 end]
        set member 0
        foreach pattern $patterns {
          if {[string match $pattern $pin]} { set member 1 }
        }
        if {!$member} continue
        set routed [dict get $flat $key]
        if {![dict exists $stated $pin]} {
          miss "$pin: no pin capacitance in the $corner view"
          continue
        }
        set view [dict get $stated $pin]
        if {abs($view - $routed) > $cap_tolerance} {
          miss "$pin at $corner: pin capacitance [format %.4f $view] fF in the view, [format %.4f $routed] fF on the routed net"
        }
        lappend view_values $view
        lappend routed_values $routed
      }
      if {![llength $view_values]} {
        miss "$group at $corner: no input compared for capacitance"
        continue
      }
      lappend cap_rows [list $corner $label [llength $view_values] \
        [tcl::mathfunc::min {*}$view_values] [tcl::mathfunc::max {*}$view_values] \
        [tcl::mathfunc::min {*}$routed_values] [tcl::mathfunc::max {*}$routed_values]]
    }
  }

  # ABSTRACT
  set abstract [load_results $out/abstract_func_SS_lef.results]
  if {[dict size $abstract]} {
    foreach message [dict get $abstract misses] { miss "abstract: $message" }
  }

  # REPORT
  set rst [open $out/view_readback.rst w]
  puts $rst ".. Generated by scripts/view_readback.tcl (make views); do not edit."
  puts $rst ""
  puts $rst "View read-back"
  puts $rst "=============="
  puts $rst ""
  set scripts {flow/views.tcl flow/view_constraints.tcl scripts/view_readback.tcl tools/flow.mk}
  if {[catch {exec git -C $root rev-parse --short HEAD} commit]} { set commit unknown }
  if {![catch {exec git -C $root status --porcelain -- {*}$scripts} changes] && $changes ne ""} {
    append commit " with local changes to the view scripts"
  }
  puts $rst "The views of [setting READBACK_LAYOUT "the layout in $views"] were written and"
  puts $rst "read back by ``make views`` at commit $commit, in OpenSTA and OpenROAD, one"
  puts $rst "session a mode and corner, on the routed netlist and its SPEF. Slack is in ps,"
  puts $rst "and \"none\" means no path."
  puts $rst ""
  puts $rst "Constraints"
  puts $rst "-----------"
  puts $rst ""
  puts $rst "Each mode's committed SDC, read with the sign-off command's SDC procedures,"
  puts $rst "is set against the SDC written for hand-off at the same corner. Port paths"
  puts $rst "start at an input or end at an output. The written SDC must load none of those"
  puts $rst "procedures, read without a warning and give the same worst setup and hold"
  puts $rst "slack."
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst ""
  set first 1
  foreach heading {Mode Corner "Setup, committed" "Setup, written" "Hold, committed" "Hold, written" \
      "Port setup, committed" "Port setup, written" "Port hold, committed" "Port hold, written" "Warnings"} {
    puts $rst "   [expr {$first ? "*" : " "}] - $heading"
    set first 0
  }
  foreach row $constraint_rows {
    lassign $row mode corner committed written
    puts $rst "   * - $mode"
    puts $rst "     - $corner"
    foreach key {setup hold port.setup port.hold} {
      puts $rst "     - [ps [dict get $committed $key]]"
      puts $rst "     - [ps [dict get $written $key]]"
    }
    puts $rst "     - [dict get $written warnings]"
  }
  puts $rst ""
  puts $rst "Timing views"
  puts $rst "------------"
  puts $rst ""
  puts $rst "Each Liberty view is read as one cell under a top that holds it alone. Its"
  puts $rst "budgets are those of the written functional SDC of its corner, with the clock"
  puts $rst "arrival at each reference register added as a number, and the block's port"
  puts $rst "drivers, loads and derates. The worst slack of each port group is set against"
  puts $rst "the same figure of the routed netlist. A difference of more than $tolerance ps"
  puts $rst "fails, except on the reset inputs, whose bound of one core period leaves out"
  puts $rst "the clock latency that the view folds into its recovery check."
  foreach corner $corners {
    puts $rst ""
    puts $rst ".. list-table:: [string totitle [dict get $view_names $corner]] view ($corner)"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Ports"
    foreach heading {"Setup, routed" "Setup, view" "Hold, routed" "Hold, view"} { puts $rst "     - $heading" }
    foreach {group label direction patterns} $port_groups {
      set figures {}
      foreach row $view_rows {
        lassign $row row_corner row_group check routed cell
        if {$row_corner eq $corner && $row_group eq $group} { dict set figures $check [list $routed $cell] }
      }
      if {![dict size $figures]} continue
      puts $rst "   * - $label"
      foreach check {setup hold} {
        lassign [dict get $figures $check] routed cell
        puts $rst "     - [ps $routed]"
        puts $rst "     - [ps $cell]"
      }
    }
  }
  puts $rst ""
  puts $rst "Input pin capacitance"
  puts $rst "---------------------"
  puts $rst ""
  puts $rst "Each view states an input's load as one pin capacitance (the largest of"
  puts $rst "rise and fall). It is set against the total capacitance, wire and pins, of"
  puts $rst "the input's net in the routed netlist with its SPEF, at the same corner. A"
  puts $rst "difference of more than $cap_tolerance fF on any input fails. Figures are"
  puts $rst "in fF, the smallest and largest over the group."
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst ""
  puts $rst "   * - Corner"
  foreach heading {Inputs Pins "View" "Routed net"} { puts $rst "     - $heading" }
  foreach row $cap_rows {
    lassign $row corner label count view_low view_high routed_low routed_high
    puts $rst "   * - $corner"
    puts $rst "     - $label"
    puts $rst "     - $count"
    puts $rst "     - [format %.3f $view_low] to [format %.3f $view_high]"
    puts $rst "     - [format %.3f $routed_low] to [format %.3f $routed_high]"
  }
  puts $rst ""
  puts $rst "Abstract"
  puts $rst "--------"
  puts $rst ""
  if {[dict size $abstract]} {
    puts $rst "The LEF abstract, read in OpenROAD with the kit's technology LEF, holds"
    puts $rst "[dict get $abstract signal_pins] signal pins and these supply pins:"
    puts $rst ""
    puts $rst ".. list-table::"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Pin"
    foreach heading {Use Layer Straps Direction "Width um" "Centres um"} { puts $rst "     - $heading" }
    foreach row [dict get $abstract supply_rows] {
      lassign $row pin use layer shapes direction width centres
      puts $rst "   * - $pin"
      foreach value [list $use $layer $shapes $direction $width $centres] { puts $rst "     - $value" }
    }
    puts $rst ""
    puts $rst "Obstructions close the whole die on [join [dict get $abstract obstructed] {, }]."
  } else {
    puts $rst "The abstract was not read back."
  }
  puts $rst ""
  puts $rst "Result: [expr {[llength $misses] ? "[llength $misses] misses" : "every view read back"}]."
  foreach message $misses {
    puts $rst ""
    puts $rst "- $message"
  }
  close $rst

  puts ""
  puts "view read-back: [llength $misses] misses, [expr {[clock seconds] - $started}] s, $out/view_readback.rst"
  if {[llength $misses]} {
    puts "VIEW READBACK FAILED"
    exit 1
  }
  puts "VIEW READBACK PASSED"
  exit 0
}

# ONE SESSION
lassign $::env(READBACK_SESSION) kind mode corner source
set name ${kind}_${mode}_${corner}_$source

proc read_kit {corner} {
  set folder $::kit/lib/NLDM
  foreach family {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    foreach flavour {LVT SLVT RVT} {
      set library $folder/asap7sc7p5t_[string map [list % ${flavour}_$corner] $family]
      if {![file readable $library]} { fail "library $library is missing" }
      read_liberty $library
    }
  }
}

# Worst slack of the paths that start at or end on the ports, in seconds; empty without a path.
proc worst_slack {direction ports side} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc group_slacks {results} {
  foreach {group label direction patterns} $::port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { fail "no port matches $patterns" }
    dict set results $group.setup [worst_slack $direction $ports max]
    dict set results $group.hold [worst_slack $direction $ports min]
  }
  return $results
}

# Early and late arrival of a clock's rising edge at a register clock pin, in the SDC's unit.
proc clock_arrivals {pin clock} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $side] || ($side eq "min" ? $time < [dict get $found $side] : $time > [dict get $found $side])} {
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} { fail "no propagated arrival of $clock at [get_full_name $pin]" }
  return $found
}

if {[catch {
  set results {}

  if {$kind eq "constraints"} {
    # NETLIST AND PARASITICS
    read_kit $corner
    read_liberty $kit/lib/NLDM/fakeram7_2048x39.lib
    read_verilog $views/ranchi_mta.v
    link_design ranchi_mta
    read_spef $views/ranchi_mta.spef
    # A driver without parasitics must be a tie cell or drive nothing.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { fail "no annotation summary for the SPEF" }
    set loaded {}
    foreach line [split $annotation \n] {
      if {![string match " *" $line]} continue
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] != 1 || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded [string trim $line] }
    }
    dict set results unannotated $bare
    dict set results unannotated_loaded [llength $loaded]
    dict set results first_unannotated [lindex $loaded 0]

    # The kit's clock gate passes no rising edge once case analysis holds its
    # enable or test enable at 1, so the enables are taken as free here, as
    # in the clock report.
    set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA || name == SE"]
    if {![llength $gate_enables]} { fail "no clock gate enable found" }
    set_logic_dc $gate_enables

    # CONSTRAINTS
    if {$source eq "committed"} {
      set ::clock_tree_built 1
      cd $root
      set sdc constraints/$mode.sdc
    } else {
      set sdc $views/constraints/ranchi_mta_${mode}_[dict get $view_names $corner].sdc
    }
    puts "READ_SDC BEGIN"
    read_sdc $sdc
    puts "READ_SDC END"
    dict set results procedures [expr {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]}]

    # FIGURES
    dict set results setup [sta::worst_slack_cmd max]
    dict set results hold [sta::worst_slack_cmd min]
    set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs] { get_full_name $port }] *clk*]
    set outputs [all_outputs]
    set port_setup [worst_slack in [get_ports $inputs] max]
    set port_hold [worst_slack in [get_ports $inputs] min]
    foreach {check side} {setup max hold min} {
      set slack [worst_slack out $outputs $side]
      set previous [set port_$check]
      if {$previous eq "" || ($slack ne "" && $slack < $previous)} { set port_$check $slack }
    }
    dict set results port.setup $port_setup
    dict set results port.hold $port_hold

    if {$mode eq "func" && $source eq "written"} {
      set results [group_slacks $results]

      # Total capacitance of each input's net, wire and pins, in fF.
      foreach port [all_inputs] {
        set port_name [get_full_name $port]
        set net [get_nets -quiet [string map {[ \[ ] \]} $port_name]]
        if {[llength $net] != 1} { fail "no net for input $port_name" }
        dict set results cap.$port_name [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
      }

      # BUDGETS FOR THE VIEW
      # Each port delay against a reference register becomes a plain delay
      # against the clock at its port: the register's late arrival for -max,
      # its early arrival for -min, added on inputs and taken off on outputs.
      # Commands on inner objects are left out. The derates stay, because the
      # view's delay arcs are written without them.
      set channel [open $sdc]
      set text [string map [list "\\\n" ""] [read $channel]]
      close $channel
      set budgets [open $out/budgets_func_$corner.sdc w]
      set arrivals {}
      foreach line [split $text \n] {
        if {[regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] (-min|-max) .*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
            $line -> command delay options clock side reference ports]} {
          if {![dict exists $arrivals $reference]} {
            dict set arrivals $reference [clock_arrivals [get_pins $reference] $clock]
          }
          set arrival [dict get $arrivals $reference [string range $side 1 end]]
          set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
          puts $budgets "$command [format %.3f [expr {$delay + $sign * $arrival}]] $options$ports"
        } elseif {[regexp {^set_(input|output)_delay} $line] && [string match "*-reference_pin*" $line]} {
          fail "port delay not understood: [string range $line 0 120]"
        } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set_input_delay|set_output_delay|set_clock_groups|set_max_delay|set_false_path|set_timing_derate) } $line]
                  && ![regexp {get_(pins|cells|nets|lib_cells)} $line]} {
          puts $budgets $line
        }
      }
      close $budgets
      dict set results references [dict size $arrivals]
    }
  } elseif {$kind eq "view"} {
    # LIBERTY VIEW AS ONE CELL
    # The kit is read for the port drivers that the budgets name.
    read_kit $corner
    read_liberty $views/ranchi_mta_[dict get $view_names $corner].lib

    # A top that holds the block alone, with the ports of the routed netlist.
    set channel [open $views/ranchi_mta.v]
    set head [read $channel 200000]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $head]
    if {![llength $declarations]} { fail "no port declaration in $views/ranchi_mta.v" }
    set names {}
    set lines {}
    foreach {all direction range port} $declarations {
      lappend names $port
      lappend lines "  $direction $range $port;"
    }
    set top [open $out/view_top_$corner.v w]
    puts $top "module view_top ([join $names {, }]);"
    puts $top [join $lines \n]
    puts $top "  ranchi_mta u_block ([join [lmap port $names { string cat .$port ( $port ) }] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $out/view_top_$corner.v
    link_design view_top

    set unconnected 0
    foreach pin [get_pins u_block/*] {
      if {[get_nets -quiet -of_objects $pin] eq ""} { incr unconnected }
    }
    dict set results unconnected $unconnected
    dict set results pins [llength [get_pins u_block/*]]

    set budgets $out/budgets_func_$corner.sdc
    if {![file readable $budgets]} { fail "$budgets is missing" }
    read_sdc $budgets
    set results [group_slacks $results]
  } elseif {$kind eq "abstract"} {
    # ABSTRACT IN OPENROAD
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $views/ranchi_mta.lef
    set master [[ord::get_db] findMaster ranchi_mta]
    if {$master eq "NULL" || $master eq ""} { fail "the abstract holds no macro ranchi_mta" }
    set misses {}
    if {[$master getType] ne "BLOCK"} { lappend misses "class [$master getType], not BLOCK" }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

    set supply_rows {}
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      set pin [$terminal getName]
      set use [$terminal getSigType]
      if {$use ni {POWER GROUND}} {
        incr signal_pins
        continue
      }
      set expected [dict get {VDD POWER VSS GROUND} $pin]
      if {$use ne $expected} { lappend misses "$pin is USE $use, not $expected" }
      set layers {}
      foreach mpin [$terminal getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
          set vertical [expr {[$box getDY] > [$box getDX]}]
          set centre [expr {($vertical ? [$box xMin] + [$box getDX] / 2.0 : [$box yMin] + [$box getDY] / 2.0) / $dbu}]
          dict lappend layers $layer [list $vertical $width $centre]
        }
      }
      foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
          lappend misses "$pin has no shape on $layer"
          continue
        }
        set shapes [dict get $layers $layer]
        set widths [lsort -unique [lmap shape $shapes { format %.3f [lindex $shape 1] }]]
        set directions [lsort -unique [lmap shape $shapes { expr {[lindex $shape 0] ? "vertical" : "horizontal"} }]]
        set centres [lsort -real [lmap shape $shapes { format %.3f [lindex $shape 2] }]]
        lappend supply_rows [list $pin $use $layer [llength $shapes] [join $directions {, }] [join $widths {, }] \
          "[lindex $centres 0] to [lindex $centres end]"]
      }
    }
    if {![llength $supply_rows]} { lappend misses "no VDD or VSS pin" }

    # Ports of the routed netlist, bit by bit.
    set channel [open $views/ranchi_mta.v]
    set head [read $channel 200000]
    close $channel
    set ports 0
    foreach {all msb lsb} [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*\w+;} $head] {
      incr ports [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
    if {$signal_pins != $ports} { lappend misses "$signal_pins signal pins for $ports ports of the routed netlist" }

    set obstructed {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $obstructed} { lappend obstructed $layer }
    }
    foreach layer {M8 M9} {
      if {$layer in $obstructed} { lappend misses "$layer is closed as an obstruction over the supply pins" }
    }
    dict set results misses $misses
    dict set results supply_rows [lsort -index 2 [lsort -index 0 $supply_rows]]
    dict set results signal_pins $signal_pins
    dict set results obstructed $obstructed
  }

  save_results $out/$name.results $results
} message]} {
  puts "FAIL: $message"
  exit 2
}
exit 0
