source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $level_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# OUTLINE
# The partitions fix the die's width. Each stands 5 um inside its corner of the die, the two of an edge
# 8 um apart. The band between the partition rows holds the bank rows, each 11 um from its partitions,
# with an 18 um band between them for the write crossbar and arbiter. Over a bank only M6 runs east to
# west, and with 6 um strips beside the partitions global routing overflowed by 16,700 over the banks
# and in the strips. With a 12 um write band the detailed route stuck where the band passes the
# corners of banks 1 and 4: 89% of its violations after six passes lay there, among the crossbar's
# select gates, and global routing overflowed by 112 in the same place. The 18 um band left 4.
lassign [master_size xch_link] link_width link_height
lassign [master_size fakeregfile_128x64] bank_macro_width bank_macro_height
lassign [master_size fakeram_256x64] schedule_width schedule_height
lassign [master_size fakeram_256x128] mask_width mask_height

set inset 5.0
set link_gap 8.0
set row_gap 11.0
set write_band 18.0
set band [expr {2 * $row_gap + 2 * $bank_macro_height + $write_band}]
if {$band < $mask_height + 2.0} {
  set band [expr {$mask_height + 2.0}]
}
set die_width [expr {0.432 * ceil((2 * $inset + 2 * $link_width + $link_gap) / 0.432)}]
set die_height [expr {2.16 * ceil((2 * $inset + 2 * $link_height + $band) / 2.16)}]
puts [format "Outline: die %.3f x %.3f um, partitions %.3f x %.3f um, band %.1f um" \
  $die_width $die_height $link_width $link_height $band]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# Origins step by 0.432 um, so that the partitions' M5 pins fall on the top's tracks. The south
# copies are mirrored about the x axis, which keeps the PHY edge outward.
set west_x [snap $inset 0.432]
set east_x [snap [expr {$die_width - $inset - $link_width}] 0.432]
set north_y [snap [expr {$die_height - $inset - $link_height}] 0.54]
set south_y [snap $inset 0.54]
set partitions [dict create \
  u_link_xn [list $west_x $north_y R0] \
  u_link_xp [list $east_x $north_y R0] \
  u_link_yn [list $west_x $south_y MX] \
  u_link_yp [list $east_x $south_y MX]]
dict for {name place} $partitions {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set band_low [expr {$south_y + $link_height}]
set band_high $north_y
set band_middle [expr {($band_low + $band_high) / 2}]

# MACROS
# Banks stand in two rows of three between the local port logic in the west and the schedule column
# in the east. The two macros of a bank face each other across a channel that holds the bank's
# registers: the low half mirrored on the west, the high half upright on the east. The rows are
# staggered, so that a north-south line crosses at most one bank. The macros block M2 to M4, and where
# two banks stand in one column the words that cross the band from east to west have only M6. With 8 um
# channels the staggered banks still shared 3 um wide columns, and global routing overflowed by 19,000
# there. The channels are 6 um, so that every bank has columns of its own.
set halo 1.0
set bank_channel 6.0
set west_zone 16.0
set east_zone 10.0
set column_channel 8.0
set mask_gap 6.0
set column_width [expr {$schedule_width + $column_channel + $mask_width}]
set column_x [snap [expr {$die_width - $east_zone - $column_width}] 0.432]

# Rows in a gap narrower than the M5 strap pitch reach the grid only if a VSS and VDD strap pair lies
# inside them, so each bank is moved by whole steps of 0.432 um until its channel holds one. The pair
# is the one that pdn_top.tcl draws: VSS centred 0.3 um from the core edge, VDD 0.192 um east of it,
# 0.12 um wide, every 5.4 um.
set strap_low [expr {0.432 + 0.3 - 0.06}]
set strap_high [expr {$strap_low + 0.192 + 0.12}]
proc rows_reach_grid {low high} {
  set low [expr {$low + 0.06}]
  set high [expr {$high - 0.06}]
  if {$high - $low < 0.3} {
    return 1
  }
  set first [expr {int(floor(($low - $::strap_low) / 5.4))}]
  for {set k $first} {$k <= $first + 2} {incr k} {
    if {$::strap_low + 5.4 * $k >= $low && $::strap_high + 5.4 * $k <= $high} {
      return 1
    }
  }
  return 0
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    regexp {^(.*)\.u_ram_(low|high)\.u_macro$} [$inst getName] -> bank half
    dict set banks $bank $half [$inst getName]
  }
}
set bank_names [lsort -dictionary [dict keys $banks]]
if {[llength $bank_names] != 6} {
  error "Expected 6 banks, found [llength $bank_names]: $bank_names"
}
set bank_width [expr {2 * $bank_macro_width + $bank_channel}]
set bank_limit [expr {$column_x - $mask_gap}]
set bank_step [expr {($bank_limit - $west_zone - $bank_width) / 5.0}]
set row_y [list \
  [snap [expr {$band_high - $row_gap - $bank_macro_height}] 0.27] \
  [snap [expr {$band_low + $row_gap}] 0.27]]

