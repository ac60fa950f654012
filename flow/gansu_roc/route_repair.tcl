source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_3_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# Repair on the routed wires
# Detailed routing goes round the SRAMs and congestion where the estimates of placement and global
# routing do not, so slew, load, setup and hold are repaired once more on extracted parasitics at both
# corners. Only new and resized cells move, and only the nets whose pins changed are routed again.
# the SPEF of each corner comes from extract.tcl, in a session of its own
read_corner_parasitics $out/reports/route_repair.spef {slow fast}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# as after the tree: scan_en free for hold repair on the shift paths, the forwarded outputs judged apart
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_ports {tx_data[*] tx_valid tx_first}]
set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]
report_slack_summary "routed"

# connectivity and cells before the repair
proc net_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $terms]
}
set terms_before [dict create]
foreach net [$block getNets] {
  dict set terms_before [$net getName] [net_terms $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
set start [clock seconds]
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -repair_tns $repair_endpoints -max_passes $repair_passes -skip_last_gasp \
  -max_utilization $repair_utilization -max_buffer_percent $repair_buffer_percent
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

# cells of the routed design stay where they are
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [lindex [dict get $cells_before [$inst getName]] 0] eq [[$inst getMaster] getName]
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

# the wires of every net whose pins changed, or whose cells were resized or moved, are routed again
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set redo [expr {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]}]
  if {!$redo} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
global_route -end_incremental
report_cell_counts $out/reports/route_repair_cells.txt

fill_and_connect
route_details $out
antenna_rounds $out
if {![design_is_routed -verbose]} {
  save_stage $out/final_unrouted.odb
  error "the design has unrouted nets, kept as final_unrouted.odb"
}

# the database and its DEF come before any extraction, which drops the router's patches
save_stage $out/final.odb
write_def $out/final.def
