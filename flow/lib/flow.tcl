proc read_kit {} {
  global tech_lef cell_lefs corners lib_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {odb {sdc ""}} {
  read_kit
  read_db $odb
  if {$sdc ne ""} {
    read_sdc $sdc
  }
}

proc save_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

# instance counts by kind, to a report and the log
proc report_cell_counts {file} {
  set counts [dict create]
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
      set kind spare
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[$master isPad] || [string match sg13g2_IOPad* $name] || [string match bondpad* $name]} {
      set kind pad
    } elseif {[$master isCover] || [string match sg13g2_Corner $name] || [string match sg13g2_Filler* $name]} {
      set kind pad
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
      set kind buffer
    } elseif {[regexp {^sg13g2_tie(hi|lo)} $name]} {
      set kind tie
    } elseif {[regexp {^sg13g2_(fill|decap)} $name]} {
      set kind filler
    } elseif {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $name]} {
      set kind sequential
    } else {
      set kind logic
    }
    dict incr counts $kind
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {![dict exists $areas $kind]} {
      dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set out [open $file w]
  puts $out [format "%-12s %8s %14s" kind cells area_um2]
  foreach kind {sequential logic buffer tie spare filler macro pad} {
    if {![dict exists $counts $kind]} continue
    puts $out [format "%-12s %8d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  close $out
  puts [exec cat $file]
}

proc json_box {box dbu} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# what the floorplan check reads: outline, macros with halos, pads, rows, cells and scan connections
proc write_layout_summary {file} {
  global signal_layers halo_pin_side halo_other
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  set pads {}
  set cells {}
  set spares {}
  set scan {}
  set domains [clock_domains {clk rx_clk spi_sck}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ \\\\} [$inst getName]]
    set box [json_box [$inst getBBox] $dbu]
    if {[$master isBlock]} {
      lappend macros [format {{"name": "%s", "master": "%s", "orient": "%s", "box": %s}} \
        $name [$master getName] [$inst getOrient] $box]
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
      lappend pads [format {{"name": "%s", "master": "%s", "box": %s}} $name [$master getName] $box]
    } elseif {[string match spare_* $name]} {
      lappend spares $box
    } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    } elseif {[$master isCore]} {
      lappend cells $box
      if {[string match sg13g2_sdf* [$master getName]]} {
        set driver [string map {\\ \\\\} [scan_source [$inst findITerm SCD]]]
        set clock [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : ""}]
        lappend scan [format {{"name": "%s", "clock": "%s", "scan_in_driver": "%s"}} $name $clock $driver]
      } elseif {[regexp {^sg13g2_(df|dl)} [$master getName]]} {
        lappend scan [format {{"name": "%s", "plain": true}} $name]
      }
    }
  }
  set scan_outputs {}
  for {set i 0} {[$block findInst u_pad_scan_out_$i] ne "NULL"} {incr i} {
    set driver [scan_source [[$block findInst u_pad_scan_out_$i] findITerm c2p]]
    lappend scan_outputs [format {"scan_out_%d": "%s"} $i [string map {\\ \\\\} $driver]]
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [json_box [$row getBBox] $dbu]
  }
  set out [open $file w]
  puts $out "{"
  puts $out [format {"design": "%s", "die": %s, "core": %s,} [$block getName] [json_box [$block getDieArea] $dbu] \
    [json_box [$block getCoreArea] $dbu]]
  puts $out [format {"settings": {"signal_layers": ["%s", "%s"], "halo_pin_side": %s, "halo_other": %s},} \
    {*}$signal_layers $halo_pin_side $halo_other]
  puts $out "\"macros\": \[\n[join $macros ",\n"]\n\],"
  puts $out "\"pads\": \[\n[join $pads ",\n"]\n\],"
  puts $out "\"rows\": \[[join $rows ", "]\],"
  puts $out "\"cells\": \[[join $cells ", "]\],"
  puts $out "\"spares\": \[[join $spares ", "]\],"
  puts $out "\"scan_outputs\": {[join $scan_outputs {, }]},"
  puts $out "\"flops\": \[\n[join $scan ",\n"]\n\]"
  puts $out "}"
  close $out
}

# repair_timing can string a dozen or more buffers of its rebuffering one after another on a path, each
# driving only the next, about 0.1 ns apiece; chains of two or more such buffers are taken out again
proc remove_buffer_chains {prefix} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output isSpecial]} continue
    set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} continue
    set driver [$input getFirstOutput]
    set feeds_chain [string match $prefix* [[lindex $loads 0] getName]]
    set fed_by_chain [expr {$driver ne "NULL" && [string match $prefix* [[$driver getInst] getName]]}]
    if {($feeds_chain || $fed_by_chain) && [llength [$input getITerms]] == 2} {
      lappend chained [$inst getName]
    }
  }
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  puts "buffers in chains removed: [llength $chained]"
}

# setup repair, then the same without new buffers once the chains of its rebuffering are out
proc repair_setup {args} {
  repair_timing -setup {*}$args
  remove_buffer_chains rebuffer
  repair_timing -setup -skip_buffering {*}$args
}
