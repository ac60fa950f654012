# cells, rows and macros of a database or DEF for the spare and decap checks
source scripts/read_layout.tcl

proc box_text {box dbu} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set kinds {cells spares fill decap}
foreach kind $kinds {
  set boxes($kind) {}
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "orient": "%s", "box": %s}} \
      [string map {\\ \\\\} [$inst getName]] $name [$inst getOrient] [box_text [$inst getBBox] $dbu]]
    continue
  }
  if {![$master isCore]} continue
  if {[string match spare_* [$inst getName]]} {
    set kind spares
  } elseif {[string match sg13g2_fill_* $name]} {
    set kind fill
  } elseif {[string match sg13g2_decap_* $name]} {
    set kind decap
  } else {
    set kind cells
  }
  lappend boxes($kind) [box_text [$inst getBBox] $dbu]
}

# a net counts as routed when it has detailed wiring; a net between a pad and its bond pad joins them by
# abutment and needs none
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set abutted 1
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$master isPad] && ![$master isCover]} {
      set abutted 0
    }
  }
  if {$abutted} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_text [$row getBBox] $dbu]
}
set out [open $::env(CHECK_DUMP) w]
puts $out "{"
puts $out [format {"core": %s, "signal_nets": %d, "routed_nets": %d,} [box_text [$block getCoreArea] $dbu] $signal_nets $routed_nets]
puts $out [format {"settings": {"halo_pin_side": %s, "halo_other": %s},} $halo_pin_side $halo_other]
puts $out "\"macros\": \[[join $macros ", "]\],"
puts $out "\"rows\": \[[join $rows ", "]\],"
foreach kind $kinds {
  puts $out "\"$kind\": \[[join $boxes($kind) ", "]\],"
}
puts $out "\"instances\": [llength [$block getInsts]]"
puts $out "}"
close $out
puts "layout written: [llength [$block getInsts]] instances"
