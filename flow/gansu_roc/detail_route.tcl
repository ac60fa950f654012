source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_2_fill.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
if {![grt::have_routes]} {
  error "7_2_fill.odb has no global route"
}

route_details $out
# the first pass takes hours, so its database is kept before the antenna rounds
save_stage $out/7_3_route_first.odb
antenna_rounds $out
if {![design_is_routed -verbose]} {
  save_stage $out/7_3_route_unrouted.odb
  error "the design has unrouted nets, kept as 7_3_route_unrouted.odb"
}
save_stage $out/7_3_route.odb
