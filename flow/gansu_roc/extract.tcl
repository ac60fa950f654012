source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_3_route.odb
source $platform_dir/setRC.tcl
write_extracted_parasitics $platform_dir $out/reports/route_repair.spef {slow fast}
