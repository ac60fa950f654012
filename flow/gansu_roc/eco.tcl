source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $::env(ECO_START) constraints/func.sdc
source $platform_dir/setRC.tcl

# cells of the frozen design stay where they are; only new and resized cells move
set frozen {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
source $::env(ECO_EDITS)
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
check_placement
save_stage $::env(ECO_RESULT)
