set mode r1
if {[info exists ::env(XCH_MODE)]} {
  set mode $::env(XCH_MODE)
}

# CLOCKS
# The PHY clocks run in every mode. In shift they reach only the rate muxes' select synchronizers.
create_clock -name tx_clk_r1 -period 941 [get_ports tx_clk_r1]
create_clock -name tx_clk_r2 -period 1882 [get_ports tx_clk_r2]
create_clock -name rx_clk_r1 -period 941 [get_ports rx_clk_r1]
create_clock -name rx_clk_r2 -period 1882 [get_ports rx_clk_r2]
set_clock_uncertainty -setup 28 [get_clocks {tx_clk_r1 rx_clk_r1}]
set_clock_uncertainty -setup 56 [get_clocks {tx_clk_r2 rx_clk_r2}]
if {$mode eq "shift"} {
  # The top's test mux puts scan_clk on the core_clk pin in shift, so both pins carry the one clock.
  create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
} else {
  create_clock -name core_clk -period 941 [get_ports core_clk]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 28 [get_clocks core_clk]
}
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
# Mode all holds nothing, so that the timing views that the top reads in every mode keep every clock's arcs.
if {$mode eq "shift"} {
  # Shift runs every scan flop on scan_clk with the chains selected
  set_case_analysis 1 [get_ports test_mode]
  # Shift selects the scan input of every scan flop
  set_case_analysis 1 [get_ports scan_en]
  # Every clock gate's test enable is held at 1 in shift, and the flow's OpenSTA passes no rising edge
  # through a clock gate with an input held at 1. In the flow the pins are set to don't-care, so that the
  # gated registers are timed and count toward the mean clock arrival that the port delays refer to.
  # Sign-off times those registers with the pins held, and there a don't-care pin driven from test_mode
  # would be a check without a launching clock.
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*" *] -filter "lib_pin_name == SE"]
  }
} elseif {$mode ne "all"} {
  # Functional modes run the link clocks through the rate muxes
  set_case_analysis 0 [get_ports test_mode]
  # Functional modes capture the data input of every scan flop
  set_case_analysis 0 [get_ports scan_en]
}
# The enable of the mode's own rate input stays free, so that the clock gating check at its NAND times
# the select flop's falling-edge launch against the input clock (setup to the next rising edge, hold
# after the falling edge). That relation keeps the mux free of glitches at a switch, and the clock tree
# sets it.
if {$mode eq "r1"} {
  # The R2 input of each rate mux is stopped in r1
  set_case_analysis 0 [get_pins {u_tx_mux?u_nand_r2/B u_rx_mux?u_nand_r2/B}]
}
if {$mode eq "r2"} {
  # The R1 input of each rate mux is stopped in r2
  set_case_analysis 0 [get_pins {u_tx_mux?u_nand_r1/B u_rx_mux?u_nand_r1/B}]
}

