source flow/platform.tcl

read_db $level_dir/$::env(FINAL_SOURCE).odb

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each threshold
# voltage has its own implant layer, so each gets its own fillers.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_stage 6_final

# HAND-OFF FILES
set physical_only [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_def $level_dir/6_final.def
write_verilog -remove_cells $physical_only $level_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
