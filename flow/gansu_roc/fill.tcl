source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_1_global_route.odb

# Decap cells go in before detailed routing, where the router keeps clear of their Metal1. Both kinds
# are placed in one call, widest first, so decap takes every gap of four sites or more and plain fill
# closes the rest: decap cells alone cannot fill a gap whose width is not a multiple of four sites
# (DPL-0002).
fill_and_connect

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
