# the database as a Verilog netlist for simulation, without physical-only cells
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the chains as the flow's own summary sees them
if {$::env(CHECK_SUMMARY) ne ""} {
  source flow/lib/flow.tcl
  source flow/lib/scan_chains.tcl
  source flow/gansu_roc/setup.tcl
  write_layout_summary $::env(CHECK_SUMMARY)
}

# Verilator refuses an instance named like a net, which the shared tie cells are, so those get a suffix
# in this session only
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} \
  $::env(CHECK_NETLIST)
puts "netlist written: [llength [$block getInsts]] instances"
