# nets of the ungated tree below net that drive register clock pins, found through buffers only
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$term getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# join each macro's clock pins to the nearest leaf of the tree below net that has room for them
proc attach_to_leaves {net terms fanout} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set room [dict create]
  set place [dict create]
  foreach leaf [clock_leaves $net] {
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] x y
        dict set place $leaf [list $x $y]
      }
    }
    dict set room $leaf [expr {$fanout - $loads}]
  }
  set groups [dict create]
  foreach term $terms {
    dict lappend groups [$term getInst] $term
  }
  dict for {inst pins} $groups {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {leaf free} $room {
      if {$free < [llength $pins]} continue
      lassign [dict get $place $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of [$net getName] has room for the clock pins of [$inst getName]"
    }
    foreach term $pins {
      $term connect $best
    }
    dict incr room $best [expr {-[llength $pins]}]
    puts [format "%s: clock pins on %s, driver %.0f um away" [$inst getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}

# clock arrival at the register clock pins and at the macro clock pins, by clock and corner
proc report_clock_arrivals {file clocks} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns spread_ns]
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    set macro_times [dict create]
    foreach pin [get_pins -quiet -hierarchical *u_macro/A_CLK] {
      dict for {key corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {$key ne $name} continue
        dict for {corner time} $corners {
          dict lappend macro_times $corner $time
        }
      }
    }
    foreach {kind table} [list registers $times macros $macro_times] {
      dict for {corner values} $table {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-8s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $kind [llength $values] \
          [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
      }
    }
  }
  close $out
  puts [exec cat $file]
}

proc report_slack_summary {label} {
  foreach corner $::corners {
    puts [format "%s, %s corner: setup worst %.3f ns, total %.1f ns; hold worst %.3f ns, total %.2f ns" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Every clock-tree driver with more loads than fanout gets a level of buffers of its own master, one for
# each group of at most fanout loads taken in x order, so that every branch below it gains the same stage.
proc split_clock_fanout {block fanout} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lassign [[$term getInst] getLocation] x y
        lappend loads [list $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $fanout} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    puts "[$inst getName]: [llength $loads] loads in $groups groups"
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load x y name
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $name]
      }
      insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins \
        -location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]] \
        -buffer_name [$inst getName]_split -net_name [$inst getName]_split_net
    }
  }
}

# A register far from its tree driver, such as a spare flop in an empty stretch of rows, hangs on a long
# leaf wire whose slew exceeds the clock-pin limit; each register whose clock pin is slower than limit (ns,
# the worst corner, on the current parasitics) gets a buffer of its own beside it.
proc shorten_clock_leaves {block limit buffer} {
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK"} continue
      set pin [get_pins "[[$term getInst] getName]/CLK"]
      if {[get_property $pin slew_max] > $limit} {
        lappend loads [list $pin [$term getInst]]
      }
    }
  }
  foreach load $loads {
    lassign $load pin inst
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_leaf_near -net_name clknet_leaf_near
  }
  puts "clock leaves shortened: [llength $loads]"
}

# a load that leads only to scan inputs or outputs: an SCD pin, a chain's scan_out gate, or a buffer or delay
# cell whose loads all do
proc scan_only_load {term} {
  set inst [$term getInst]
  if {[[$term getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_only_load $load]} {
      return 0
    }
  }
  return 1
}

# the register that drives a pad's input, through buffers, and nothing else outside its scan chain (a scan
# successor's SCD or the chain's scan_out gate, directly or through buffers)
proc pad_register {pad} {
  set term [[[ord::get_db_block] findInst $pad] findITerm c2p]
  while 1 {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "nothing drives $pad"
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![scan_only_load $other]} {
        incr loads
      }
    }
    if {$loads != 1} {
      error "[$net getName] on the way to $pad has other loads"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      error "$pad is driven by [$inst getName] ($master), not by a register"
    }
    set term [$inst findITerm A]
  }
}

# a register beside its pad, at the pad's input pin moved into the core
proc place_beside_pad {inst pad} {
  set block [ord::get_db_block]
  lassign [[[$block findInst $pad] findITerm c2p] getAvgXY] found x y
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A branch off the tree for registers clocked apart for pin timing: buffers every spacing um from the
# clock pad's input pin, first along y and then along x, to the registers' mean position.
proc early_clock_branch {source_net registers buffer spacing name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  lassign [[$source_net getFirstOutput] getAvgXY] found x0 y0
  set x1 0
  set y1 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set x1 [expr {$x1 + $x / double([llength $registers])}]
    set y1 [expr {$y1 + $y / double([llength $registers])}]
  }
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / ($spacing * $dbu))))}]
  set core [$block getCoreArea]
  set previous $source_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $length / double($count)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set buffer_inst [odb::dbInst_create $block $master ${name}_buf_$index]
    set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
    set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    [$buffer_inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_net_$index]
    $previous setSigType CLOCK
    [$buffer_inst findITerm X] connect $previous
  }
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $previous
  }
  puts [format "%s: %d buffers over %.0f um to %d registers" $name $count [expr {$length / double($dbu)}] \
    [llength $registers]]
}

# With ideal clocks, the clock pins of the clock gates ahead of the registers by advance ns. OpenSTA passes
# a pin's latency on to the pins behind it, so the gated clocks get none again.
proc advance_clock_gates {master advance} {
  set pins {}
  set gated {}
  foreach cell [get_cells -filter "ref_name == $master"] {
    lappend pins [get_pins [get_full_name $cell]/CLK]
    lappend gated [get_pins [get_full_name $cell]/GCLK]
  }
  if {[llength $pins]} {
    set_clock_latency [expr {-$advance}] $pins
    set_clock_latency 0.0 $gated
  }
  puts "clock gates ahead by $advance ns: [llength $pins]"
}

# A pin register drives its pad's input alone, on a wire that no repair touches. Placement repair had left
# bist_fail's register (sdfrbpq_1) driving 243 fF, to its scan successor's SCD and to the pad's buffer,
# placed 400 um away in the core: 1.37 ns of clock to output and 0.67 ns of buffer (run x4,
# sign-off run x4r: -0.991 ns at bist_fail). The buffers on the way go, the register takes the given
# master, its scan successor gets a buffer of its own beside it, and the net to the pad is dont_touch.
proc drive_pad_alone {register pad master buffer} {
  set block [ord::get_db_block]
  set pad_input [[$block findInst $pad] findITerm c2p]
  set chain {}
  set driver [[$pad_input getNet] getFirstOutput]
  while {[$driver getInst] ne $register} {
    lappend chain [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  replace_cell [$register getName] $master
  set net [[$register findITerm Q] getNet]
  if {$net ne [$pad_input getNet]} {
    error "[$register getName] does not drive $pad after its buffers went"
  }
  set others {}
  set first_other NULL
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && $term ne $pad_input} {
      lappend others [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      set first_other $term
    }
  }
  if {[llength $others]} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [$register getLocation] x y
    set name pin_scan_$pad
    insert_buffer -buffer_cell $buffer -load_pins $others -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # insert_buffer appends a number to the name, so the buffer is found as the loads' new driver
    set isolation [[[$first_other getNet] getFirstOutput] getInst]
    if {![string match pin_scan_* [$isolation getName]]} {
      error "no buffer before the scan successor of [$register getName]"
    }
    $isolation setDoNotTouch 1
  }
  [[$register findITerm Q] getNet] setDoNotTouch 1
  puts "[$register getName]: drives $pad alone ([llength $chain] buffers removed, [llength $others] other loads)"
}
