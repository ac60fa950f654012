source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)

read_kit
read_verilog $out/1_synth.v
link_design $design
report_cell_counts $out/reports/synth_cells.txt

# no synthesis buffers ahead of placement
remove_buffers

# die and core
if {![info exists die_height]} {
  error "no outline: the synthesis report $synth_stat is missing"
}
set io_offset [expr {$seal_ring + $bond_pad}]
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}
set core_x0 [snap_up $ring_depth $site_width]
set core_y0 [snap_up $ring_depth $row_height]
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - $ring_depth - $core_x0}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - $ring_depth - $core_y0}] $row_height]}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "outline: die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f), for %.3f mm2 of cells after scan and repair and %.3f mm2 of SRAM at %.0f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 \
  [expr {$placed_area / 1e6}] [expr {$sram_area / 1e6}] [expr {100 * $target_utilization}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits ${name}_$i
  }
  return $bits
}

# pads in row order, west and east from south to north, north and south from west to east
# the west row has no supply pads, so the core supply pads of the north and south rows stand in their west halves
# The IO supply pairs of the north and south rows stand at their east ends, next to the east row, whose 19
# outputs switch together; the ground bounce estimate of the specification rests on that.
set west_pads [concat rx_clk [bus rx_data 0 15] rx_valid rx_first]
set east_pads [concat tx_clk [bus tx_data 0 7] vdd_2 vss_2 iovdd_1 iovss_1 [bus tx_data 8 15] tx_valid \
  tx_first]
set south_pads [concat spi_sck vdd_3 spi_cs_n vss_3 spi_mosi spi_miso rst_n vdd_4 test_mode \
  vss_4 scan_en [bus scan_in 0 3] [bus scan_out 0 3] bist_mode bist_done bist_fail iovdd_2 iovss_2]
set north_supply_pads {vdd_0 vss_0 vdd_1 vss_1}
set north_io_pads {iovdd_0 iovss_0}

set row_start [expr {$io_offset + $pad_depth}]
set row_length [expr {$die_width - 2 * $row_start}]
set column_length [expr {$die_height - 2 * $row_start}]
foreach {row pads length} [list west $west_pads $column_length east $east_pads $column_length \
    south $south_pads $row_length north [concat clk $north_supply_pads $north_io_pads] $row_length] {
  set slots [expr {int(floor($length / $pad_width))}]
  if {$slots < [llength $pads]} {
    error "the $row row has $slots pad slots for [llength $pads] pads"
  }
  puts "$row row: [llength $pads] pads in $slots slots"
}

proc place_spread {row names start length} {
  set pitch [expr {$length / [llength $names]}]
  set index 0
  foreach name $names {
    set center [expr {$start + ($index + 0.5) * $pitch}]
    place_pad -row $row -location [snap_down [expr {$center - $::pad_width / 2}] 1.0] u_pad_$name
    incr index
  }
}
place_spread IO_WEST $west_pads $row_start $column_length
place_spread IO_EAST $east_pads $row_start $column_length
place_spread IO_SOUTH $south_pads $row_start $row_length

