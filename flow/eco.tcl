source flow/platform.tcl

read_db $level_dir/$::env(ECO_SOURCE).odb
set corners $::env(ECO_CORNERS)
read_libraries $corners
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LEGALIZATION
# A level may pad the masters that PLACE_PADDING names by one site on each side in every legalization,
# for pin access on M2 (the top's write crossbar gates), and widen how far a cell may move
# (PLACE_MAX_DISPLACEMENT, x and y in um): the top's strips beside the partitions are blocked, and a
# buffer that repair puts over a partition or in a strip is up to 45 um from a legal row.
if {[info exists ::env(PLACE_PADDING)]} {
  set_placement_padding -masters $::env(PLACE_PADDING) -left 1 -right 1
}
set legalize_args {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
  set legalize_args [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}

# PARASITICS
# Those of the routed wires, extracted in a session of their own, for each corner.
set spef $level_dir/$::env(ECO_SOURCE).spef
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
  }
} else {
  read_spef $spef
}
# The constraints come after the parasitics, as at sign-off, since the port delays count from the
# registers' mean clock arrival as the extracted wires give it. Read before them, the scan inputs'
# hold came out 16 ps better than sign-off's.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP GUARD
# The shift ECO times only the shift clocks, so it can put hold buffers on a node that a functional
# path shares (it cost the partition 74 ps of r1 setup at SS). The functional ECO lists the nets of
# its paths with little setup slack, and the shift ECO leaves those nets alone.
if {[info exists ::env(ECO_GUARD_WRITE)]} {
  set guard_nets [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_GUARD_SLACK) \
    -group_path_count 1000000 -endpoint_path_count 4]
  # Only the nets that gates drive: a register's output may still be split for its scan load.
  foreach path $paths {
    foreach pin [lrange [[$path path] pins] 2 end] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      dict set guard_nets [get_full_name [$pin net]] 1
    }
  }
  file mkdir [file dirname $::env(ECO_GUARD_WRITE)]
  set channel [open $::env(ECO_GUARD_WRITE) w]
  puts $channel [join [lsort [dict keys $guard_nets]] \n]
  close $channel
  puts "eco: [llength $paths] paths under $::env(ECO_GUARD_SLACK) ps, [dict size $guard_nets] nets guarded"
}
if {[info exists ::env(ECO_GUARD_READ)]} {
  set channel [open $::env(ECO_GUARD_READ)]
  set guard_names [split [string trim [read $channel]] \n]
  close $channel
  set guard_nets [get_nets -quiet $guard_names]
  if {[llength $guard_nets] != [llength $guard_names]} {
    error "eco: [llength $guard_names] guarded nets listed, [llength $guard_nets] found"
  }
  set_dont_touch $guard_nets
  puts "eco: [llength $guard_nets] nets guarded"
}

# Each net's pins before the repair, to find the nets that it changes
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set locked {}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# HOLD
# Only delay cells and buffers are added, and only new cells are placed. A level's shift ECO takes
# the smallest delay cell alone, since its misses are a few picoseconds and an HB4 costs about 100 ps
# at SS on a path that the functional mode may share.
set hold_cells {}
foreach size $::env(ECO_HOLD_CELLS) {
  lappend hold_cells */HB${size}xp67_ASAP7_75t_*
}
set full_route [info exists ::env(ECO_GLOBAL_ROUTE_FULL)]
if {!$full_route} {
  global_route -start_incremental
}