# DRIVERS AND LOADS
# Timing views are written without input drivers, which the top already times as its own cells.
if {$mode ne "all" && ![info exists ::env(XCH_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# PHY TX AND RX
set phy_outputs [get_ports {tx_lane_data[*] tx_lane_ctl[*]}]
set phy_inputs [get_ports {rx_lane_data[*] rx_lane_ctl[*]}]
if {$mode eq "r1" || $mode eq "all"} {
  set tx_clock [at_mean_arrival tx_clk_r1]
  set rx_clock [at_mean_arrival rx_clk_r1]
  set phy_budget 330
} elseif {$mode eq "r2"} {
  set tx_clock [at_mean_arrival tx_clk_r2]
  set rx_clock [at_mean_arrival rx_clk_r2]
  set phy_budget 660
} else {
  set tx_clock [at_mean_arrival scan_clk]
  set rx_clock $tx_clock
  set phy_budget 2000
}
set_output_delay {*}$tx_clock -max $phy_budget $phy_outputs
set_output_delay {*}$tx_clock -min 0 $phy_outputs
set_input_delay {*}$rx_clock -max $phy_budget $phy_inputs
set_input_delay {*}$rx_clock -min 0 $phy_inputs

# CORE SIDE
set core_inputs [get_ports {core_tx_valid core_tx_data[*] core_tx_last core_rx_credit cfg_*}]
set core_outputs [get_ports {core_tx_credit core_rx_avail core_rx_valid core_rx_data[*] core_rx_last sts_*}]
if {$mode eq "shift"} {
  set core_clock [at_mean_arrival scan_clk]
  set core_budget 2000
} else {
  set core_clock [at_mean_arrival core_clk]
  set core_budget 470
}
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RESETS
# Each reset pin is asserted asynchronously and released through a reset synchronizer in every domain.
set_max_delay -ignore_clock_latency 941 -from [get_ports {core_rst_n tx_rst_n rx_rst_n}]
# Reset release is retimed by the synchronizers, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n}]

# TEST
if {$mode eq "shift"} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 2000 [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_clock -max 2000 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]
} else {
  # scan_in is static in the functional modes and reaches only scan inputs that scan_en deselects.
  set_max_delay -ignore_clock_latency 941 -from [get_ports {scan_in[*]}]
  # A static scan_in has no hold relation to the functional clocks.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # scan_out carries no data in the functional modes, and the bound keeps the chain ends short.
  set_max_delay -ignore_clock_latency 941 -to [get_ports {scan_out[*]}]
  # scan_out is read by no functional register.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# CROSSINGS
if {$mode eq "shift"} {
  # The TX and RX rate registers run on scan_clk in shift and feed the rate muxes' select synchronizers.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks scan_clk] -to [get_clocks {tx_clk_r1 tx_clk_r2 rx_clk_r1 rx_clk_r2}]
  # Rate select paths end in synchronizers.
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {tx_clk_r1 tx_clk_r2 rx_clk_r1 rx_clk_r2}]
} else {
  # Core to link: Gray write pointer, FIFO words read under the synchronized pointer, configuration and reset handshake.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks {tx_clk_r1 tx_clk_r2 rx_clk_r1 rx_clk_r2}]
  # Core to link paths end in synchronizers or are read under a synchronized pointer.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {tx_clk_r1 tx_clk_r2 rx_clk_r1 rx_clk_r2}]
  # Link to core: Gray pointers, RX FIFO entries read under the synchronized pointer, status and reset handshake.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks {tx_clk_r1 tx_clk_r2 rx_clk_r1 rx_clk_r2}] -to [get_clocks core_clk]
  # Link to core paths end in synchronizers or are read under a synchronized pointer.
  set_false_path -hold -from [get_clocks {tx_clk_r1 tx_clk_r2 rx_clk_r1 rx_clk_r2}] -to [get_clocks core_clk]
  # TX to RX: reset release handshake between the two link domains.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks {tx_clk_r1 tx_clk_r2}] -to [get_clocks {rx_clk_r1 rx_clk_r2}]
  # TX to RX paths end in synchronizers.
  set_false_path -hold -from [get_clocks {tx_clk_r1 tx_clk_r2}] -to [get_clocks {rx_clk_r1 rx_clk_r2}]
  # RX to TX: reset release handshake between the two link domains.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks {rx_clk_r1 rx_clk_r2}] -to [get_clocks {tx_clk_r1 tx_clk_r2}]
  # RX to TX paths end in synchronizers.
  set_false_path -hold -from [get_clocks {rx_clk_r1 rx_clk_r2}] -to [get_clocks {tx_clk_r1 tx_clk_r2}]
}
# Rate mux handshake: each input's enable is synchronized on the falling edge of the other input.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tx_clk_r1] -to [get_clocks tx_clk_r2]
# Rate mux handshake into falling-edge synchronizers.
set_false_path -hold -from [get_clocks tx_clk_r1] -to [get_clocks tx_clk_r2]
# Rate mux handshake: each input's enable is synchronized on the falling edge of the other input.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tx_clk_r2] -to [get_clocks tx_clk_r1]
# Rate mux handshake into falling-edge synchronizers.
set_false_path -hold -from [get_clocks tx_clk_r2] -to [get_clocks tx_clk_r1]
# Rate mux handshake: each input's enable is synchronized on the falling edge of the other input.
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_clk_r1] -to [get_clocks rx_clk_r2]
# Rate mux handshake into falling-edge synchronizers.
set_false_path -hold -from [get_clocks rx_clk_r1] -to [get_clocks rx_clk_r2]
# Rate mux handshake: each input's enable is synchronized on the falling edge of the other input.
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_clk_r2] -to [get_clocks rx_clk_r1]
# Rate mux handshake into falling-edge synchronizers.
set_false_path -hold -from [get_clocks rx_clk_r2] -to [get_clocks rx_clk_r1]
