# INPUT BUFFERS AT THE PINS
# An input whose net runs a long way before its first cell loads the chip's
# driver with the whole wire, and the block's timing view can state that load
# only as a lumped pin capacitance. Such an input gets one buffer at its pin,
# after the repairs of the clock tree stage, so that the wire hangs on a driver
# of the block. The port buffering before placement skips the scan inputs,
# which are unconnected then, and the test mode input, which case analysis
# holds, and the repairs move buffers away from the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {10 * $dbu}]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {clk_core clk_line clk_ring scan_clk}

set inserted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$reach <= $reach_limit} {
    continue
  }

  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "${base}_pin_buffer"]
  set inner [odb::dbNet_create $block "${base}_pin_load"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setPlacementStatus PLACED
  lappend inserted $name
}
utl::info FLW 936 "Buffers at [llength $inserted] input pins: $inserted"
