source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_1_global_route.odb

# Decap cells go in before detailed routing, where the router keeps clear of their Metal1, and take
# every gap of four sites or more; plain fill cells close the rest.
filler_placement -prefix DECAP_ $decap_cells
filler_placement -prefix FILL_ $fill_cells
check_placement
global_connect

set decap 0.0
set fill 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[lsearch $decap_cells [$master getName]] >= 0} {
    set decap [expr {$decap + $area}]
  } elseif {[lsearch $fill_cells [$master getName]] >= 0} {
    set fill [expr {$fill + $area}]
  }
}
puts [format "filler space: %.0f um2, decap %.0f um2 (%.1f%%), plain fill %.0f um2" [expr {$decap + $fill}] $decap \
  [expr {100.0 * $decap / ($decap + $fill)}] $fill]
report_cell_counts $out/reports/7_2_cells.txt
save_stage $out/7_2_fill.odb
