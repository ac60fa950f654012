set design gansu_roc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# views
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}

set corners {slow fast}
set lib_suffix(slow) {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
set lib_suffix(fast) {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
foreach corner $corners {
  lassign $lib_suffix($corner) cells pads srams
  set lib_files($corner) [list $platform_dir/lib/sg13g2_$cells.lib $platform_dir/lib/sg13g2_$pads.lib]
  foreach master $sram_masters {
    lappend lib_files($corner) $::env(FLOW_OUT)/views/${master}_$srams.lib
  }
}

# synthesis
set clock_period_ps 8333
set dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1
  sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# die, pad ring and core
set die_width 3120.0
set die_height 2600.0
set seal_ring 70.0
set bond_pad 70.0
set pad_depth 180.0
set pad_width 80.0
set ring_clearance 50.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

# macros
set halo_pin_side 10.0
set halo_other 20.0
set hist_channel 160.0
set hist_column_gap 100.0

# placement
set place_density 0.62
set spare_share 0.02
set spare_reach 150.0
set spare_group_area 150.0
set signal_layers {Metal1 Metal5}
