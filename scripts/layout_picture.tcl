set platform $::env(FLOW_HOME)/platforms/asap7
set project  [file dirname [file dirname [file normalize [info script]]]]
set layout   $project/build/flow/results/asap7/ranchi_mta/base/3_place.odb.def
set image    $project/doc/layout_placed.png
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}
if {[info exists ::env(LAYOUT_IMAGE)]} {
  set image $::env(LAYOUT_IMAGE)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $layout

# Cells, SRAMs, keep-outs and pins: the supply mesh would cover the placement.
proc draw_placement {image} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 760.0}] $image
}

# Routed view: the SRAMs and the placement, with only the clock trunks and
# every fourth bit of the pass-through bus drawn of the routing, and the
# spare cells highlighted. The trunks carry the trunk rule, and a bus bit is
# every net from its second-stage register back through the repeaters to the
# first stage.
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

proc bus_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_passthrough_bus\.out_data\[(\d+)\]} $name -> bit] || $bit % 4} continue
    set net [[$inst findITerm D] getNet]
    set chain {}
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
      lappend chain $net
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      if {[string match {u_passthrough_bus.west_*} [$driver getName]]} {
        lappend nets {*}$chain
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

proc spare_cells {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc draw_routing {image} {
  set trunks [trunk_nets]
  set bus [bus_nets]
  set spares [spare_cells]
  if {![llength $trunks] || ![llength $bus] || ![llength $spares]} {
    utl::error FLW 981 "Found [llength $trunks] trunk nets, [llength $bus] bus nets and [llength $spares] spare cells to draw."
  }
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach net $bus { gui::highlight_net [$net getName] 1 }
  foreach net $trunks { gui::highlight_net [$net getName] 0 }
  foreach inst $spares { gui::highlight_inst [$inst getName] 4 }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 760.0}] $image
}

set draw draw_placement
if {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "routed"} {
  set draw draw_routing
}
gui::show [list $draw $image] false
