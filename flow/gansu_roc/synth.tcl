yosys -import
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
set stdcell_lib [lindex $lib_files(slow) 0]

# kit views as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files(slow)
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flat with hierarchical instance names
synth -top $design -flatten -run :fine
synth -top $design -run fine:
opt -purge

# registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

check
tee -o $out/reports/synth_stat.txt stat -liberty $stdcell_lib
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
