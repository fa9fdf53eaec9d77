# HAND-OFF VIEWS
# One session a corner: with several corners loaded, the fast view would take
# the slow corner's clock-to-output times and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
# The functional constraints as handed off, without their port drivers. The
# model writer counts a port's driving cell into every arc, and the chip's own
# driver would then be counted twice (about 25 ps on the clock ports).
set handed_off $out/constraints/ranchi_mta_func_$corner.sdc
set model_sdc $out/model_func_$corner.sdc
set source [open $handed_off]
set target [open $model_sdc w]
set drivers 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr drivers
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$drivers} {
  puts "ERROR: $handed_off sets no port driver; is it the written functional mode?"
  exit 1
}

read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $::env(PROJECT_HOME)/tools/view_timing_options.tcl
write_timing_model -library_name ranchi_mta_$corner $out/ranchi_mta_$corner.lib

if {$corner ne "slow"} {
  exit
}

# ABSTRACT
# M8 and M9 hold nothing but the power mesh. Their straps become the pins of
# VDD and VSS, so that the chip grid can land on either layer anywhere along
# them, and the special wires are taken out of this session so that the two
# layers are not closed as obstructions. M1 to M7 stay closed over the die.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set terminal [lindex [$net getBTerms] 0]
  if {$terminal eq ""} {
    puts "ERROR: $name has no block pin in $::env(RESULTS_DIR)/6_final.odb"
    exit 1
  }
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set pin [odb::dbBPin_create $terminal]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    puts "ERROR: $name has no M8 strap"
    exit 1
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
write_abstract_lef -bloat_occupied_layers $out/ranchi_mta.lef
