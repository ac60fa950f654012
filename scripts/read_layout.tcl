# the layout named by CHECK_LAYOUT, a database or a DEF with the flow's views
source flow/gansu_roc/setup.tcl
set input $::env(CHECK_LAYOUT)
if {[string match *.def $input]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