# SLOTS
# Slot 2 * (bank % 3) + row from the west, banks 0 to 2 in the north row and 3 to 5 in the south row,
# as the read crossbar groups them. Each slot starts clear of the one before it.
set previous_end -1.0
for {set slot 0} {$slot < 6} {incr slot} {
  set index [expr {($slot % 2) * 3 + $slot / 2}]
  set nominal [expr {$west_zone + $slot * $bank_step}]
  set x ""
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {[snap $nominal 0.432] + 0.432 * $offset}]
    set high_x [snap [expr {$candidate + $bank_macro_width + $bank_channel}] 0.432]
    set end [expr {$high_x + $bank_macro_width}]
    if {$candidate < $west_zone - 0.001 || $end > $bank_limit + 0.001} continue
    if {$candidate < $previous_end + 0.432 - 0.001} continue
    if {![rows_reach_grid [expr {$candidate + $bank_macro_width + $halo}] [expr {$high_x - $halo}]]} continue
    if {$slot == 5 && ![rows_reach_grid [expr {$end + $halo}] [expr {$column_x - $halo}]]} continue
    set x $candidate
    break
  }
  if {$x eq ""} {
    error [format "No place for bank %d in slot %d near %.3f um" $index $slot $nominal]
  }
  set previous_end $end
  set bank [lindex $bank_names $index]
  set y [lindex $row_y [expr {$slot % 2}]]
  place_macro -macro_name [dict get $banks $bank low] -location [list $x $y] -orientation MY
  place_macro -macro_name [dict get $banks $bank high] -location [list $high_x $y] -orientation R0
  puts [format "Bank %d: slot %d, x %.3f to %.3f um" $index $slot $x $end]
}

