source scripts/read_layout.tcl

proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# shapes, length and nets on each layer
proc add_shape {layer net length} {
  global shapes lengths nets_on
  if {![info exists shapes($layer)]} {
    set shapes($layer) 0
    set lengths($layer) 0
  }
  incr shapes($layer)
  set lengths($layer) [expr {$lengths($layer) + $length}]
  set nets_on($layer,$net) 1
}

# a via counts on its cut layer, which lies above its bottom routing layer
proc via_cut {via} {
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  lappend layers [format {{"name": %s, "type": "%s"}} [json_text [$layer getName]] [$layer getType]]
}

set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set checked_nets 0
set wired_nets 0
set needs_wiring 0
set unrouted {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  incr checked_nets
  set name [$net getName]

  # a net between a pad and its bond pad joins them by abutment and needs no wiring
  set abutted 1
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$master isPad] && ![$master isCover]} {
      set abutted 0
    }
  }
  set wire [$net getWire]
  if {!$abutted && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr needs_wiring
    if {$wire eq "NULL"} {
      lappend unrouted [json_text $name]
    }
  }

  # detailed wiring
  if {$wire ne "NULL" || [llength [$net getSWires]]} {
    incr wired_nets
  }
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
      set code [$decoder next]
      if {$code == $odb::dbWireDecoder_END_DECODE} break
      if {$code in $path_codes} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$code in $point_codes} {
        if {$code == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $last]} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          add_shape $layer $name [expr {$length / double($dbu)}]
        }
        set last $point
      } elseif {$code == $odb::dbWireDecoder_VIA} {
        add_shape [via_cut [$decoder getVia]] $name 0
        set layer [[$decoder getLayer] getName]
      } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
        add_shape [via_cut [$decoder getTechVia]] $name 0
        set layer [[$decoder getLayer] getName]
      } elseif {$code == $odb::dbWireDecoder_RECT} {
        add_shape $layer $name 0
      }
    }
  }

  # special wiring of signal and clock nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_shape [via_cut $via] $name 0
      } else {
        set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
        add_shape [[$box getTechLayer] getName] $name $length
      }
    }
  }
}

# a few net names on each layer
set layer_rows {}
foreach layer [lsort [array names shapes]] {
  set names [lsort [lmap key [array names nets_on $layer,*] {string range $key [string length $layer,] end}]]
  set examples [lmap net [lrange $names 0 19] {json_text $net}]
  lappend layer_rows [format {%s: {"shapes": %d, "length": %.1f, "nets": %d, "examples": [%s]}} \
    [json_text $layer] $shapes($layer) $lengths($layer) [llength $names] [join $examples ", "]]
}

set out [open $::env(CHECK_DUMP) w]
puts $out "{"
puts $out [format {"checked_nets": %d, "wired_nets": %d, "needs_wiring": %d,} $checked_nets $wired_nets $needs_wiring]
puts $out "\"unrouted\": \[[join [lrange $unrouted 0 19] ", "]\], \"unrouted_count\": [llength $unrouted],"
puts $out "\"tech_layers\": \[[join $layers ", "]\],"
puts $out "\"layers\": {[join $layer_rows ",\n"]}"
puts $out "}"
close $out
puts "layers written: $checked_nets nets"
