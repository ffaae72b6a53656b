set platform_dir $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set links {xp xn yp yn}
suppress_msg 1212

# LIBRARIES
# The cell files of one corner, as flow/platform.tcl reads them, and the macros' typical views
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_cells {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design abaya_xch

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach link $links {
  read_spef -path u_link_$link $::env(LINK_SPEF)
}

# CONSTRAINTS
set ::env(XCH_MODE) $mode
set ::clock_tree_built 1
# Read as sign-off reads them: the flow's own don't-care on the clock gates' held inputs is left out,
# and the gates are found below by their logic value, so that their pins are counted as held and not
# as unconstrained endpoints (in shift the flow's don't-care on the top's 78 test enables had left
# them without a launching clock).
set ::env(SIGNOFF_MODE) 1
read_sdc constraints/abaya_xch.sdc
set_propagated_clock [all_clocks]

# PARTITIONS IN PLACE
# The top's constraints stop the idle PHY clocks at each partition pin, because its timing views
# cannot state the rate muxes. Flat, the pins are opened again and each partition's own case
# analysis picks the rate, so that the muxes' select synchronizers keep their clocks.
set phy_clock_pins {}
foreach link $links {
  foreach side {tx rx} {
    foreach rate {r1 r2} {
      lappend phy_clock_pins u_link_$link/${side}_clk_$rate
    }
  }
}
unset_disable_timing [get_pins $phy_clock_pins]
foreach rate {r1 r2} {
  set mux_inputs [get_pins [list u_link_*/u_tx_mux?u_nand_$rate/B u_link_*/u_rx_mux?u_nand_$rate/B]]
  # The input of the mode keeps its enable free, for the clock gating check at its NAND
  if {$mode ne $rate && $mode ne "shift"} {
    # The rate muxes stop the other input
    set_case_analysis 0 $mux_inputs
  }
}

# Each partition's crossings, as its own constraints bound them, on the top's clock names
foreach link $links {
  set tx_clocks [get_clocks [list ${link}_tx_clk_r1 ${link}_tx_clk_r2]]
  set rx_clocks [get_clocks [list ${link}_rx_clk_r1 ${link}_rx_clk_r2]]
  if {$mode eq "shift"} {
    # Rate registers on scan_clk into the rate muxes' select synchronizers
    set_max_delay -ignore_clock_latency 941 -from [get_clocks scan_clk] -to [concat $tx_clocks $rx_clocks]
    # Rate select paths end in synchronizers.
    set_false_path -hold -from [get_clocks scan_clk] -to [concat $tx_clocks $rx_clocks]
  } else {
    # Core to link: Gray pointers, FIFO words read under a synchronized pointer, configuration, reset handshake
    set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [concat $tx_clocks $rx_clocks]
    # Core to link paths end in synchronizers or are read under a synchronized pointer.
    set_false_path -hold -from [get_clocks core_clk] -to [concat $tx_clocks $rx_clocks]
    # Link to core: Gray pointers, RX FIFO entries read under a synchronized pointer, status, reset handshake
    set_max_delay -ignore_clock_latency 941 -from [concat $tx_clocks $rx_clocks] -to [get_clocks core_clk]
    # Link to core paths end in synchronizers or are read under a synchronized pointer.
    set_false_path -hold -from [concat $tx_clocks $rx_clocks] -to [get_clocks core_clk]
    # TX and RX reset release handshake
    set_max_delay -ignore_clock_latency 941 -from $tx_clocks -to $rx_clocks
    # TX to RX paths end in synchronizers.
    set_false_path -hold -from $tx_clocks -to $rx_clocks
    # RX and TX reset release handshake
    set_max_delay -ignore_clock_latency 941 -from $rx_clocks -to $tx_clocks
    # RX to TX paths end in synchronizers.
    set_false_path -hold -from $rx_clocks -to $tx_clocks
  }
  foreach side {tx rx} {
    set r1 [get_clocks ${link}_${side}_clk_r1]
    set r2 [get_clocks ${link}_${side}_clk_r2]
    # Rate mux handshake: each input's enable is synchronized on the falling edge of the other input.
    set_max_delay -ignore_clock_latency 941 -from $r1 -to $r2
    # Rate mux handshake into falling-edge synchronizers.
    set_false_path -hold -from $r1 -to $r2
    # Rate mux handshake: each input's enable is synchronized on the falling edge of the other input.
    set_max_delay -ignore_clock_latency 941 -from $r2 -to $r1
    # Rate mux handshake into falling-edge synchronizers.
    set_false_path -hold -from $r2 -to $r1
  }
}

# CASE
# A failure case adds its own commands here, after everything it might change has been read, and
# before the proofs below, which must see it. No case changes a clock gate.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

# DATA INPUTS THAT SHIFT DOES NOT CAPTURE
# Shift holds scan_en at 1, so every scan flop (SDFH) takes its scan input. The kit's Liberty states
# the setup and hold checks of its data input only for SE at 0 (their when conditions), and OpenSTA
# times a check whatever its condition: flat, shift then held the functional data of every scan flop
# to hold, across the two clock branches of each partition (-2.6 ps at SS at
# u_link_yp/u_framer.flit_data[70]/D on rel-cfc6b12). A synchronizer's first stage is no scan flop;
# in shift its value is read only by data inputs of scan flops, which shift does not capture, so its
# own data input is not timed either (-27.9 ps at FF at
# u_link_xp/u_rx_fifo.u_sync_read_ptr.sync_stage1[1]/D on rel-cfc6b12, a core to link crossing that
# the functional modes also leave without a hold check). The checks from CLK to D of those cells are
# disabled, each only once its own condition is proved here on this netlist: the scan flop's SE pin
# is at logic 1 under shift's case analysis, and every register or macro input that the first stage
# reaches through combinational cells is the data input of such a scan flop. A cell that fails the
# proof keeps its checks and fails the check. The partitions and the top keep these checks in their
# own flows and sign-off, where they are met. The proof reads logic values before the clock gates'
# held inputs are set to don't-care below, since with those in place each value read takes OpenSTA a
# new propagation of the constants.
set shift_proof_failures {}
set shift_scan_inputs 0
set shift_first_stages 0
proc scan_input_unselected {cell} {
  if {![string match SDFH* [get_property $cell ref_name]]} {
    return 0
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  return [expr {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"}]
}
# 1 when every register or macro input that the output pins of cell reach through combinational cells
# is the data input of a scan flop whose scan input shift selects
proc read_only_by_unselected_inputs {cell} {
  set queue [get_pins -of_objects $cell -filter "direction == output"]
  set seen [dict create]
  set loads 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set load_cell [get_cells -of_objects $load]
        set ref [get_property $load_cell ref_name]
        if {![regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $ref]} {
          # A gate of the logic between the stages (the second stage's reset term): its outputs
          # are followed, up to a bound
          if {[dict size $seen] > 1000} {
            return 0
          }
          lappend queue {*}[get_pins -of_objects $load_cell -filter "direction == output"]
        } elseif {[get_property $load lib_pin_name] eq "D" && [scan_input_unselected $load_cell]} {
          incr loads
        } else {
          return 0
        }
      }
      if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}
if {$mode eq "shift"} {
  set held {}
  set unheld {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
    if {[scan_input_unselected $cell]} {
      lappend held $cell
    } else {
      lappend unheld [get_full_name $cell]
    }
  }
  if {[llength $unheld] > 0} {
    lappend shift_proof_failures "shift: [llength $unheld] scan flops whose SE is not at 1, [lrange $unheld 0 4]"
  }
  set first_stages {}
  set read {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ DFFHQN*" *sync_stage1*] {
    if {[read_only_by_unselected_inputs $cell]} {
      lappend first_stages $cell
    } else {
      lappend read [get_full_name $cell]
    }
  }
  if {[llength $read] > 0} {
    lappend shift_proof_failures "shift: [llength $read] synchronizer first stages read by other than unselected data inputs, [lrange $read 0 4]"
  }
  if {[llength $held] > 0} {
    set_disable_timing -from CLK -to D $held
  }
  if {[llength $first_stages] > 0} {
    set_disable_timing -from CLK -to D $first_stages
  }
  set shift_scan_inputs [llength $held]
  set shift_first_stages [llength $first_stages]
}

# CLOCK GATES HELD OPEN
# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, by a
# tie cell or by case analysis, and would leave the registers behind it untimed: the always-on
# branch in every mode, and each gated branch in shift. Such an input is set to don't-care, which
# lets both edges through. Its own check against a constant then has no data and is not counted
# as an unconstrained endpoint.
set held_gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
      lappend held_gate_pins [get_full_name $pin]
    }
  }
}

