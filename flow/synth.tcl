# Synthesis of mcs_top with Yosys (yosys -c)
yosys -import
source [file join [file dirname [info script]] config.tcl]

set depth $::env(WINDOW_DEPTH)
set rtl_files $::env(RTL_FILES)

# kit cells and the macro as black boxes
foreach lib [concat $cell_libs(SS) [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design -G WINDOW_DEPTH=$depth --keep-hierarchy --ignore-assertions \
  --compat=vcs {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Every module keeps its boundary until mapping is done, so that each flattened cell
# name starts with its instance path (u_match.*, g_bank[3].u_bank.*).
setattr -mod -set keep_hierarchy 1 *
synth -top $design -run :fine
synth -top $design -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
yosys rename -wire
opt -purge

# The kit's adder map gives slow ripple chains here, so adders stay as gates.
techmap -map $platform/yoSys/cells_latch_L.v

set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set lib_args {}
foreach lib $cell_libs(SS) {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

set stat_libs {}
foreach lib [concat $cell_libs(SS) [list $macro_lib]] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat_units.txt stat {*}$stat_libs

# one flat module
# Private names get public ones first, because flatten only prefixes public names with
# the instance path.
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $reports/synth_check.txt check
check -assert -mapped

tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
