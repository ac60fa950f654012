source flow/lib/flow.tcl
source flow/lib/scan_chains.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
read_db $out/final.odb
write_layout_summary $out/reports/final.json
