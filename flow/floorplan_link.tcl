source flow/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries SS
read_verilog $level_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized for the netlist after the scan swap: each DFFHQN counts as its SDFH twin.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization 0.58
set aspect 1.2                    ;# width along the die edge over depth
set core_area [expr {$cell_area / $utilization}]

# Width steps of 0.432 um keep the sites and the M5 tracks in step, and height steps of 2.16 um the rows
# and the M4 tracks, so that every copy lands its pins on the top's tracks.
set margin_x 0.432
set margin_y 0.54
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]
set die_width [expr {0.432 * ceil(($core_width + 2 * $margin_x) / 0.432)}]
set die_height [expr {2.16 * ceil(($core_height + 2 * $margin_y) / 2.16)}]
puts [format "Outline: cells %.1f um2 with scan, die %.3f x %.3f um" $cell_area $die_width $die_height]

# A fixed outline keeps the top's floorplan valid across a small netlist change. It must stay on the
# same steps and within the utilization target.
if {[info exists ::env(LINK_OUTLINE)] && $::env(LINK_OUTLINE) ne ""} {
  lassign $::env(LINK_OUTLINE) die_width die_height
  foreach {size step} [list $die_width 0.432 $die_height 2.16] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "LINK_OUTLINE $::env(LINK_OUTLINE) is off the $step um step"
    }
  }
  set utilization [expr {$cell_area / (($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y))}]
  puts [format "Outline: fixed at %.3f x %.3f um, cells at %.1f%% of the core" $die_width $die_height [expr {100 * $utilization}]]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# PINS
# Pins stand on the die edge on M5 (north and south edges), evenly over a span, on the M5 track grid.
proc place_edge_pins {pins edge from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set y [expr {$edge eq "north" ? $::die_height - 0.096 : 0.096}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$from + ($i + 0.5) * $step}]
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name [lindex $pins $i] -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Lane by lane, each lane's control bit ahead of its data bits, with the clocks and reset at the middle.
proc lane_pins {side} {
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend lanes "${side}_lane_ctl\[$lane\]"
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend lanes "${side}_lane_data\[$bit\]"
    }
  }
  set half [expr {[llength $lanes] / 2}]
  return [concat [lrange $lanes 0 [expr {$half - 1}]] \
    [list ${side}_clk_r1 ${side}_clk_r2 ${side}_rst_n] [lrange $lanes $half end]]
}

# North (PHY) edge: TX over the west half, RX over the east half.
set middle [expr {$die_width / 2}]
place_edge_pins [lane_pins tx] north 1.0 [expr {$middle - 1.0}]
place_edge_pins [lane_pins rx] north [expr {$middle + 1.0}] [expr {$die_width - 1.0}]

# South (core) edge: the TX input under the TX half, the RX output under the RX half, and clock,
# configuration, status and scan between them.
set tx_core [concat core_tx_valid core_tx_last [bus core_tx_data 128] core_tx_credit]
set rx_core [concat core_rx_avail core_rx_credit core_rx_valid core_rx_last [bus core_rx_data 128]]
set control [concat [bus scan_in 28] scan_clk scan_en test_mode \
  cfg_rate [bus cfg_ready_phase 8] cfg_ready_valid core_rst_n core_clk \
  sts_port_ready sts_aligned sts_tx_rate sts_rx_rate [bus sts_peer_phase 8] sts_peer_valid \
  [bus sts_drop_count 8] [bus scan_out 28]]
set control_width 26.0
place_edge_pins $tx_core south 1.0 [expr {$middle - $control_width / 2}]
place_edge_pins $control south [expr {$middle - $control_width / 2}] [expr {$middle + $control_width / 2}]
place_edge_pins $rx_core south [expr {$middle + $control_width / 2}] [expr {$die_width - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Pins without a place: $unplaced"
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

write_stage 2_1_floorplan
