source flow/lib/flow.tcl
source flow/lib/scan_chains.tcl
source flow/lib/clock_tree.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/4_pdn.odb constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $layout_dont_use
advance_clock_gates $clock_gate_master $clock_gate_advance

# tie cells near their loads
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# timing-driven placement, which also runs the first electrical repair
# The placer skips its timing-driven passes when told to skip the pads, which are fixed here anyway.
global_placement -density $place_density -timing_driven -routability_driven -timing_driven_net_reweight_overflow $timing_driven_overflow

# scan chains by location
stitch_scan_chains {clk clk rx_clk spi_sck} {clk rx_clk spi_sck}
save_stage $out/5_1_global_place.odb
