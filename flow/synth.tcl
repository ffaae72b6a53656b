yosys -import

set design $::env(DESIGN)
set out_dir $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Synthesis is timed at SS. LVT comes first, so flops and tie cells are LVT.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set cell_libs {}
foreach vt $vt_names {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib [split $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Fractional drives crowd the pins, and flops without a scan twin would stay off the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module [split $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[split $::env(RTL_FILES)]
setattr -unset init
hierarchy -check -top $design

# INSTANCE MAP
# The elaborator names each module after its type and instance path. The scan script reads this map.
set channel [open $out_dir/instances.txt w]
foreach module [lsort [tee -q -s result.string select -list-mod *]] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type path]} {
    puts $channel "$path $type"
  }
}
close $channel

# REGISTER NAMES
# A level whose sign-off compares registers that synthesis would join or fold (KEEP_REGISTERS) has its
# memories mapped to flops before synth, so that opt_mem_widen and memory_dff cannot join the words of
# an array or copy address registers into read ports, and its flops carry keep through synth, so that
# opt_merge cannot fold two RTL registers that load the same value into one.
set keep_registers [expr {[info exists ::env(KEEP_REGISTERS)] && $::env(KEEP_REGISTERS)}]
if {$keep_registers} {
  yosys proc
  memory_collect
  memory_map
  setattr -set keep 1 t:\$*dff*
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc

# Enables and constant flops are found once keep is gone.
if {$keep_registers} {
  setattr -unset keep t:\$_*DFF*
  opt_dff
  opt_clean
}
chformal -remove
delete t:\$print

# CLOCK GATES
# Synchronous resets become logic first, so that registers with a reset and an enable get a gate too.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01 -cell \$_DFFE_PP_ 01 -cell \$_DFFE_NP_ 01 t:\$_SDFF*
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLOPS
# Registers are named after their outputs before mapping, so that they keep the RTL names.
splitnets
yosys rename -wire
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# LOGIC
set period_ps $::env(CLOCK_PERIOD_PS)
set abc_script $out_dir/abc.script
set channel [open $abc_script w]
puts $channel "&get -n\n&st\n&dch\n&nf\n&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9"
close $channel
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
check -assert -mapped

# REPORTS
set statistics [tee -q -o $out_dir/synth_stat.txt -s result.string stat {*}$liberty_args]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $statistics -> area
proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list $::design/t:$pattern]]
}
set total [count_cells *_ASAP7_75t_*]
set flops [expr {[count_cells DFF*] + [count_cells SDF*]}]
set gates [count_cells ICG*]
foreach vt $vt_tags {
  set per_vt($vt) [count_cells *_ASAP7_75t_$vt]
}
set estimate $::env(CELL_ESTIMATE)
set channel [open $out_dir/synth_stats.txt w]
puts $channel [format "%-24s %s" design $design]
puts $channel [format "%-24s %d" cells $total]
puts $channel [format "%-24s %d" estimate $estimate]
puts $channel [format "%-24s %.2f" "cells/estimate" [expr {double($total) / $estimate}]]
puts $channel [format "%-24s %.1f" area_um2 $area]
puts $channel [format "%-24s %d" flops $flops]
puts $channel [format "%-24s %d" clock_gates $gates]
foreach vt $vt_tags name $vt_names {
  puts $channel [format "%-24s %d (%.1f%%)" $name $per_vt($vt) [expr {100.0 * $per_vt($vt) / max($total, 1)}]]
}
close $channel
log [exec cat $out_dir/synth_stats.txt]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
