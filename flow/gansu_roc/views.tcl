source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
set handoff $out/handoff
set view $::env(VIEW)
set start [clock seconds]

# corner names of the views
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set lib_suffix(typ) {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
lassign $lib_suffix(typ) cells pads srams
set lib_files(typ) [list $platform_dir/lib/sg13g2_$cells.lib $platform_dir/lib/sg13g2_$pads.lib]
foreach master $sram_masters {
  lappend lib_files(typ) $out/views/${master}_$srams.lib
}

switch $view {
  lef {
    read_db $out/final.odb

    # Nothing at the next level routes over the chip, so every layer that it uses is blocked whole.
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.tmp
    file rename -force $handoff/$design.lef.tmp $handoff/$design.lef
  }

  netlist {
    read_db $out/final.odb
    set block [ord::get_db_block]

    # An instance named like a net is not legal Verilog. Renaming it here would part the netlist from the
    # SPEF, so the stage stops instead.
    set clashes {}
    foreach inst [$block getInsts] {
      if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
      }
    }
    if {[llength $clashes]} {
      error "[llength $clashes] instances are named like nets: [lrange $clashes 0 9]"
    }

    # cells without a signal pin stay out, while bond pads and antenna diodes stay in, as in the SPEF
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    foreach master [dict values $masters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
    puts "left out of the netlist: [lsort $physical]"
    write_verilog -remove_cells $physical $handoff/$design.v.tmp
    file rename -force $handoff/$design.v.tmp $handoff/$design.v
  }

  spef {
    set corners {slow}
    load_stage $out/final.odb
    source $platform_dir/setRC.tcl
    write_extracted_parasitics $platform_dir $handoff/extracted.spef {slow fast}

    # The typical corner takes the nominal rules, which is the slow copy at a capacitance scale of 1.
    exec sed {s/^\*C_UNIT [0-9.]* PF/*C_UNIT 1 PF/} $handoff/extracted.spef.slow > $handoff/extracted.spef.typ
    foreach corner {slow typ fast} {
      file rename -force $handoff/extracted.spef.$corner $handoff/${design}_[dict get $corner_names $corner].spef
    }
  }

  lib {
    set corner $::env(CORNER)
    set name [dict get $corner_names $corner]
    set corners [list $corner]
    load_stage $out/final.odb
    read_spef $handoff/${design}_$name.spef

    # The model is of the functional mode with the built clock tree. The next level derates the chip as one
    # cell, so the model carries no derate of its own.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    unset_timing_derate

    # tx_clk is a generated clock on its own output port, so the model would relate that port to itself.
    # Without the clock, the port takes its arc from clk, as tx_data does.
    delete_generated_clock [get_clocks tx_clk]
    write_timing_model -library_name ${design}_$name -cell_name $design $handoff/${design}_$name.lib.raw

    # The writer leaves out the semicolon that Liberty syntax requires after the cell's area.
    exec sed {s/^\(\s*area : [0-9.]*\) *$/\1;/} $handoff/${design}_$name.lib.raw > $handoff/${design}_$name.lib.tmp
    file delete $handoff/${design}_$name.lib.raw
    file rename -force $handoff/${design}_$name.lib.tmp $handoff/${design}_$name.lib
  }

  sdc {
    set mode $::env(MODE)
    set corners {slow}
    load_stage $out/final.odb

    # Written out flat, with the clocks propagated, so that the file reads without the project's variables,
    # its other SDC file or the flag that marks the built tree.
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp -digits 4 $handoff/${design}_$mode.sdc.tmp
    file rename -force $handoff/${design}_$mode.sdc.tmp $handoff/${design}_$mode.sdc
  }

  default {
    error "no view named $view"
  }
}
puts "$view view written in [expr {[clock seconds] - $start}] s"
