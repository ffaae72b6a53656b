Partition: clock gates timed in shift, sign-off passes, rate mux at the switch
============================================================================

The sign-off run of link_route_03.rst failed only in shift hold, -66.0 ps at SS from scan_in[17] to
u_rx_fifo.g_entry[0].entry[66]. The shift ECO had read that path at +29 ps or not at all. In shift
every clock gate's SE pin is held at 1 by test_mode or scan_en, and the flow's OpenSTA passes no
rising edge through a clock gate with an input held at 1, so most of the FIFO entries were untimed
in the flow. They also dropped out of the mean clock arrival that the port budgets count from, which
moved the scan inputs' reference register from u_framer.frame_phase[3] (sign-off) to
u_framer.ready_sent[0], 27 ps later. With the SE pins set to don't-care, a session on the same
database read -66.0 ps and chose the same register as sign-off.

The shift ECO then found 364 endpoints under its 10 ps margin at SS and FF and added 183 hold
buffers::

    0     | -72.8 ps | 364 endpoints
    final | +10.0 ps | 183 hold buffers, 0 routing violations

The next sign-off failed only in 'constrained': in sign-off, which times gated registers itself,
the don't-care SE pin of u_rx_align's gate, driven from test_mode, was an endpoint without a
launching clock. The SDC now sets the don't-care only outside sign-off. The flow's results did not
change (the views came out identical), and the run passed::

    SIGNOFF PASS xch_link: 26 passed
    setup_slack_ns 0.025605, hold_slack_ns 0.008403 (runs/signoff.csv)

Rate-switch check on the routed netlist
---------------------------------------

The rate-switch run with SDF first lost flits, because Icarus read the SDF's ps values as ns, the
unit of the cell models, and no clock edge crossed the tree. With the delays converted and the
insertion delays taken from the layout (core_clk 185.7 ps, TX link 133.6 ps at SS), no flit was
lost, duplicated or corrupted (seeds 1 and 2: 322 and 358 flits), but the check failed on pulses:

- Both rate muxes glitch at each switch: 38.9 ps at TX and 77.7 ps at RX from R1 to R2, 420.4 and
  383.9 ps back to R1. The tree builder had put 29 and 39 delay buffers ahead of the R1 select
  flops to balance them against the tree behind the mux, so their falling edge came about 400 ps
  late and the select changed just after the next rising edge. STA does not see it, since the
  SDC holds the select in r1.
- The steady R1 high pulse is 469.2 ps in simulation (467.5 ps at TX in STA with net delays)
  against 470.6 ps. With 50% inputs any duty distortion puts one phase under the limit.

The tree stage now takes the delay buffers off the select flops' clocks (51 removed). On the tree
database the R1 enable flop's falling edge arrives 77 ps after the pin's. The routed partition with
this change was started at the end of the session; its sign-off and the rate-switch run on it were
not run. The net delays are left out of the Icarus run (the largest is 47.3 ps).
