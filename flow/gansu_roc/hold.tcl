source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_5_eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $routed_dont_use

# Hold on the ECO's extracted wires
# The ECO stage repairs hold before the nets that it has just buffered are routed, and judges them on
# estimates: run x4 kept -0.133 ns of hold at the slow corner on SRAM BIST inputs that the ECO had
# strengthened (sign-off run x4r). Here every net is routed and extracted, and only hold is repaired. With
# nothing to repair and no net to move off an SRAM's pin edge (below), the database goes on unchanged.
read_corner_parasitics $out/reports/7_5_eco.spef {slow fast}
read_repair_constraints
report_slack_summary "after the ECO, routed"
set worst [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
puts [format "worst hold slack: %.3f ns (margin %.3f ns)" $worst $hold_margin]

# Hold of the spi_cs_n clear against the write capture
# spi_cs_n may rise 0 ns after edge 32 and clears the frame registers that feed the write capture, so the
# clear must reach them later than spi_sck does. The timer follows clear-to-output arcs only while they are
# enabled, and enabled they add the assertion of every reset, so they are enabled just to measure this path.
# A short path gets delay cells after the spi_cs_n pad, ahead of the frame reset.
proc clear_hold_slack {} {
  set ::sta_preset_clear_arcs_enabled 1
  set slack ""
  foreach path [find_timing_paths -path_delay min -from [get_ports spi_cs_n] -to [all_registers -data_pins]] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  set ::sta_preset_clear_arcs_enabled 0
  if {$slack eq ""} {
    error "no path from spi_cs_n through a clear pin"
  }
  return $slack
}

proc delay_clear {dbu} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_spi_cs_n/p2c]] -filter "direction == input"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
  insert_buffer -load_pins $loads -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clear_delay \
    -net_name clear_delay_net
}

set clear_worst [clear_hold_slack]
puts [format "worst hold slack through the spi_cs_n clear: %.3f ns" $clear_worst]

# Registers that miss setup by less than a buffer's delay, while their outputs have 0.5 ns to spare, get a
# buffer ahead of their clock pin. After x8's ECO the one miss was the age queue's head_due in stripe 2
# (-0.057 ns), whose path starts at queue entries behind a clock gate: the slgcp_1 drives 0.24 pF to its
# subtree and launches them 2.2 ns after head_due's own clock pin. The hold repair below covers the inputs
# that the later clock exposes.
set skew_margin 0.05
set skew_floor -0.15
set skew_spare 0.5

proc late_registers {margin floor spare} {
  set late {}
  foreach pin [get_pins -quiet */D] {
    set slack [get_property $pin slack_max]
    if {$slack >= $margin || $slack < $floor} continue
    set cell [get_cells -of_objects $pin]
    set spared 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output slack_max] <= $spare} {
        set spared 0
      }
    }
    if {$spared} {
      lappend late $cell
    }
  }
  return $late
}

set late [late_registers $skew_margin $skew_floor $skew_spare]
puts "registers with a late clock: [llength $late]"

# Drivers on paths that miss setup by more than a clock buffer's delay
# The ECO passes over drivers in crowded bins and judges the repair stage's wires, so a slow driver can come
# out of its route on a failing path. In the release run a nand4_1 in stripe 2's age queue drove a 70 fF
# wire with 1.28 ns of slew and left head_due at -0.319 ns. Such drivers get a buffer beside them, in any
# bin, since only a few cells are added, and the late registers are then chosen again.
set strong_limit 0.6
set strong_target 0.3
set setup_worst [worst_slack -corner slow -max]
puts [format "worst setup slack: %.3f ns (drivers strengthened below %.3f ns)" $setup_worst $skew_floor]

# Pins over their slew or load limit on the ECO's routed wires
# The ECO judges the repair stage's wires and then routes again, so its pin limits are judged here once more:
# on x8b, SRAM inputs that the ECO found within their limit came out of its route over it (A_WEN of stripe 2's
# cluster SRAM at 0.94 ns against 0.60 ns, behind a buf_2 at the end of a long wire). An input over its slew
# limit gets a buffer beside it, so that only a short wire follows, and an output over its slew or load limit
# gets one at its pin for its whole net.
proc limit_pins {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set outputs {}
  set inputs {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "$report lists $name, which is not a pin of the design"
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    if {[get_property $pin direction] eq "output"} {
      dict set outputs [$db_net getName] $name
    } else {
      dict set inputs $name [$db_net getName]
    }
  }
  close $stream
  set pins [dict values $outputs]
  dict for {name net} $inputs {
    if {![dict exists $outputs $net]} {
      lappend pins $name
    }
  }
  return $pins
}

proc buffer_limit_pin {name dbu} {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[get_property $pin direction] eq "output"} {
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name limit_drive -net_name limit_drive_net
  } else {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location $location -buffer_name limit_load \
      -net_name limit_load_net
  }
}

set limited [limit_pins $out/reports/final_limits.txt]
puts "pins over their slew or load limit: [llength $limited]"

