source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_6_hold.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $routed_dont_use

# Closure ECO on the routed database
# The hold stage's database is routed and extracted (a session of its own writes the SPEF of each corner).
# Two kinds of miss are left to this stage, and only the nets that it touches are routed again:
# - The output budgets of the pin registers (DR-19), which the repair stages leave out of setup repair. In
#   rel3 the SRAMs of the south row kept bist_done's register about 200 um from its pad, where it drove
#   0.225 pF with 0.73 ns of slew, and the port missed its budget by 0.038 ns. A register whose port has
#   less than `closure_port_margin` of setup slack gets a buffer beside it that drives the pad alone.
# - Antenna nets that the rounds left, since a round stops once it leaves as many nets as the one before:
#   in rel3 one net kept a Metal3 ratio of 221.67 against 200 after its diode. They get diodes at twice the
#   ratio margin before the route, and the usual rounds after it.
set closure_port_margin 0.05
set closure_pin_buffer sg13g2_buf_8
read_corner_parasitics $out/reports/7_6_hold.spef {slow fast}
# the ports' own budgets, without the repair constraints' exceptions for them
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_slack_summary "after the hold stage, routed"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set late_pins {}
foreach pad $pin_register_pads {
  set slack [get_property [get_pins u_pad_$pad/c2p] slack_max]
  puts [format "%s: setup slack %.3f ns" $pad $slack]
  if {$slack < $closure_port_margin} {
    lappend late_pins $pad
  }
}
set antenna_nets [check_antennas]
puts "pin registers to buffer: [llength $late_pins] $late_pins; antenna nets: $antenna_nets"

if {![llength $late_pins] && !$antenna_nets} {
  save_stage $out/final.odb
  write_def $out/final.def
} else {
  set snapshot [snapshot_design]
  remove_fillers
  global_route -start_incremental
  foreach pad $late_pins {
    set register [pad_register u_pad_$pad]
    set q_net [[$register findITerm Q] getNet]
    $q_net setDoNotTouch 0
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell $closure_pin_buffer -load_pins [get_pins u_pad_$pad/c2p] \
      -buffer_name pin_drive_$pad -net_name pin_drive_${pad}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $q_net setDoNotTouch 1
    [[[$block findInst u_pad_$pad] findITerm c2p] getNet] setDoNotTouch 1
  }
  if {$antenna_nets} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    repair_antennas $antenna_cell -ratio_margin [expr {2 * $antenna_margin}]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  finish_routed_edit $out $snapshot final
}
