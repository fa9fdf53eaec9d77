set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set spare_pitch 30.0

# GROUP CONTENTS
# Kinds follow the cone of the last functional ECO (inverters, AND and OR
# gates, AND-OR gates), with NAND2 and NOR2 for any function, an AO22 for a
# multiplexer, which the library lacks, and one flop. Every spare is LVT, the
# flow's base flavour, because a metal-only change cannot alter a flavour.
set spare_kinds {
  inv   INVx1_ASAP7_75t_L   4
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  and3  AND3x1_ASAP7_75t_L  1
  or3   OR3x1_ASAP7_75t_L   1
  ao21  AO21x1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x2_ASAP7_75t_L  1
  buf   BUFx2_ASAP7_75t_L   1
  flop  DFFHQNx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

proc um {value} {
  return [expr {round($value * $::spare_dbu)}]
}

proc to_um {value} {
  return [expr {$value / double($::spare_dbu)}]
}

# ROW REGIONS
# Rows with the same west and east ends that follow each other form one
# region: the north and south bands, the two margins, the channels and the
# centre column.
set rows {}
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set ::spare_rows $rows
set ::spare_row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 0]}]

set regions {}
set open [dict create]
foreach row $rows {
  lassign $row y x0 x1 top
  set key "$x0 $x1"
  if {[dict exists $open $key] && [lindex [dict get $open $key] 3] == $y} {
    dict set open $key [lreplace [dict get $open $key] 3 3 $top]
  } else {
    if {[dict exists $open $key]} {
      lappend regions [dict get $open $key]
    }
    dict set open $key [list $x0 $y $x1 $top]
  }
}
lappend regions {*}[dict values $open]
utl::info FLW 971 "Spare cells: [llength $regions] row regions."