# clk enters at the gap between the two columns of histogram stack A
set hist_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($dbu)}]
set hist_gap_center [expr {$core_x1 - $hist_width - $hist_column_gap / 2}]
place_pad -row IO_NORTH -location [snap_down [expr {$hist_gap_center - $pad_width / 2}] 1.0] u_pad_clk
place_spread IO_NORTH $north_supply_pads $row_start [expr {$die_width / 2 - $row_start}]
place_spread IO_NORTH $north_io_pads [expr {$row_start + $row_length - [llength $north_io_pads] * $pad_width}] \
  [expr {[llength $north_io_pads] * $pad_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "pad [$inst getName] has no place in the ring"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

# static drop is judged with the core supply pads as the only sources, at their bond pads
set sources [open signoff/gansu_roc.power.toml w]
puts $sources "# generated by flow/gansu_roc/floorplan.tcl from the core supply pads' bond pads; do not edit"
puts $sources {[power]}
foreach net {VDD VSS} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match -nocase IO_BOND_u_pad_${net}_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set points {}
  foreach name [lsort -dictionary $names] {
    set box [[$block findInst $name] getBBox]
    lappend points [format {["TopMetal2", %.1f, %.1f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $points] != 5} {
    error "expected 5 core supply pads on $net, found [llength $points]"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# macros by master and instance name
set grid [expr {round($manufacturing_grid * $dbu)}]
set cluster_srams {}
set hist_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [regexp {g_stripe\\?\[(\d+)\\?\]\.u_builder\.u_sram\.u_macro$} $name -> stripe]} {
    dict set cluster_srams $stripe $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} $name -> bank]} {
    dict set hist_srams $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $cluster_srams] != 4 || [dict size $hist_srams] != 8} {
  error "expected 4 cluster and 8 histogram SRAMs, found [dict size $cluster_srams] and [dict size $hist_srams]"
}

# lower left corner in microns; R0 has its pins on the south edge, MX on the north edge
proc place_sram {inst x y orient} {
  global dbu grid
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round($x * $dbu / $grid) * $grid - [$box xMin]}]
  set y [expr {round($y * $dbu / $grid) * $grid - [$box yMin]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set hist_height [expr {[[[dict get $hist_srams 0] getMaster] getHeight] / double($dbu)}]
set cluster_width [expr {[[[dict get $cluster_srams 0] getMaster] getWidth] / double($dbu)}]
set cluster_height [expr {[[[dict get $cluster_srams 0] getMaster] getHeight] / double($dbu)}]

# histogram stacks in the east, A (banks 0 to 3) along the north edge and B (banks 4 to 7) along the south
# edge, even banks in the west column, each pair of rows facing one channel that holds the bank logic
set stack_height [expr {2 * $hist_height + $hist_channel}]
set stack_west [expr {$core_x1 - 2 * $hist_width - $hist_column_gap}]
dict for {bank inst} $hist_srams {
  set column [expr {$bank % 2}]
  set x [expr {$stack_west + $column * ($hist_width + $hist_column_gap)}]
  switch [expr {$bank / 2}] {
    0 { place_sram $inst $x [expr {$core_y1 - $stack_height}] MX }
    1 { place_sram $inst $x [expr {$core_y1 - $hist_height}] R0 }
    2 { place_sram $inst $x [expr {$core_y0 + $hist_height + $hist_channel}] R0 }
    3 { place_sram $inst $x $core_y0 MX }
  }
}

# cluster SRAMs in two facing pairs in the west corners, stripes 0 and 1 in the north and 2 and 3 in the
# south, each pair around a builder channel. Rows of two beside the stacks left vertical routes only in
# the gaps between macros, and global routing overflowed there; the corners leave a free column between
# the pairs and the stacks.
set cluster_stack [expr {2 * $cluster_height + $cluster_channel}]
place_sram [dict get $cluster_srams 0] $core_x0 [expr {$core_y1 - $cluster_height}] R0
place_sram [dict get $cluster_srams 1] $core_x0 [expr {$core_y1 - $cluster_stack}] MX
place_sram [dict get $cluster_srams 2] $core_x0 [expr {$core_y0 + $cluster_height + $cluster_channel}] R0
place_sram [dict get $cluster_srams 3] $core_x0 $core_y0 MX

# halos as hard placement blockages, narrow on the pin side
set core [$block getCoreArea]
foreach inst [concat [dict values $hist_srams] [dict values $cluster_srams]] {
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
  set halo [dict create west $halo_other east $halo_other south $halo_other north $halo_other]
  dict set halo $pin_side $halo_pin_side
  set offsets {}
  foreach side {west south east north} {
    lappend offsets [expr {round([dict get $halo $side] * $dbu / $grid) * $grid}]
  }
  lassign $offsets west south east north
  set x0 [expr {max([$box xMin] - $west, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $south, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $east, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $north, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
# rows stop at the halos, and the slivers left between halos, such as the middle of a stack's column gap,
# are removed, since a cell there would sit alone beyond the reach of a spare group
cut_rows -halo_width_x $halo_other -halo_width_y $halo_pin_side -row_min_width 30

global_connect
set_routing_layers -signal [join $signal_layers -]
save_stage $out/2_floorplan.odb
