source flow/platform.tcl

read_db $level_dir/3_1_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The level's chains take the scan_in bits from 0 up that reach no cell yet: 28 in the partition, and 24
# at the top, whose higher bits feed the partitions' chains.
set chain_count 0
while {1} {
  set term [$block findBTerm "scan_in\[$chain_count\]"]
  if {$term eq "NULL" || ([$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 0)} {
    break
  }
  incr chain_count
}
set chain_limit 400

# CLOCK TREES
# A flop's tree is the clock source behind its clock gates and buffers: a port or a clock mux output.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# A flop's gate is the nearest clock gate above it, or none.
proc clock_gate {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# ORDER
# Within a tree the flops behind one clock gate follow each other, so that a shift path joins two
# leaves of the same gated branch and sees little skew. Within a gate the flops run in a serpentine
# over bands 5.4 um high, so that neighbours on a chain are neighbours on the die. Trees and gates
# follow each other in name order. lsort is stable, so the last sort is the first key.
set band [expr {5.4 * $dbu}]
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend trees [clock_root $clock_net] [list $row $key [$inst getName] $inst [clock_gate $clock_net]]
}
set order {}
foreach root [lsort [dict keys $trees]] {
  set flops [lsort -index 2 [dict get $trees $root]]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set flops [lsort -index 4 $flops]
  foreach entry $flops {
    lappend order [list $root [lindex $entry 3]]
  }
}
set total [llength $order]
set chain_length [expr {int(ceil(double($total) / $chain_count))}]
if {$chain_length > $chain_limit} {
  error "$total scan flops need chains of $chain_length, over $chain_limit"
}

# STITCH
# SDFH has only QN, so each flop passes the inverse of what it holds and every chain inverts once per
# flop. A lockup latch, open while its clock is low, holds the last bit of one tree for the next.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set tie_nets {}
set report [open $level_dir/scan_chains.txt w]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "No scan_in or scan_out port for chain $chain"
  }
  set net [$scan_in getNet]
  set previous_root ""
  set previous_inst NULL
  set lines {}
  set flops 0
  foreach member $members {
    lassign $member root inst
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$latch_count]
      incr latch_count
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [output_net $latch Q]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "  latch [$latch getName] $previous_root"
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    lappend lines "  flop [$inst getName] $root"
    incr flops
    set previous_root $root
    set previous_inst $inst
  }
  lappend tie_nets [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  set inversion [expr {$flops % 2 ? "inverted" : "true"}]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops output $inversion"
  puts $report [join $lines \n]
}
close $report

# The tie cell that held scan_out low goes when nothing else reads it.
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set readers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

puts "Stitched $total scan flops into $chain_count chains of at most $chain_length, with $latch_count lockup latches"
write_stage 3_2_stitch
