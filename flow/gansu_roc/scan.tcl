source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/2_floorplan.odb

# scan flops replace plain ones before the grid, where scan_replace still works on this kit
scan_replace
report_cell_counts $out/reports/scan_cells.txt
save_stage $out/3_scan.odb
