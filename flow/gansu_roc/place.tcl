source flow/lib/flow.tcl
source flow/lib/spares.tcl
source flow/lib/ties.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/4_pdn.odb constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# tie cells near their loads
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# first placement, then shared tie cells and electrical repair
global_placement -density $place_density -skip_io
share_tie_cells {*}$tie_high 8
share_tie_cells {*}$tie_low 8
# the board nets stay as they are: the output pads drive 5 pF, past their Liberty limit
set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]
estimate_parasitics -placement
repair_design

# spare groups sized against the repaired netlist, then placement around them
set spare_template {sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_a21oi_1}
set spare_extra {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1}
set clock_net [[[ord::get_db_block] findITerm u_pad_clk/p2c] getNet]
insert_spare_groups $spare_share $spare_reach $spare_group_area $spare_template $spare_extra $clock_net
global_placement -density $place_density -skip_io -incremental

# legal positions, so that keep-outs and density can be judged
detailed_placement
check_placement

report_cell_counts $out/reports/place_cells.txt
write_layout_summary $out/5_place.json
save_stage $out/5_place.odb
