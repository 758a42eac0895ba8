yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
# LVT comes first, so flops and tie cells are LVT. ABC picks from all three.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_lib $lib_dir/fakeram_256x128.lib

foreach lib [concat $seq_lib $logic_libs $macro_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DON'T USE
# DFFHQx4 has no scan twin, and the x1p/xp cells are too weak to route.
# ICG and scan flops come only from the RTL and the scan swap.
set dont_use {}
foreach pattern {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use -dont_use $pattern
}

# READ
set slang_args [list --top $::env(TOP) -D SYNTHESIS --ignore-assertions]
if {[info exists ::env(ACC_SLOTS)] && $::env(ACC_SLOTS) ne ""} {
  lappend slang_args -G ACC_SLOTS=$::env(ACC_SLOTS)
}
foreach cell {fakeram_256x128 ICGx1_ASAP7_75t_L} {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# The kit's adder map (FAx1, HAxp5) is left out because it is slow at this
# clock. Adders go to ABC behind a Kogge-Stone carry unit.
synth -top $::env(TOP) -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops take the name of the register that they drive, for scan and ECOs.
yosys rename -wire
opt -purge

# MAPPING
techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib [concat $logic_libs $seq_lib] {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD)

# Inner buses are split to single nets. Ports stay buses, so the netlist keeps
# the RTL's port list for the gate-level bench.
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
check -assert -mapped

set stat_args {}
foreach lib [concat $seq_lib $logic_libs $macro_lib] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

proc count_cells {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set top $::env(TOP)
set total [count_cells "$top/t:*"]
set buffers [count_cells "$top/t:BUF* $top/t:INV* $top/t:HB* %u"]
set macros [count_cells "$top/t:fakeram_256x128"]
set flops [count_cells "$top/t:DFF* $top/t:SDF* %u"]
set handle [open $report_dir/synth_stat.txt a]
puts $handle ""
puts $handle "cells            $total"
puts $handle "buffers/inverters $buffers"
puts $handle "macros           $macros"
puts $handle "flops            $flops"
puts $handle "logic cells      [expr {$total - $buffers - $macros}]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
