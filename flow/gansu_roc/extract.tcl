# parasitics of a routed stage for the repair after it, in a session of its own: EXTRACT_STAGE names the
# database, and the SPEF of each corner goes beside it under reports/
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
set stage $::env(EXTRACT_STAGE)
load_stage $out/$stage.odb
source $platform_dir/setRC.tcl
write_extracted_parasitics $platform_dir $out/reports/$stage.spef {slow fast}
