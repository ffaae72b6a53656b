source flow/platform.tcl

set source $::env(EXTRACT_SOURCE)
read_db $level_dir/$source.odb

# Extraction changes the wires' internal order, and a router run in the same session then reads them
# as hundreds of thousands of violations. A repair stage therefore reads its parasitics from here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/$source.spef.tmp
file rename -force $level_dir/$source.spef.tmp $level_dir/$source.spef
