source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
set mode $::env(MODE)
load_stage $out/$::env(STAGE).odb constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $out/reports/$::env(STAGE)_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3 >> $report
set summary [open $out/reports/$::env(STAGE)_$mode.summary w]
foreach corner $corners {
  puts $summary [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $summary
check_setup -verbose > $out/reports/$::env(STAGE)_${mode}_check_setup.txt
puts [exec cat $out/reports/$::env(STAGE)_$mode.summary]
