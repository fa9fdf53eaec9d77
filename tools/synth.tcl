set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count 8

# LIBRARIES
# The list comes from tools.mk: slow corner, LVT and SLVT, the RVT buffer library
# for the port driver that the constraints name, and the SRAM last.
read_liberty $env(SYNTH_LIBS)

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must be a DFFHQN that the
# scan step can swap for an SDFH. FAx1 is barred as in the layout's list, because
# laypnr's write_timing_model drops its arc from CON to SN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQx4* SDF* *_ASAP7_75t_R}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
flow_source $platform/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its name and its value, so that the layout
# netlist can be proved register by register against the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top ranchi_mta $sources
read_sdc -read_dir /opt/signoff $sdc

# Clock-path cells of the wrappers stay as instantiated.
set_dont_touch [get_cells {*.u_icg *.u_clock_ao *.u_select_inv}]

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt

set counts [dict create L 0 SL 0 R 0 other 0]
set areas [dict create L 0.0 SL 0.0 R 0.0 other 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [get_property $cell area]}]
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set channel [open $out/vt.txt w]
puts $channel [format "%-6s %8s %7s %10s" flavour cells share area_um2]
foreach flavour {L SL R other} {
  puts $channel [format "%-6s %8d %6.1f%% %10.1f" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour]]
}
close $channel

write_register_record $out/registers.tsv
write_netlist $out/ranchi_mta.v