# KEEP-OUTS
# Fences, blockages and fixed cells other than the SRAMs stay free of spares.
set ::spare_keepouts {}
foreach region [$::spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set ::spare_obstacles {}
foreach inst [$::spare_block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc in_region {x y regions} {
  foreach region $regions {
    if {[inside $x $y $region]} {
      return $region
    }
  }
  return {}
}

proc kept_out {x y} {
  foreach box $::spare_keepouts {
    if {[inside $x $y $box]} {
      return $box
    }
  }
  return {}
}

# A point in a keep-out moves to the nearest place just beyond one of its
# edges that lies in a row region and in no other keep-out.
proc settle {x y regions} {
  set box [kept_out $x $y]
  if {$box eq {} && [in_region $x $y $regions] ne {}} {
    return [list $x $y]
  }
  if {$box eq {}} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  set clear [um 3.0]
  set best {}
  foreach {cx cy} [list [expr {$x0 - $clear}] $y [expr {$x1 + $clear}] $y $x [expr {$y0 - $clear}] $x [expr {$y1 + $clear}]] {
    if {[kept_out $cx $cy] ne {} || [in_region $cx $cy $regions] eq {}} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

# GRID
# Each region gets groups on a grid of about 30 um, at least one a side.
set groups {}
set grid_index 0
foreach region [lsort -integer -index 1 [lsort -integer -index 0 $regions]] {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, round([to_um [expr {$x1 - $x0}]] / $spare_pitch))}]
  set lines [expr {max(1, round([to_um [expr {$y1 - $y0}]] / $spare_pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}]
      set y [expr {round($y0 + ($line + 0.5) * ($y1 - $y0) / double($lines))}]
      set point [settle $x $y $regions]
      if {$point ne {}} {
        lappend groups [list [format grid%02d $grid_index] {*}$point]
        incr grid_index
      }
    }
  }
}

# LOGIC WHERE FIXES ARE LIKELIEST
# The registers of the aligner, the selector and the configuration registers
# are counted in squares of 15 um, half the grid. Each square with at least 8
# of them, and the fullest square in any case, gets a group at their centroid,
# unless a group already stands within 8 um.
proc register_squares {pattern step} {
  set squares [dict create]
  foreach inst [$::spare_block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $step}] [expr {$y / $step}]"
    if {![dict exists $squares $key]} {
      dict set squares $key {0 0 0}
    }
    lassign [dict get $squares $key] count sum_x sum_y
    dict set squares $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  if {[dict size $squares] == 0} {
    utl::error FLW 972 "No register matches $pattern."
  }
  set found {}
  dict for {key entry} $squares {
    lassign $entry count sum_x sum_y
    lappend found [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return [lsort -integer -decreasing -index 0 $found]
}

set near [um 8.0]
foreach {logic pattern} {
  aligner  u_protection_core.u_aligner.*
  selector u_protection_core.u_path_selector.*
  config   u_config_registers.*
} {
  set squares [register_squares $pattern [um [expr {$spare_pitch / 2}]]]
  set added 0
  foreach square $squares {
    lassign $square count x y
    if {$count < 8 && $square ne [lindex $squares 0]} continue
    set point [settle $x $y $regions]
    if {$point eq {}} continue
    lassign $point x y
    set crowded 0
    foreach group $groups {
      if {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y) < $near} {
        set crowded 1
        break
      }
    }
    if {$crowded} continue
    lappend groups [list $logic$added $x $y]
    incr added
  }
  utl::info FLW 973 "Spare cells: $added groups beside the registers of $logic."
}

# CELL SLOTS
# A group takes three rows around its point. Cells go west to east in each
# row, the widest first to the shortest row, and a row's span slides east
# and then west, a site at a time, until it meets no fixed cell and no spare.
set ::spare_taken {}
set ::spare_site [[[lindex [$::spare_block getRows] 0] getSite] getWidth]

proc overlaps {box boxes} {
  lassign $box ax0 ay0 ax1 ay1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

proc row_at {x y} {
  foreach row $::spare_rows {
    if {$y >= [lindex $row 0] && $y < [lindex $row 3] && $x >= [lindex $row 1] && $x <= [lindex $row 2]} {
      return $row
    }
  }
  return {}
}

proc free_span {row x width} {
  lassign $row y x0 x1 top
  set start [expr {$x0 + (($x - $width / 2 - $x0) / $::spare_site) * $::spare_site}]
  for {set shift 0} {$shift < 400} {incr shift} {
    foreach side {1 -1} {
      set left [expr {$start + $side * $shift * $::spare_site}]
      if {$left < $x0 || $left + $width > $x1} continue
      set box [list $left $y [expr {$left + $width}] $top]
      if {[kept_out [expr {$left + $width / 2}] [expr {($y + $top) / 2}]] ne {}} continue
      if {![overlaps $box $::spare_obstacles] && ![overlaps $box $::spare_taken]} {
        return $left
      }
    }
  }
  return {}
}

# Spares are FIRM, and gates, ties and tie nets dont_touch. Without these
# marks, on this layout, the buffer removal of the resizer took every spare
# BUFx2 and detailed placement moved 1,309 of the 1,449 spares.
set ::spare_record {}
foreach group $groups {
  lassign $group name x y
  set middle [row_at $x $y]
  set slots {}
  foreach offset {-1 0 1} {
    set row [row_at $x [expr {[lindex $middle 0] + $offset * $::spare_row_height}]]
    if {$row ne {}} {
      lappend slots [list $row {} 0]
    }
  }

  set cells {}
  foreach {kind master count} $spare_kinds {
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells [list spare_${name}_${kind}_$index $master]
    }
  }
  lappend cells [list spare_${name}_tie_1 $spare_tie]
  set sized {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      utl::error FLW 974 "No master [lindex $cell 1]."
    }
    lappend sized [list {*}$cell $master [$master getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 3 $sized] {
    set slots [lsort -integer -index 2 $slots]
    set slot [lindex $slots 0]
    set slots [lreplace $slots 0 0 [list [lindex $slot 0] [concat [lindex $slot 1] [list $cell]] \
      [expr {[lindex $slot 2] + [lindex $cell 3]}]]]
  }

  set tie_net [odb::dbNet_create $::spare_block spare_${name}_tie0]
  foreach slot $slots {
    lassign $slot row members width
    set left [free_span $row $x $width]
    if {$left eq {}} {
      utl::error FLW 975 "No free span for spare group $name near ([to_um $x], [to_um $y])."
    }
    lappend ::spare_taken [list $left [lindex $row 0] [expr {$left + $width}] [lindex $row 3]]
    foreach cell $members {
      lassign $cell instance_name master_name master cell_width
      set inst [odb::dbInst_create $::spare_block $master $instance_name]
      $inst setOrient [lindex $row 4]
      $inst setLocation $left [lindex $row 0]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match TIELO* $master_name])} {
          $iterm connect $tie_net
        }
      }
      # Flops stay free of dont_touch: the tree builder stops on one.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend ::spare_record [list $instance_name $master_name [to_um $left] [to_um [lindex $row 0]] [lindex $row 4] $name]
      set left [expr {$left + $cell_width}]
    }
  }
  $tie_net setDoNotTouch 1
}
global_connect

# RECORD
# The list of spares as created, which the spare check compares with the
# final layout.
set record [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $record "# instance\tmaster\tx_um\ty_um\torient\tgroup"
foreach entry $::spare_record {
  puts $record [join $entry \t]
}
close $record

set area 0.0
foreach entry $::spare_record {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
utl::info FLW 976 [format "Spare cells: %d groups, %d cells, %.1f um2." [llength $groups] [llength $::spare_record] $area]
