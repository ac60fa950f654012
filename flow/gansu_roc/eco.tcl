source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_4_repair.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $routed_dont_use

# Timing ECO on the repaired, routed database
# On the extracted wires of the repair stage's result (a session of its own writes the SPEF of each
# corner), the drivers that the routed wires overload are strengthened, hold is repaired once more, and
# only the changed nets are routed again. repair_timing does not run here: the new nets have no parasitics
# until they are routed, and it would judge them on wire-load estimates (EST-0027).
# drivers over 0.6 ns of slew at the slow corner on paths within 0.3 ns of failing, or over 1.5 ns on any
# path, are strengthened towards 0.3 ns, outside bins whose cells cover more than 70% (1,059 drivers of run
# r12's repaired database before that limit)
set eco_slew_limit 0.6
set eco_slew_target 0.3
set eco_slack_margin 0.3
set eco_slew_always 1.5
set eco_crowded 0.7
set eco_clock_slew 0.1875
set eco_gate_margin 0.05
set eco_gate_spare 0.5
read_corner_parasitics $out/reports/7_4_repair.spef {slow fast}
read_repair_constraints
report_slack_summary "repaired and routed"

set snapshot [snapshot_design]
remove_fillers
global_route -start_incremental
# Clock pins over the typical corner's 150 ps on these wires get a leaf buffer of their own: the tree's
# leaf buffers stand up to 450 um from their registers, and at 9 pins of run x4 the routed leaf reached
# 297 ps at the typical corner (sign-off run x4r). Only the slow and fast corners are loaded here, so the
# slow corner's slew is judged against 1.25 times the limit, below the slow-to-typical ratio of the cells'
# output slews.
shorten_clock_leaves [ord::get_db_block] $eco_clock_slew [lindex $clock_buffers 0]
# registers behind a clock gate, through the clock buffers of its own subtree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[[ord::get_db_block] findInst $gate] findITerm GCLK]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      } elseif {[string match clkbuf_* [$inst getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $registers
}

# Clock gates whose enable misses setup get a buffer ahead of their clock pin. The tree reaches a gate's clock
# pin earlier than its registers by the depth of the gate's own subtree, so the enable has that much less time.
# A gate qualifies when its enable slack is under `margin` and every register behind it launches with more
# than `spare` of slack, since the buffer delays those registers too.
proc delay_late_gates {block margin spare buffer} {
  set dbu [$block getDbUnitsPerMicron]
  set delayed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set slack [get_property [get_pins "$name/GATE"] slack_max]
    if {$slack >= $margin} continue
    set worst 1e9
    foreach register [gated_registers $name] {
      foreach pin [get_pins -quiet "$register/Q"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
    if {$worst <= $spare} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins "$name/CLK"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name gate_delay -net_name gate_delay_net
    lappend delayed $name
  }
  puts "clock gates delayed: [llength $delayed]"
  return $delayed
}

# Clock gates whose enable misses by less than a buffer's delay get one ahead of their clock pin: x7's last
# setup misses (-0.045 ns, sign-off run x7r) were the enables of three tracker row gates, reached 1 ns before
# their registers, which launched with 3.5 ns to spare. On x7's final database a buffer there took those
# gates over zero in a trial, with hold unchanged.
delay_late_gates [ord::get_db_block] $eco_gate_margin $eco_gate_spare [lindex $clock_buffers 0]

# Pins over their slew and load limits on these wires
# The repair stage's own route moves wires after its repair_design, and the strengthening below passes over
# drivers that are off the critical paths and under 1.5 ns. Run x7 kept 22 cluster SRAM A_DIN inputs over
# their slew limit (1.088 ns against 0.595 ns, behind a mux2_1 and a buf_2) and 4 pins over their load limit
# (sign-off run x7r), so repair_design runs once more here, with delay cells barred as in the repair stage.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
if {![llength $delay_cells]} {
  error "no delay cells found"
}
set_dont_use $delay_cells

# OpenROAD counts antenna diodes as fanout and the sign-off command does not (x7r: wire45684/X drives 4 cells
# and 16 diodes, within the limit of 8), so a net over the limit only with its diodes keeps its buffering. In
# run x7e repair_design rebuffered a merge select net on those grounds and added 0.38 ns to the worst path.
proc diode_fanout_nets {block limit diode} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      incr loads
      if {[[[$term getInst] getMaster] getName] eq $diode} {
        incr diodes
      }
    }
    if {$loads > $limit && $loads - $diodes <= $limit} {
      lappend nets $net
    }
  }
  return $nets
}

set eco_fanout_limit 8
set diode_nets [diode_fanout_nets [ord::get_db_block] $eco_fanout_limit $antenna_cell]
puts "nets over the fanout limit only with their diodes: [llength $diode_nets]"
foreach net $diode_nets {
  $net setDoNotTouch 1
}
set start [clock seconds]
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"
foreach net $diode_nets {
  $net setDoNotTouch 0
}
unset_dont_use $delay_cells
strengthen_drivers $eco_slew_limit $eco_slew_target $eco_slack_margin $eco_slew_always $eco_crowded

# Nets with a pin over its slew or load limit get a buffer at their driver
# repair_design judges new wires by its own estimate, which the ECO does not make, so it left every one of
# x7's routed slew misses in run x7e (A_DIN[15] of stripe 1 at 1.09 ns against 0.60 ns, behind a mux2_1). A
# macro's output gets its buffer at the pin, so that the macro drives only the buffer's input.
proc buffer_electrical_misses {target report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set unknown 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unknown
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    dict set nets [get_full_name $net] $db_net
  }
  close $stream
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  dict for {name db_net} $nets {
    set driver ""
    foreach term [$db_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      lassign [$driver getAvgXY] found x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set size [expr {max([pow2_size [expr {[get_property $pin slew_max] / $target}]], 4)}]
    insert_buffer -net $name -buffer_cell sg13g2_buf_$size \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_limit -net_name eco_limit_net
    incr buffered
  }
  puts "buffer_electrical_misses: $buffered nets buffered, $unknown listed pins not found"
}

buffer_electrical_misses $eco_slew_target $out/reports/7_5_eco_electrical.txt
report_slack_summary "after strengthening (new nets unextracted)"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

finish_routed_edit $out $snapshot 7_5_eco
