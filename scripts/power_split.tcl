proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER SPLIT FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

set signoff [setting POWER_SIGNOFF]
set netlist [setting POWER_NETLIST]
set spef [setting POWER_SPEF]
set out [setting POWER_OUT]
set kit [file join [setting FLOW_HOME] platforms asap7 lib NLDM]

foreach input [list $netlist $spef $signoff/power/ports.sdc $signoff/power/macro0.lib $signoff/activity/activity.tcl] {
  if {![file readable $input]} {
    puts "POWER SPLIT FAIL: cannot read $input"
    exit 2
  }
}

# LIBRARIES
# The slow corner of every flavour, as sign-off reads them, and the SRAM view
# that sign-off's power step wrote.
foreach flavour {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
      puts "POWER SPLIT FAIL: no single $family $flavour library in $kit"
      exit 2
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $signoff/power/macro0.lib

# DESIGN AND PARASITICS
read_verilog $netlist
link_design ranchi_mta
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ACTIVITY OF THE WORKLOAD RUN
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

file mkdir $out
set registers {}
set srams {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    lappend srams $inst
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
    lappend registers $inst
  }
}

proc write_power {path instances} {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

# FULL ACTIVITY
# Every instance with the sign-off's activity, to show that this session
# gives the sign-off's figures.
write_power $out/full.tsv [sta::network_leaf_instances]

# CLOCK PIN SLEWS
# For the check of the split against the Liberty energy of the clock pin.
set slews [open $out/clock_slews.tsv w]
puts $slews "instance\trise_ns\tfall_ns"
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} break
  }
  puts $slews [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $pin slew_max_rise] \
                         [get_property $pin slew_max_fall]] \t]
}
close $slews

# CLOCK PIN ONLY
# The data pins of every register and SRAM keep their duty and lose their
# toggles, so only the clock pin draws internal power. The duty stays because
# the Liberty states of the clock pin's energy depend on it.
# Every duty is read before the first change, because a change makes the
# next read propagate the activity of the whole design again.
set quiet {}
foreach inst [concat $registers $srams] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] in {CLK clk}} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
write_power $out/clock_pins.tsv [concat $registers $srams]
puts "POWER SPLIT [llength $registers] registers, [llength $srams] SRAMs, [expr {[llength $quiet] / 2}] data pins without toggles"
