set mode r1
if {[info exists ::env(XCH_MODE)]} {
  set mode $::env(XCH_MODE)
}
set links {xp xn yp yn}

# CLOCKS
# The PHY clocks run in every mode. In shift they reach only the rate muxes' select synchronizers inside the partitions.
foreach link $links {
  create_clock -name ${link}_tx_clk_r1 -period 941 [get_ports ${link}_tx_clk_r1]
  create_clock -name ${link}_tx_clk_r2 -period 1882 [get_ports ${link}_tx_clk_r2]
  create_clock -name ${link}_rx_clk_r1 -period 941 [get_ports ${link}_rx_clk_r1]
  create_clock -name ${link}_rx_clk_r2 -period 1882 [get_ports ${link}_rx_clk_r2]
}
set_clock_uncertainty -setup 28 [get_clocks {*_tx_clk_r1 *_rx_clk_r1}]
set_clock_uncertainty -setup 56 [get_clocks {*_tx_clk_r2 *_rx_clk_r2}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
if {$mode ne "shift"} {
  create_clock -name core_clk -period 941 [get_ports core_clk]
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
  set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
}
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
if {$mode eq "shift"} {
  # Shift runs every scan flop on scan_clk through the core clock test mux
  set_case_analysis 1 [get_ports test_mode]
  # Shift selects the scan input of every scan flop
  set_case_analysis 1 [get_ports scan_en]
  # Every clock gate's test enable is held at 1 in shift, and the flow's OpenSTA passes no rising edge
  # through a clock gate with an input held at 1. In the flow the pins are set to don't-care, so that the
  # gated registers are timed and count toward the mean clock arrival that the port delays refer to.
  # Sign-off times those registers with the pins held, and there a don't-care pin driven from scan_en
  # would be a check without a launching clock.
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*" *] -filter "lib_pin_name == SE"]
  }
  # The partitions' link registers run on scan_clk in shift, so their PHY clock pins time nothing.
  set_disable_timing [get_pins {u_link_*/tx_clk_r1 u_link_*/tx_clk_r2 u_link_*/rx_clk_r1 u_link_*/rx_clk_r2}]
} else {
  # Functional modes run core_clk through the test mux
  set_case_analysis 0 [get_ports test_mode]
  # Functional modes capture the data input of every scan flop
  set_case_analysis 0 [get_ports scan_en]
  # The partitions' views hold every mode, and their test clock pin times nothing in r1 and r2.
  set_disable_timing [get_pins {u_link_*/scan_clk}]
}
if {$mode eq "r1"} {
  # Each partition's rate muxes pass only their R1 inputs in r1, which the views cannot state.
  set_disable_timing [get_pins {u_link_*/tx_clk_r2 u_link_*/rx_clk_r2}]
}
if {$mode eq "r2"} {
  # Each partition's rate muxes pass only their R2 inputs in r2, which the views cannot state.
  set_disable_timing [get_pins {u_link_*/tx_clk_r1 u_link_*/rx_clk_r1}]
}

# ALWAYS-ON ROOT GATE
# The always-on root gate has its enable tied high, and the flow's OpenSTA passes no rising edge through
# a clock gate whose enable is held at 1. The pin is set to don't-care in the flow so that the registers
# behind it are timed. Sign-off times through the gate unaided, and there the pin would be an endpoint
# with no constraint.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_logic_dc [get_pins u_gate_on.u_cell/ENA]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128}]
# The SRAM macros have a typical view only, so they carry a wider derate at every corner.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# PHY TX AND RX
foreach link $links {
  set phy_outputs [get_ports [list ${link}_tx_lane_data[*] ${link}_tx_lane_ctl[*]]]
  set phy_inputs [get_ports [list ${link}_rx_lane_data[*] ${link}_rx_lane_ctl[*]]]
  if {$mode eq "r1"} {
    set tx_clock [at_mean_arrival ${link}_tx_clk_r1]
    set rx_clock [at_mean_arrival ${link}_rx_clk_r1]
    set phy_budget 330
  } elseif {$mode eq "r2"} {
    set tx_clock [at_mean_arrival ${link}_tx_clk_r2]
    set rx_clock [at_mean_arrival ${link}_rx_clk_r2]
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
}

# LOCAL PORT
set local_inputs [get_ports {loc_rx_valid loc_rx_data[*] loc_tx_credit}]
set local_outputs [get_ports {loc_rx_credit loc_tx_valid loc_tx_data[*]}]
if {$mode eq "shift"} {
  set core_clock [at_mean_arrival scan_clk]
  set local_budget 2000
} else {
  set core_clock [at_mean_arrival core_clk]
  set local_budget 520
}
set_input_delay {*}$core_clock -max $local_budget $local_inputs
set_input_delay {*}$core_clock -min 0 $local_inputs
set_output_delay {*}$core_clock -max $local_budget $local_outputs
set_output_delay {*}$core_clock -min 0 $local_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
if {$mode eq "shift"} {
  set apb_clock [at_mean_arrival scan_clk]
} else {
  set apb_clock [at_mean_arrival apb_clk]
}
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# RESETS
set reset_ports [get_ports {core_rst_n apb_rst_n *_tx_rst_n *_rx_rst_n}]
# Each reset pin is asserted asynchronously and released through a reset synchronizer in every domain.
set_max_delay -ignore_clock_latency 941 -from $reset_ports
# Reset release is retimed by the synchronizers, so it has no hold relation to any clock.
set_false_path -hold -from $reset_ports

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
if {$mode ne "shift"} {
  # APB to core: request, address and write data, held stable while the synchronized request is out.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # APB to core paths end in synchronizers or are read under the synchronized request.
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # Core to APB: acknowledge, read data and the interrupt level. The read data and error load only when an access
  # completes and have no reset, so they stay stable while the acknowledge is out, also across a core reset.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # Core to APB paths end in synchronizers or are read under the synchronized acknowledge.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
