# repair constraints of the stages from the tree on, and edits on the routed database

# The constraints that repair works to from the tree on: func, with scan_en free so that the shift
# paths get hold repair, and the receive inputs at shift's minimum delay of 0 ns (func's is 1.0 ns), so that
# one hold repair covers both modes. The forwarded outputs are judged apart for hold, as after the tree.
# The clk test and status outputs (DR-19) are left out of setup repair, which cannot meet them with any
# cell and, with them in, spent its passes on them (run r12); sign-off still judges them.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock rx_clk -min 0.0 [get_ports {rx_data[*] rx_valid rx_first}]
  set_false_path -hold -to [get_ports {tx_data[*] tx_valid tx_first}]
  set_false_path -setup -to [get_ports {scan_out[*] bist_done bist_fail}]
  set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]
}

# Edits on the routed wires
# An edit records the cells and connections before it, holds every unchanged cell in place while the new
# and resized ones are legalized, and routes again only the nets whose pins changed or whose cells were
# resized or moved.
proc net_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $terms]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc snapshot_design {} {
  set terms [dict create]
  set cells [dict create]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    dict set terms [$net getName] [net_terms $net]
  }
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [inst_state $inst]
  }
  return [list $terms $cells]
}

proc legalize_new_cells {snapshot} {
  set cells [lindex $snapshot 1]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# destroys the wires of every changed net and returns their names
proc unroute_changed_nets {snapshot} {
  lassign $snapshot terms cells
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set redo [expr {![dict exists $terms $name] || [dict get $terms $name] ne [net_terms $net]}]
    if {!$redo} {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [inst_state $inst]} {
          set redo 1
          break
        }
      }
    }
    if {$redo && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend changed $name
    }
  }
  puts "nets routed again: [llength $changed]"
  return $changed
}

# after the edits: legalize, route the changed nets, fill, antenna rounds, and save as ODB and DEF
proc finish_routed_edit {out snapshot stage} {
  legalize_new_cells $snapshot
  unroute_changed_nets $snapshot
  global_route -end_incremental
  report_cell_counts $out/reports/${stage}_cells.txt
  fill_and_connect
  route_details $out
  antenna_rounds $out
  if {![design_is_routed -verbose]} {
    save_stage $out/${stage}_unrouted.odb
    error "the design has unrouted nets, kept as ${stage}_unrouted.odb"
  }
  # the database and its DEF come before any extraction, which drops the router's patches
  save_stage $out/$stage.odb
  write_def $out/$stage.def
}

# Weak drivers on the routed wires
# Placement sized the cells for the wires that it estimated. Where detailed routing goes round an SRAM or
# a crowded channel, a size-1 gate or buffer drives several hundred fF and its slew reaches several ns
# (5.3 ns at an o21ai_1 in run r12), and repair_timing on the routed database left those nets alone
# (RSZ-0075: makeBufferedNet failed). Each driver whose slew at the slow corner exceeds `limit`, on a
# path with less than `slack_margin` of setup slack or with any slack at a slew over `slew_always`, is
# strengthened: a buffer or inverter takes the size that brings its slew to about `target` (slew falls
# about as the drive grows), and any other cell gets a buffer of that size beside it, which takes over its
# loads. Clock, pad, macro, filler, tie, antenna, delay and dont_touch cells are left alone, and so are
# drivers in 25 um bins whose cells already cover more than `crowded` of the area: in run r13 the new and
# larger cells of the dispatcher's edge table, where bins reach 90%, left the router 400 shorts on Metal2.

proc pow2_size {ratio} {
  foreach size {1 2 4 8 16} {
    if {$size >= $ratio} {
      return $size
    }
  }
  return 16
}

# cell area over bin area, fillers aside, in square bins of `size` um
proc bin_utilization {size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict incr used "[expr {$x / ($dbu * $size)}],[expr {$y / ($dbu * $size)}]" [expr {[$master getWidth] * [$master getHeight]}]
  }
  set scale [expr {double($dbu * $size) * $dbu * $size}]
  dict for {key area} $used {
    dict set used $key [expr {$area / $scale}]
  }
  return $used
}

proc strengthen_drivers {limit target slack_margin slew_always crowded} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin 25
  set utilization [bin_utilization $bin]
  set edits {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_} $master] || [regexp {^sg13g2_(fill|decap|antenna|tie|IOPad|Corner|dlygate|slgcp|lgcp)} $master]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      set slack [get_property $pin slack_max]
      if {$slack >= $slack_margin && $slew <= $slew_always} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
      lappend edits [list $inst $master [get_full_name $net] $slew]
    }
  }
  set resized 0
  set buffered 0
  set skipped 0
  foreach edit $edits {
    lassign $edit inst master net slew
    lassign [$inst getLocation] x y
    set key "[expr {$x / ($dbu * $bin)}],[expr {$y / ($dbu * $bin)}]"
    if {[dict exists $utilization $key] && [dict get $utilization $key] > $crowded} {
      incr skipped
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
      set new_size [pow2_size [expr {$size * $slew / $target}]]
      if {$new_size > $size} {
        replace_cell [$inst getName] sg13g2_${kind}_$new_size
        incr resized
        continue
      }
    }
    set size [pow2_size [expr {$slew / $target}]]
    set size [expr {max($size, 2)}]
    incr buffered
    insert_buffer -net $net -buffer_cell sg13g2_buf_$size \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_drive -net_name eco_drive_net
  }
  puts "strengthen_drivers: [llength $edits] drivers over $limit ns, $resized resized, $buffered buffered,\
    $skipped left in bins over [expr {round($crowded * 100)}]% of cell area"
}
