# The worst setup slack into each register that the ECO changed, at SS in
# one mode, in ps, from a routed netlist and its SPEF.
foreach name {CONE_NETLIST CONE_SPEF CONE_LIBS CONE_MODE CONE_OUT} {
  if {![info exists ::env($name)]} {
    puts "CONE PATHS FAIL: $name is not set"
    exit 1
  }
}

foreach library $::env(CONE_LIBS) {
  read_liberty $library
}
read_verilog $::env(CONE_NETLIST)
link_design ranchi_mta
read_spef $::env(CONE_SPEF)
read_sdc [file join [file dirname [info script]] .. constraints $::env(CONE_MODE).sdc]

# CHANGED REGISTERS
set patterns {stream* probation* doubt* renew* age*}
set registers {}
foreach pattern $patterns {
  lappend registers {*}[get_cells -quiet "u_protection_core.u_aligner.$pattern"]
}
if {[llength $registers] != 21} {
  puts "CONE PATHS FAIL: [llength $registers] changed registers found, 21 expected"
  exit 1
}
set ends {}
foreach register $registers {
  lappend ends {*}[get_pins -of_objects $register -filter "direction == input && name == D"]
}

set report [open $::env(CONE_OUT) w]
foreach end $ends {
  set path [find_timing_paths -path_delay max -to $end]
  if {![llength $path]} {
    puts "CONE PATHS FAIL: no setup path to [get_full_name $end]"
    exit 1
  }
  puts $report [format "%s %.1f" [get_full_name $end] [get_property $path slack]]
}
close $report
puts "CONE PATHS done: [llength $ends] ends"