# Router violations at SRAM pin edges
# A net that crosses an SRAM on Metal5 in the row of global-routing cells that holds the SRAM's pin edge
# must come down inside that row, and so over the SRAM's own Metal4 pins. Run x7 kept one short of net38868
# against VDD there through every router pass, and a new global route gave the net the same guides. Such a
# net's Metal5 guides over the SRAM move one row outwards, with Metal4 and via guides at their ends, and only
# that net is routed again (on x7's routed database the router then left no violation).
proc macro_edge_moves {net boxes} {
  set tech [ord::get_db_tech]
  set upper [$tech findLayer Metal5]
  set lower [$tech findLayer Metal4]
  set moves {}
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $upper || [$guide getViaLayer] ne $upper} continue
    set box [$guide getBox]
    set bottom [$box yMin]
    set top [$box yMax]
    foreach macro $boxes {
      lassign $macro left low right high
      if {[$box xMax] <= $left || [$box xMin] >= $right} continue
      if {$bottom < $high && $high < $top} {
        lappend moves [list $guide [expr {$top - $bottom}]]
      } elseif {$bottom < $low && $low < $top} {
        lappend moves [list $guide [expr {$bottom - $top}]]
      }
    }
  }
  set rows {}
  foreach move $moves {
    lassign $move guide shift
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set width $height
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]] 0
    foreach x [list $x0 [expr {$x1 - $width}]] {
      odb::dbGuide_create $net $lower $lower \
        [odb::new_Rect $x [expr {min($y0, $y0 + $shift)}] [expr {$x + $width}] [expr {max($y1, $y1 + $shift)}]] 0
      odb::dbGuide_create $net $lower $upper [odb::new_Rect $x [expr {$y0 + $shift}] [expr {$x + $width}] [expr {$y1 + $shift}]] 0
    }
    lappend rows [list $x0 $y0 $x1 $y1]
  }
  # the old row's vias to Metal5 go with it
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $lower || [$guide getViaLayer] ne $upper} continue
    set box [$guide getBox]
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {[$box yMin] == $y0 && [$box yMax] == $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        odb::dbGuide_destroy $guide
        break
      }
    }
  }
  return [llength $moves]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# signal nets in the ECO's last router violations that lie inside an SRAM
set channel [open $out/reports/final_route_drc.rpt]
set report [read $channel]
close $channel
set suspects {}
foreach {line names x0 y0 x1 y1} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  foreach name [split [regsub -all {net:} $names {}] " "] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $name in $suspects} continue
    foreach macro $boxes {
      lassign $macro left low right high
      if {$x0 * $dbu >= $left && $x1 * $dbu <= $right && $y0 * $dbu >= $low && $y1 * $dbu <= $high} {
        lappend suspects $name
        break
      }
    }
  }
}

if {$worst >= $hold_margin && $clear_worst >= $hold_margin && $setup_worst >= $skew_floor && ![llength $suspects] && ![llength $late] &&
    ![llength $limited]} {
  save_stage $out/final.odb
  write_def $out/final.def
} else {
  set snapshot [snapshot_design]
  remove_fillers
  global_route -start_incremental
  if {$setup_worst < $skew_floor} {
    strengthen_drivers $strong_limit $strong_target $skew_floor 1e9 1e9
    set late [late_registers $skew_margin $skew_floor $skew_spare]
    puts "registers with a late clock after strengthening: [llength $late]"
  }
  foreach cell $late {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name register_delay \
          -net_name register_delay_net
      }
    }
  }
  foreach name $limited {
    buffer_limit_pin $name $dbu
  }
  if {$setup_worst < $skew_floor || [llength $late] || [llength $limited]} {
    report_slack_summary "after the clock delays and limit buffers (new nets unextracted)"
    set worst [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
  }
  for {set delays 0} {$clear_worst < $hold_margin && $delays < 4} {incr delays} {
    delay_clear $dbu
    set clear_worst [clear_hold_slack]
    puts [format "spi_cs_n clear after %d delay cells (new nets unextracted): %.3f ns" [expr {$delays + 1}] \
      $clear_worst]
  }
  if {$worst < $hold_margin} {
    set start [clock seconds]
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
    puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
  }
  legalize_new_cells $snapshot
  unroute_changed_nets $snapshot
  global_route -end_incremental
  # the moved guides come after the global route, which would route those nets again on the old ones
  set mended {}
  foreach name $suspects {
    set net [$block findNet $name]
    if {[macro_edge_moves $net $boxes]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend mended $name
    }
  }
  puts "nets moved off SRAM pin edges: [llength $mended] $mended"
  report_cell_counts $out/reports/final_cells.txt
  fill_and_connect
  route_details $out
  antenna_rounds $out
  if {![design_is_routed -verbose]} {
    save_stage $out/final_unrouted.odb
    error "the design has unrouted nets, kept as final_unrouted.odb"
  }
  save_stage $out/final.odb
  write_def $out/final.def
}
