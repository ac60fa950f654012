source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
# clock arrivals as the sign-off command measures them
source /opt/signoff/sdc.tcl
set out $::env(FLOW_OUT)
set mode $::env(MODE)
set stage $::env(STAGE)
set report_name ${stage}_$mode

# A forwarded clock's latency mixes corners when several are loaded, so once the tree is built each
# corner is timed in a session of its own.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
  set report_name ${report_name}_$::env(CORNER)
}
set placed [expr {$stage eq "5_place"}]
if {$placed} {
  load_stage $out/$stage.odb constraints/$mode.sdc
} else {
  load_stage $out/$stage.odb
}
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  write_extracted_parasitics $platform_dir $out/reports/$report_name.spef $corners
  read_corner_parasitics $out/reports/$report_name.spef $corners
  foreach corner $corners {
    file delete $out/reports/$report_name.spef.$corner
  }
} else {
  estimate_parasitics -placement
}
if {!$placed} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
}

# worst paths, setup at every corner with the slow one in full, and hold
set report $out/reports/$report_name.txt
set first 1
foreach corner $corners {
  if {$corner eq "slow"} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 > $report.$corner
  } else {
    report_checks -path_delay max -corner $corner -group_path_count 1 -digits 3 > $report.$corner
  }
  report_checks -path_delay min -corner $corner -group_path_count [expr {$corner eq "fast" ? 3 : 1}] -digits 3 \
    >> $report.$corner
  exec cat $report.$corner [expr {$first ? ">" : ">>"}] $report
  file delete $report.$corner
  set first 0
}
if {!$placed} {
  report_checks -path_delay min -to [get_ports {tx_data[*] tx_valid tx_first}] -format full_clock_expanded \
    -digits 3 >> $report
  report_clock_skew -digits 3 > $out/reports/${report_name}_skew.txt
  report_clock_arrivals $out/reports/${report_name}_clocks.txt {clk rx_clk spi_sck}
}

set summary [open $out/reports/$report_name.summary w]
foreach corner $corners {
  puts $summary [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $summary
check_setup -verbose > $out/reports/${report_name}_check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${report_name}_electrical.txt
puts [exec cat $out/reports/$report_name.summary]

if {"slow" in $corners} {
  # logic depth of the worst register groups
  # Bits and array indices are folded into one group, so that each line is one distinct pair of register
  # groups. Levels count cells other than buffers; buffer and wire delays are what placement adds.
  set depth [open $out/reports/${report_name}_depth.txt w]
  puts $depth [format "%-8s %6s %6s %8s %8s %8s  %s" slack levels bufs logic_ns buf_ns wire_ns "start -> end"]
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    set groups {}
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set name [get_full_name $pin]
      regsub {/[^/]+$} $name {} name
      regsub {\$.*$} $name {} name
      regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
      lappend groups $name
    }
    if {[dict exists $seen $groups]} continue
    dict set seen $groups 1
    set levels 0
    set buffers 0
    set logic 0.0
    set buffer_delay 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port]} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
          if {[regexp {^sg13g2_(buf|dlygate)} [get_property [$pin instance] ref_name]]} {
            incr buffers
            set buffer_delay [expr {$buffer_delay + $step}]
          } else {
            incr levels
            set logic [expr {$logic + $step}]
          }
        } else {
          set wire [expr {$wire + $step}]
        }
      } elseif {$previous eq ""} {
        set logic [expr {$logic + $arrival}]
      }
      set previous $arrival
    }
    puts $depth [format "%-8.3f %6d %6d %8.3f %8.3f %8.3f  %s -> %s" [get_property $end slack] $levels $buffers \
      $logic $buffer_delay $wire {*}$groups]
    if {[dict size $seen] >= 10} break
  }
  close $depth
}