# LEVEL STEPS
# A level may add repairs of its own before the hold repair (ECO_BEFORE_HOLD) and after it, ahead of
# the legalization (ECO_AFTER_HOLD): each lists scripts, sourced here in this script's scope. The top's
# r1 ECO moves or splits the clock leaves far from their registers (flow/eco_clock_leaves.tcl) and
# repairs its test select nets (flow/eco_test_select.tcl), and its last ECO repairs slew and
# capacitance on the extracted wires of every net (flow/eco_design.tcl).
proc level_steps {name} {
  if {[info exists ::env($name)]} {
    foreach script $::env($name) {
      puts "eco: $name: $script"
      uplevel #0 [list source $script]
    }
  }
}
level_steps ECO_BEFORE_HOLD
# SHIFT CLOCK OF A SECOND DOMAIN
# In shift, scan_clk reaches the top's APB registers through the APB test mux and a short tree (about
# 200 ps at SS), and the core registers through the core test mux and the gated tree (about 450 ps).
# The APB to core crossings then miss hold by up to 230 ps in shift, and the hold buffers that repaired
# them sat on paths that r1 times by set_max_delay: r1 setup fell to -188 ps on 694 endpoints at SS.
# ECO_SHIFT_ALIGN names a test mux output net and the mux output net of the reference tree. The mux's
# scan_clk leg alone (its B input, live only with test_mode at 1) gets a chain of buffers, so that its
# registers' mean arrival in shift meets the reference tree's.
proc mux_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no clock arrival at [llength $pins] register pins"
  }
  return [expr {$sum / $count}]
}
if {[info exists ::env(ECO_SHIFT_ALIGN)]} {
  lassign $::env(ECO_SHIFT_ALIGN) mux_net_name reference_net_name
  set mux_net [$block findNet $mux_net_name]
  set reference_net [$block findNet $reference_net_name]
  if {$mux_net eq "NULL" || $reference_net eq "NULL"} {
    error "eco: no net $mux_net_name or $reference_net_name to align in shift"
  }
  set mux [[$mux_net getFirstOutput] getInst]
  set leg [$mux findITerm B]
  if {$leg eq "NULL" || [$leg getNet] eq "NULL"} {
    error "eco: [$mux getName] has no B input to delay"
  }
  set mux_pins [mux_registers $mux_net]
  set reference_pins [mux_registers $reference_net]
  source flow/macro_clock.tcl
  set ::trim_prefix clock_shift_eco
  set chain {}
  for {set round 0} {$round <= 3} {incr round} {
    set need [expr {[mean_arrival $reference_pins] - [mean_arrival $mux_pins]}]
    puts [format "eco: shift clock round %d: %d registers behind %s, %.1f ps before the %d behind %s" $round \
      [llength $mux_pins] [$mux getName] $need [llength $reference_pins] [[[$reference_net getFirstOutput] getInst] getName]]
    if {$round == 3} {
      break
    }
    set chain [retime_load $leg $chain $need [$mux getLocation]]
  }
  puts "eco: [llength $chain] buffers on the scan_clk leg of [$mux getName]"
}

# SETUP
# The routed top's r1 setup missed by up to 30 ps at SS on short register paths that the global route
# estimate had met (g_bank[5].u_bank.write_data_q[29], u_mask.issue_addr). A level that sets
# ECO_SETUP_MARGIN repairs them on the extracted wires by sizing and pin swaps alone, ahead of the hold
# repair, so that no new wire is needed; the resized cells are legalized and routed again below.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
  report_worst_slack -max -digits 1
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
set_dont_use $dont_use_cells
level_steps ECO_AFTER_HOLD
if {[info exists guard_nets] && [info exists ::env(ECO_GUARD_READ)]} {
  unset_dont_touch $guard_nets
}
# A cell that the repair resized keeps its origin and may now overlap a neighbour, so it is legalized
# with the new cells.
set resized 0
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized resized cells to legalize"
detailed_placement {*}$legalize_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net whose pins the repair changed are taken off, and the router routes them again.
# Incremental global routing also routes again the nets of every cell that was resized or moved; with a
# full global route their wires are taken off here, or they end short of the new pins (DRT-0206).
set moved_nets [dict create]
if {$full_route} {
  foreach inst $locked {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq [dict get $masters $name]
        && [list {*}[$inst getLocation] [$inst getOrient]] eq [dict get $places $name]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set moved_nets [$net getName] 1
      }
    }
  }
  puts "eco: [dict size $moved_nets] nets of resized or moved cells"
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]
      || [dict exists $moved_nets $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
set top_layer $::env(TOP_LAYER)
if {$full_route} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  # Incremental global routing takes the first route's guides as demand. In the top's full strips
  # below the partitions it sent 22 repaired nets of about 60 um around a partition (370 um guides,
  # routes up to 840 um, 1.3 ns of setup). The whole design is routed globally again instead, with
  # the global route stage's margins, and every net that keeps its wires gets its own guides back.
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
  }
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_global_routing_layer_adjustment M3 0.10
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M5 0.10
  if {[info exists ::env(GRT_ADJUST)]} {
    foreach {layer value} $::env(GRT_ADJUST) {
      set_global_routing_layer_adjustment $layer $value
    }
  }
  global_route -congestion_iterations 10 -allow_congestion
  set restored 0
  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach kept $guides {
      lassign $kept layer via_layer x0 y0 x1 y1 congested jumper to_term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    incr restored
  }
  puts "eco: global route of the whole design, guides of $restored routed nets kept"
} else {
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}
# Detailed routing, with its resumed attempts in fresh sessions, and the stage's database
source flow/eco_route.tcl
