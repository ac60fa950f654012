source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_2_fill.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
if {![grt::have_routes]} {
  error "7_2_fill.odb has no global route"
}

set start [clock seconds]
detailed_route -output_drc $out/reports/final_route_drc.rpt -drc_report_iter_step 4 -droute_end_iter $route_iterations \
  -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"

check_antennas -report_file $out/reports/final_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# the database and its DEF come before any extraction, which drops the router's patches
save_stage $out/final.odb
write_def $out/final.def
