set platform_dir $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# KIT FILES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [split $::env(MACRO_LEFS)]

proc corner_libs {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Reads the cells and macros of each corner given. MACRO_LIBS lists the macros' views, with
# CORNER in a name where there is one view per corner.
proc read_libraries {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner [string tolower $corner]]
    }
    foreach lib [corner_libs $corner] {
      read_liberty {*}$corner_args $lib
    }
    foreach lib [split $::env(MACRO_LIBS)] {
      read_liberty {*}$corner_args [string map [list CORNER $corner] $lib]
    }
  }
}

proc read_constraints {} {
  set ::env(XCH_MODE) $::env(FLOW_MODE)
  set ::XCH_MODE $::env(FLOW_MODE)
  read_sdc $::env(SDC_FILE)
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are routed on M5 and above, so their estimate takes M5 and not the platform's mean.
  set_wire_rc -clock -layer M5
}

proc write_stage {name} {
  write_db $::level_dir/$name.odb.tmp
  file rename -force $::level_dir/$name.odb.tmp $::level_dir/$name.odb
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
