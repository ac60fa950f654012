source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/5_place.odb constraints/func.sdc
source $platform_dir/setRC.tcl

# the Liberty fanout limit of 8 binds the tree as well
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

report_clock_skew > $out/reports/6_cts_skew.txt
report_cell_counts $out/reports/cts_cells.txt
save_stage $out/6_cts.odb
