# spare groups on a grid fine enough that every row site lies within reach of one and that no group
# exceeds group_area, so that a group also fits the narrow gaps between SRAMs; together the groups take
# share of the standard-cell area. Inputs tie low to the group's own tie cell, and clock pins join the
# core clock so that no register is left unclocked
proc insert_spare_groups {share reach group_area template extra clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }

  # rows and the hard blockages over them
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSite] [$row getOrient]]
  }
  set site_width [[lindex [lindex $rows 0] 4] getWidth]

  # grid points, then one more group wherever a sampled row site is still out of reach
  set core [$block getCoreArea]
  set pitch [expr {$reach * sqrt(2.0) * $dbu}]
  set needed [expr {$share * $cell_area / ($group_area * $dbu * $dbu)}]
  set columns [expr {int(ceil([$core dx] / $pitch))}]
  set lines [expr {int(ceil([$core dy] / $pitch))}]
  if {$columns * $lines < $needed} {
    set pitch [expr {$pitch * sqrt($columns * $lines / $needed)}]
    set columns [expr {int(ceil([$core dx] / $pitch))}]
    set lines [expr {int(ceil([$core dy] / $pitch))}]
  }
  set targets {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      lappend targets [list [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $columns}] \
        [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $lines}]]
    }
  }

  set masters {}
  foreach name $template {
    lappend masters [$db findMaster $name]
  }
  set group_width 0
  foreach master $masters {
    incr group_width [$master getWidth]
  }
  set tie [$db findMaster sg13g2_tielo]
  incr group_width [$tie getWidth]

  set groups [spare_spots $rows $blocked $targets $group_width $site_width $reach $dbu]

  # cells per group until the spares reach their share
  set area 0.0
  foreach master [concat $masters $tie] {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set wanted [expr {$share * $cell_area / [llength $groups]}]
  set contents $template
  set index 0
  while 1 {
    set name [lindex $extra [expr {$index % [llength $extra]}]]
    set master [$db findMaster $name]
    set more [expr {[$master getWidth] * double([$master getHeight])}]
    if {$area >= $wanted} break
    lappend contents $name
    set area [expr {$area + $more}]
    incr group_width [$master getWidth]
    incr index
  }
  set groups [spare_spots $rows $blocked $targets $group_width $site_width $reach $dbu]

  set number 0
  set total 0.0
  foreach spot $groups {
    lassign $spot x y orient
    set net [odb::dbNet_create $block spare_${number}_tie_net]
    set tie_inst [odb::dbInst_create $block $tie spare_${number}_tie]
    [$tie_inst findITerm L_LO] connect $net
    set cells [concat [list $tie_inst] [lmap name $contents {
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${number}_[incr cell_index($number)]]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getName] eq "CLK"} {
          $term connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $term connect $net
        }
      }
      set inst
    }]]
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set master [$inst getMaster]
      if {![string match *df* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      set total [expr {$total + [$master getWidth] * double([$master getHeight])}]
    }
    incr number
  }
  puts [format "spare groups: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" $number \
    [expr {$total / $dbu / $dbu}] [expr {100.0 * $total / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
  return [list $number [expr {$total / $dbu / $dbu}] [expr {100.0 * $total / $cell_area}]]
}

proc spare_spots {rows blocked targets group_width site_width reach dbu} {
  set groups {}
  foreach target $targets {
    set spot [free_spot $rows $blocked $groups $target $group_width $site_width]
    if {$spot ne ""} {
      lappend groups $spot
    }
  }
  # rows sampled every 20 um and every fourth row, so the reach is shortened by the sampling step
  set limit [expr {($reach - 15.0) * $dbu}]
  set row_index 0
  foreach row $rows {
    if {[incr row_index] % 4} continue
    lassign $row x0 y0 x1 y1
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 20 * $dbu}]} {
      set point [list $x [expr {($y0 + $y1) / 2}]]
      if {[inside_any $point $blocked]} continue
      if {[nearest $groups $point $group_width] > $limit} {
        set spot [free_spot $rows $blocked $groups $point $group_width $site_width]
        if {$spot ne ""} {
          lappend groups $spot
        }
      }
    }
  }

  return $groups
}

proc inside_any {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc overlaps_any {box boxes} {
  lassign $box ax0 ay0 ax1 ay1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

proc nearest {groups point width} {
  lassign $point px py
  set best 1e18
  foreach group $groups {
    lassign $group x y
    set dx [expr {$x + $width / 2.0 - $px}]
    set dy [expr {$y - $py}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

# the row segment nearest the target that is free of blockages and other groups
proc free_spot {rows blocked groups target width site_width} {
  lassign $target tx ty
  set taken {}
  foreach group $groups {
    lassign $group x y orient height
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row x0 y0 x1 y1 site orient
    if {$x1 - $x0 < $width} continue
    set distance_y [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
    if {$distance_y >= $best_distance} continue
    foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
      set x [expr {$tx - $width / 2 + $shift * 20 * $site_width}]
      set x [expr {$x0 + int(($x - $x0) / $site_width) * $site_width}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set box [list $x $y0 [expr {$x + $width}] $y1]
      if {[overlaps_any $box $blocked] || [overlaps_any $box $taken]} continue
      set distance [expr {hypot($x + $width / 2.0 - $tx, $distance_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y0 $orient [expr {$y1 - $y0}]]
      }
      break
    }
  }
  return $best
}
