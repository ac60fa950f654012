# flops by the clock port whose tree reaches their clock pin, through buffers, gates and clock gates
proc clock_domains {clock_ports} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach port $clock_ports {
    set queue [list [[[$block findInst u_pad_$port] findITerm p2c] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?d[fl]} $master]} {
          if {[[$term getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
            if {[dict exists $domains [$inst getName]] && [dict get $domains [$inst getName]] ne $port} {
              error "[$inst getName] is clocked by both [dict get $domains [$inst getName]] and $port"
            }
            dict set domains [$inst getName] $port
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [[$output getMTerm] getSigType] eq "SIGNAL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $domains
}

# the first non-buffer driver behind an input pin, or an empty string
proc scan_source {term} {
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![string match scan_out_gate_* [$inst getName]]} {
      return [$inst getName]
    }
    set term [$inst findITerm A]
  }
}

# the flop whose D pin an output reaches, through buffers
proc next_flop {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[[$other getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [$master getName]]} {
        return [$other getInst]
      }
      if {[[$other getMTerm] getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set next [[[$other getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc first_stage {name} {
  return [regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} $name]
}

# flops in columns of alternating direction over their own bounding box, an even number of columns so
# that the chain ends on the south side, where its pads are
proc serpentine {insts} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend points [list $inst $x $y]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set width [expr {max($x1 - $x0, 1.0)}]
  set height [expr {max($y1 - $y0, 1.0)}]
  set columns [expr {2 * max(1, int(round(sqrt([llength $insts] * $width / (3.0 * $height)) / 2.0)))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set column [expr {min($columns - 1, int(($x - $x0) / $width * $columns))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# chains: the clock of each chain, in port order. A synchronizer's first stage goes right ahead of its
# second stage, so that it never ends a chain and its output reaches no other flop.
proc stitch_scan_chains {chains clock_ports} {
  set block [ord::get_db_block]
  set domains [clock_domains $clock_ports]
  set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

  set members [dict create]
  dict for {name clock} $domains {
    set inst [$block findInst $name]
    if {[$inst findITerm SCD] eq "NULL"} {
      error "$name ([[$inst getMaster] getName]) is not a scan flop"
    }
    dict lappend members $clock $inst
  }
  # each first stage of a synchronizer rides with its second stage
  set rest [dict create]
  set ahead [dict create]
  dict for {clock insts} $members {
    if {[lsearch -exact [lmap chain $chains {lindex $chain 0}] $clock] < 0} {
      error "no chain for the [llength $insts] flops on $clock"
    }
    foreach inst $insts {
      if {![first_stage [$inst getName]]} {
        dict lappend rest $clock $inst
        continue
      }
      set second [next_flop [$inst findITerm Q]]
      if {$second eq "" || [dict get $domains [$second getName]] ne $clock} {
        error "no second stage after [$inst getName]"
      }
      dict set ahead $second $inst
    }
  }

  # flops of a clock with several chains are split from west to east
  set parts [dict create]
  dict for {clock insts} $rest {
    set count [llength [lsearch -all -exact [lmap chain $chains {lindex $chain 0}] $clock]]
    set sorted [lmap item [lsort -real -index 0 [lmap inst $insts {
      set box [$inst getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2.0}] $inst
    }]] {lindex $item 1}]
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * [llength $sorted] / $count}]
      set last [expr {($i + 1) * [llength $sorted] / $count - 1}]
      dict lappend parts $clock [lrange $sorted $first $last]
    }
  }

  set lengths {}
  set index 0
  foreach chain $chains {
    set clock [lindex $chain 0]
    set part_list [dict get $parts $clock]
    dict set parts $clock [lrange $part_list 1 end]
    # the flop nearest the scan_out pad ends the chain, so that the pad's register sits beside it
    set pad [$block findInst u_pad_scan_out_$index]
    lassign [[$pad findITerm c2p] getAvgXY] found pad_x pad_y
    set part [serpentine [lindex $part_list 0]]
    set nearest ""
    set nearest_distance 0
    foreach inst $part {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    set part [concat [lsearch -all -inline -exact -not $part $nearest] [list $nearest]]
    set order {}
    foreach inst $part {
      if {[dict exists $ahead $inst]} {
        lappend order [dict get $ahead $inst]
      }
      lappend order $inst
    }

    set previous [[[$block findInst u_pad_scan_in_$index] findITerm p2c] getNet]
    if {$previous eq "NULL"} {
      error "scan_in\[$index\] reaches no net"
    }
    set link 0
    foreach inst $order {
      set scan_in [$inst findITerm SCD]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $previous
      set scan_enable [$inst findITerm SCE]
      if {[$scan_enable getNet] ne "NULL"} {
        $scan_enable disconnect
      }
      $scan_enable connect $enable
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_${index}_[incr link]]
        $output connect $previous
      }
    }

    # the output pad loses its tie cell
    set pad_input [[$block findInst u_pad_scan_out_$index] findITerm c2p]
    set old [$pad_input getNet]
    if {$old ne "NULL"} {
      $pad_input disconnect
      set loads 0
      foreach term [$old getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach term [$old getITerms] {
          if {[regexp {^sg13g2_tie(lo|hi)$} [[[$term getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$term getInst]
          }
        }
        odb::dbNet_destroy $old
      }
    }
    # The scan output is held low outside shift, so that in func and bist no path reaches the pin, whose
    # budget of 20% of the clk period the tree and the pad alone exceed (DR-19). The gate sits inside the
    # core edge in front of the pad.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block scan_out_net_$index]
    [$gate findITerm X] connect $gated
    $pad_input connect $gated
    set core [$block getCoreArea]
    set x [expr {min(max(int($pad_x), [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
    set y [expr {min(max(int($pad_y), [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend lengths [llength $order]
    puts "scan chain $index on $clock: [llength $order] flops"
    incr index
  }
  return $lengths
}
