source flow/platform.tcl

read_db $level_dir/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# EXCLUSIONS
# Reset synchronizers and rate muxes stay off the chains, as do the first stages of synchronizers.
set excluded_paths {}
set channel [open $level_dir/instances.txt]
while {[gets $channel line] >= 0} {
  lassign $line path type
  if {$type in {xch_rst_sync xch_clk_gfmux}} {
    lappend excluded_paths [string map {[ \\[ ] \\]} $path].
  }
}
close $channel

proc excluded_by_path {name} {
  foreach path $::excluded_paths {
    if {[string first $path $name] == 0} {
      return 1
    }
  }
  return 0
}

# SWAP
# A new instance of the scan twin takes the old one's name and nets. SE goes to scan_en and SI stays
# open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped_stage1 0
set skipped_path 0
set no_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync_stage1* $name]} {
    incr skipped_stage1
    continue
  }
  if {[excluded_by_path $name]} {
    incr skipped_path
    continue
  }
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    lappend no_twin "$name $master_name"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__replaced
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Gates that synthesis inferred have SE tied low; in shift mode they must pass the clock as well.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  foreach iterm [[$enable_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $enable_pin disconnect
      $enable_pin connect $scan_enable
      incr opened
      break
    }
  }
}

set channel [open $level_dir/scan_swap.txt w]
puts $channel "swapped $swapped"
puts $channel "kept_sync_stage1 $skipped_stage1"
puts $channel "kept_rst_sync_or_rate_mux $skipped_path"
puts $channel "clock_gates_opened_by_scan_en $opened"
puts $channel "without_scan_twin [llength $no_twin]"
foreach entry $no_twin {
  puts $channel "  $entry"
}
close $channel
puts [exec cat $level_dir/scan_swap.txt]

write_stage 2_2_scan
