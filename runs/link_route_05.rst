Partition: rate-mux tree, shift ECO on functional paths
=======================================================

The tree stage now takes the delay buffers off the clocks of the rate muxes' select flops
(link_route_04.rst). The partition was rebuilt from its tree with that change (THREADS=6). It
routed to 0 violations and its ECOs closed their own timing, but sign-off failed r1 setup at SS::

    FAIL  slack  setup/r1/SS: -0.07385 ns, u_tx_fifo.read_ptr[1]$_DFF_P_/QN to
                 u_framer.flit_data[10]$_DFF_P_/D; 3 of 16663 endpoints miss, by 0.0977 ns in all

The failing path ran through two delay cells that the shift ECO had added::

    0.9440 v _32223_/Y (OR3x1_ASAP7_75t_R)
    1.0496 v hold5226/Y (HB4xp67_ASAP7_75t_R)
    1.0827 v _32234_/Y (AO32x1_ASAP7_75t_SL)
    1.1885 v hold5227/Y (HB4xp67_ASAP7_75t_R)

In shift the same cone, launched from a TX FIFO entry, had 6.3 ps of hold slack at FF before that
ECO, under its margin of 10 ps. The shift session times only scan_clk, with a 10 ns period, so
it saw setup slack enough for two HB4 cells of about 105 ps each at SS. In shift at FF the launch
clock of that path arrived at 108.3 ps and the capture clock at 164.5 ps. After the tree change
the shift ECO added 411 hold buffers where it had added 183; the cause of that rise was not traced.

The fix is in flow/eco.tcl:

- The shift ECO takes the smallest delay cell alone (HB1xp67), since its misses are a few
  picoseconds.
- The functional ECO lists the nets that gates drive on paths with less than 120 ps of setup slack
  (ECO_GUARD_SLACK), and the shift ECO sets them dont_touch during its hold repair. A register's
  output stays free, so that its scan load can still be buffered. At the partition the list held
  29 nets on 8 paths, so HB1 did most of the work.

.. list-table::
   :header-rows: 1

   * - Partition
     - link-eco-02
     - link-eco-03
     - link-eco-04
   * - change
     - previous tree
     - rate-mux tree
     - HB1 alone, guarded nets
   * - shift ECO hold buffers
     - 183
     - 411
     - 472
   * - sign-off setup (ps)
     - +25.6
     - -73.9 (r1, SS)
     - +26.5
   * - sign-off hold (ps)
     - +8.4
     - +7.4
     - +3.4
   * - sign-off
     - PASS
     - FAIL (slack)
     - PASS

Run link-eco-04 gave SIGNOFF PASS in r1, r2 and shift at SS and FF (runs/signoff.csv). Its hold
slack of 3.4 ps leaves less than the 4 to 6 ps by which hold inside a block has read worse in flat
timing on this kit, and flat timing has not run on it.

The shift ECO's first run with this change stopped after its detailed route with a Tcl error that
named the body of the wire-destroy test (`invalid command name "odb::dbWire_destroy [$net getWire]"`).
With the wire held in a variable, the same stage ran through. The cause is not known.

Rate switch on the routed netlist
---------------------------------

`make rate-switch-final` on link-eco-04, with SDF at SS and insertion delays from the layout, found
no short pulse at any switch. Every flit arrived intact in all three seeds::

    seed 1    fail      pulse min 0.469424 ns  flits 322
    seed 2    fail      pulse min 0.469424 ns  flits 358
    seed 3    fail      pulse min 0.469424 ns  flits 323
      tx mux: min high 0.469424 ns, min low 0.471754 ns
      rx mux: min high 0.470186 ns, min low 0.470992 ns

Before the tree change the TX mux gave a 38.9 ps pulse at each switch from R1 to R2. What remains
is the steady duty distortion in R1, 1.2 ps at TX and 0.4 ps at RX. With 50% duty inputs of exactly
half the period, any distortion puts one phase under 470.6 ps, so the limit can't be met as it is
measured. This stays in signoff/pending (rate_switch_netlist).

The scan shift simulation passes on link-eco-04 (24 chains of 337 to 344 flops, 8,249 flops read
back, `make scan-shift-link SCAN_SHIFT_LINK_DB=build/xch_link/6_final.odb`).