# The mask stands first with its pins west, toward the banks, and the two schedules one above the
# other east of it, also with their pins west. Only the schedule words then cross a macro, the mask,
# where before both kinds of word crossed the schedules.
set schedules {}
set mask ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend schedules [$inst getName]}
    fakeram_256x128 {set mask [$inst getName]}
  }
}
set schedules [lsort $schedules]
set column_low [snap [expr {$band_middle - $mask_height / 2}] 0.27]
place_macro -macro_name $mask -orientation R0 -location [list $column_x $column_low]
# The two schedules keep a gap of four rows between them, inside their halos. Abutted, the upper one's
# lowest pin (rd_out[0], an M4 shape 48 nm above its bottom edge) stood 48 nm from the lower one's
# obstruction, a spacing marker that no route could clear (runs/top_route_09.rst).
set schedule_gap 1.08
foreach schedule $schedules offset {1 0} {
  place_macro -macro_name $schedule -orientation R0 \
    -location [list [snap [expr {$column_x + $mask_width + $column_channel}] 0.432] \
      [expr {$column_low + $offset * ($schedule_height + $schedule_gap) - $schedule_gap / 2}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne "xch_link"} {
      set halo_dbu [expr {round($halo * $dbu)}]
      odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
  }
}

# PINS
# Each PHY port stands on the die edge straight out from its partition pin.
proc place_port {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

set link_master [$db findMaster xch_link]
dict for {name place} $partitions {
  lassign $place x y orientation
  set prefix [string range $name 7 end]_
  set port_y [expr {$orientation eq "R0" ? $die_height - 0.096 : 0.096}]
  foreach mterm [$link_master getMTerms] {
    set pin [$mterm getName]
    if {![regexp {^(tx|rx)_} $pin]} {
      continue
    }
    set box [$mterm getBBox]
    set pin_x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_port $prefix$pin M5 [expr {0.012 + [snap [expr {$pin_x - 0.012}] 0.048]}] $port_y
  }
}

# West and east edges take their ports on M4 tracks over the band, evenly spread.
proc place_side_pins {pins side low high} {
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set x [expr {$side eq "west" ? 0.096 : $::die_width - 0.096}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {0.012 + [snap [expr {$high - ($i + 0.5) * $step - 0.012}] 0.048]}]
    place_port [lindex $pins $i] M4 $x $y
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The scan pins of the west partitions (xn, bits 52 to 79, and yn, bits 108 to 135) are on the west edge,
# so that their chains do not cross the band.
proc scan_bits {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set west_scan [concat [scan_bits scan_in 52 79] [scan_bits scan_out 52 79] [scan_bits scan_in 108 135] \
  [scan_bits scan_out 108 135]]
set east_scan [concat [scan_bits scan_in 0 51] [scan_bits scan_out 0 51] [scan_bits scan_in 80 107] \
  [scan_bits scan_out 80 107]]
set west_pins [concat [lrange $west_scan 0 55] loc_tx_valid [bus loc_tx_data 128] loc_tx_credit core_clk \
  core_rst_n loc_rx_credit loc_rx_valid [bus loc_rx_data 128] [lrange $west_scan 56 end]]
set east_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr apb_irq \
  scan_clk scan_en test_mode $east_scan]
place_side_pins $west_pins west [expr {$band_low + 1.0}] [expr {$band_high - 1.0}]
place_side_pins $east_pins east [expr {$band_low + 1.0}] [expr {$band_high - 1.0}]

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
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# STRIPS
# Beside the partitions, the 8 um channel between the two of a row and the 5 um strips at the die's
# west and east edges hold no cells, from the band to the die's edge. Over a partition no horizontal
# layer is free (M6 is the partition's and M8 carries power), so a cell there is reached only around
# the partition: with a lower density target the placer put a scan flop of u_credit in the east strip
# beside u_link_xp and its chain neighbour in the channel, and global routing took their net straight
# over the partition (174 of its 184 overflows). The strips above and below the partitions stay free
# for the port buffers.
set strips {}
foreach {low high} [list $band_high $die_height 0 $band_low] {
  lappend strips [list 0 $low $west_x $high]
  lappend strips [list [expr {$west_x + $link_width}] $low $east_x $high]
  lappend strips [list [expr {$east_x + $link_width}] $low $die_width $high]
}
foreach strip $strips {
  lassign $strip x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
# The taps and end caps in the strips serve no cell and would stand in blocked sites, which the
# legalizer's check fails; they are taken out.
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {[$box xMax] > round($x1 * $dbu) && [$box xMin] < round($x2 * $dbu) &&
        [$box yMax] > round($y1 * $dbu) && [$box yMin] < round($y2 * $dbu)} {
      odb::dbInst_destroy $inst
      incr removed_taps
      break
    }
  }
}
puts "strips: [llength $strips] placement blockages beside the partitions, $removed_taps taps taken out"

# WRITE BAND
# The top's cells take 29% of the core outside the macros, yet at a density target of 0.60 the placer
# packed the write crossbar into the write band between the corners of banks 1 and 4, where the
# detailed route left its violations among the crossbar's seven-pin gates. The band west of the mask
# column is a partial blockage that holds cells to 45% of its area, so that the crossbar spreads.
# The strips between the partitions and the north and south edges carry the PHY ports, whose buffers
# the placement stage puts beside them. Global placement alone is kept out of them by partial
# blockages of 1%, taken out with the band's: before that, it put the sequencer's ready flops in the
# strip above u_link_xp, and the repair's wire buffers from there to the band crossed the partition on
# M3 (148 of the global route's 160 overflows).
create_blockage -region [list 0 [expr {$north_y + $link_height}] $die_width $die_height] -max_density 1
create_blockage -region [list 0 0 $die_width $south_y] -max_density 1

set write_low [expr {[lindex $row_y 1] + $bank_macro_height}]
set write_high [lindex $row_y 0]
create_blockage -region [list 0 $write_low $column_x $write_high] -max_density 45
puts [format "write band: %.3f to %.3f um, cells at most 45%% west of x = %.3f um" $write_low $write_high $column_x]

write_stage 2_1_floorplan