# Pin properties such as arrivals are read only after a full timing update, which this forces.
sta::worst_slack -max

# A net without parasitics would be timed as a bare pin load, so each loaded net must come from a
# SPEF. Inputs that drive nothing, such as the APB byte address bits, have no net to annotate.
proc unannotated_nets {scratch} {
  report_parasitic_annotation -report_unannotated > $scratch
  set annotation [exec cat $scratch]
  file delete $scratch
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> listed partial]} {
    error "no parasitic annotation summary"
  }
  set unannotated {}
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {[get_ports -quiet $name] ne ""} {
      set nets [get_nets -quiet $name]
    } else {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads {}
    foreach net $nets {
      if {$net ne "NULL"} {
        lappend loads {*}[get_pins -quiet -of_objects $net]
      }
    }
    if {[llength $loads] > 0} {
      lappend unannotated $name
    }
  }
  return [list $unannotated $partial $annotation]
}

proc flat_inputs {} {
  return [list \
    "netlists  $::env(TOP_NETLIST) $::env(LINK_NETLIST)" \
    "spef      $::env(TOP_SPEF) $::env(LINK_SPEF) (each partition by -path)" \
    "sdc       constraints/abaya_xch.sdc with XCH_MODE=$::mode, the partitions' own exceptions in place" \
    "corner    $::corner"]
}
