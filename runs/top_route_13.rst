Link receiver fixes and a clean rebuild of both levels (rel-bbe47a8)
====================================================================

Repeating the bench at other seeds had found two design misses in the partition
(runs/bench_mutants_02.rst). The RX side took a frame that arrived between its own ``rx_open`` and
``sts_port_ready``, so ``reset_port`` failed at 6 of seeds 1 to 40 and at seed 11 with the specified
10 ns APB period. A frame sent directly after the far end's rate switch reached a receiver that was
still taking up the new rate and was lost, so ``rate`` with ``+async`` failed at seeds 2 and 12
(design review M-3, which the protocol model had already settled with ``PEER_RX_CHECK``).

Changes
-------

- Commit bbe47a8, rtl/link: the RX side takes words only once ``sts_port_ready``, synchronized into
  the RX clock (``u_sync_ready_rx``), is high. ALIGN and READY carry the sender's receiver state in
  lane payload bits 10 (aligned) and 11 (receive rate), and a READY goes out when that state
  changes. The framer opens a frame only while the peer reports its receiver aligned at this
  transmitter's rate, ``sts_peer_valid`` is high only then, and an ABORT marks the peer's receiver
  unaligned until its next marker. The status bundles grow from 9 to 13 and from 17 to 19 bits.
  signoff/xch_link.toml lists the new synchronizer's source with the port reset handshake.
- The far-end model sends and honours the same bits. doc/spec.rst, doc/interface.rst and the design
  review's M-3 row follow (162144c).

Bench
-----

Outside sign-off, with the bench binary of ``signoff run --only design,bench`` at bbe47a8:

.. list-table::
   :header-rows: 1

   * - runs
     - before (commit a8d0e37)
     - after (commit bbe47a8)
   * - the twelve sign-off runs at seeds 1 to 40
     - 474 of 480 (``reset_port`` at 2, 21, 31, 32, 33, 40)
     - 480 of 480
   * - ten runs with ``+async`` at seeds 1 to 12
     - 118 of 120 (``rate`` at 2 and 12)
     - 120 of 120
   * - the twelve runs at the specified 10 ns APB period, seeds 1 to 12
     - 143 of 144 (``reset_port`` at 11)
     - 144 of 144
   * - ``reset_port`` at 10 ns APB, seeds 1 to 40
     - 39 of 40
     - 40 of 40
   * - ``reset_port +reset_local_held``
     - fails
     - fails (failed_barrier_streams, unchanged)

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on 162144c in 721 s. Mutants are
unchanged in number: partition 30 of 30 and 19 of 20, top 27 of 30 and 19 of 20, with the same
survivors; the top's fetch-count survivor is number 110 in this draw (111 before).

Rebuild
-------

A fresh clone of bbe47a8 on an empty build folder ran the recipe of ``make signoff`` at eight
threads: partition and top synthesis side by side, the partition to its views in 47 minutes and
its sign-off while the top was built, the top to GDS in 2 h 53 min, then the top's sign-off and the
own checks. The clone was pulled to 0fdf345, which changes only signoff/pending, before the top's
sign-off. Global route ended with no overflow at either level (the top after its extra iterations), and detailed route ended with 0
violations at both, after 10 passes at the top, and after each ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-bbce908 and top-route-12
     - rel-bbe47a8
   * - partition sign-off
     - SIGNOFF PASS, setup +26.5 ps, hold +3.4 ps
     - SIGNOFF PASS, setup +28.9 ps, hold +5.7 ps
   * - partition cells after synthesis, cell area
     - 24,193, 5,247.0 um2
     - 24,258, 5,247.8 um2
   * - top sign-off
     - SIGNOFF OPEN, 27 pass, slack open
     - SIGNOFF OPEN, 27 pass, slack open
   * - top setup, SS
     - +10.4 ps
     - +6.7 ps
   * - top hold, RX lane inputs only (tool row)
     - -83.1 ps, 528 endpoints
     - -81.8 ps, 528 endpoints; shift at FF -14.7 ps on 379
   * - power (sign-off, top with partitions)
     - 48.377 mW
     - 48.022 mW
   * - IR drop, top
     - 2.18% VDD, 1.67% VSS
     - 2.17% VDD, 1.66% VSS
   * - flat timing, r1 and r2
     - setup +10.4 ps; hold +7.2 ps SS, +7.5 ps FF
     - setup +6.7 ps; hold +6.6 ps SS, +7.5 ps FF
   * - flat timing, shift
     - hold +27.6 ps SS, +7.5 ps FF
     - hold +31.0 ps SS, +8.1 ps FF
   * - core_clk skew over both levels, SS (limit 100 ps)
     - 77.5 ps
     - 123.9 ps, fails
   * - core_clk insertion, SS (limit 595 ps)
     - 496.0 ps
     - 518.1 ps
   * - link clock insertion and skew, SS
     - 309.2 ps, 47.4 ps
     - 305.0 ps, 39.0 ps
   * - SLVT share, partition and top
     - 14.7%, 10.8%
     - 12.0%, 9.9%
   * - idle ratio (E2)
     - 71.20%
     - 71.25%
   * - partition utilization, final
     - 64.2%
     - 64.2%
   * - rate-switch netlist, steady R1 high pulse TX, RX (limit 470.6 ps)
     - 469.4 ps, 470.2 ps
     - 470.5 ps, 470.0 ps; no flit lost in seeds 1 to 4

Every hold endpoint that misses at the top's sign-off was listed by a session of our own on the
sign-off's inputs (its sta.tcl's libraries, database, SPEF and constraints, with
``find_timing_paths -slack_max 0``): in r1 at FF and r2 at SS all 528 are ``rx_lane_data`` and
``rx_lane_ctl`` pins of the four partitions, and so are the 379 of shift at FF. The scan shift
check flushed all 120 chains (41,909 flops), and the four-state check passed.

Clock skew
----------

``make clock-tree`` now fails at SS in r1 and r2: 123.9 ps over the registers of both levels
against 100 (74.9 ps at FF passes). Both levels' trees came out wider than in rel-bbce908, read
from the flat sessions of both builds:

- Inside each partition, core_clk registers span 44 ps (27 ps before). The TX FIFO's gated
  entries moved earliest: ``u_link_xn/u_tx_fifo.g_entry[9]`` at 394.3 ps late arrival, where the
  partition's earliest registers were 418.5 ps before. The partition's own tree latency report at
  the tree stage shows the same, 76.3 ps of skew against 57.1 ps. The netlist gained three core_clk
  registers and a few TX and RX bundle bits, and the tree builder's clustering came out otherwise.
- At the top, the registers span 96.0 ps (60.7 ps before). The latest are 87 registers over
  494 ps, led by the local write stream's ``g_stream[4].u_stream.write_addr[6]`` at 518.1 ps
  (477.0 ps before). Its path now passes a tree builder's balancing buffer,
  ``delaybuf_2_scan_clk``, on the gated data branch, and its far-sink buffer ``clock_far_2`` takes
  67.2 ps where ``clock_far_3`` took 43.3 ps.

The spread is set by the partitions' early gated FIFO entries and the top's late branch of the
write streams. All 87 late registers sit among the 1,696 that ``delaybuf_2_scan_clk`` drives
(traced through buffers and clock gates in the flat session). Moving those 1,696 arrivals 25 ps
earlier in the dumped arrivals gives a late spread of 98.8 ps and an early spread of 84.4 ps, so
bypassing that buffer would meet the limit by about 1 to 3 ps, but it also moves their launch and
capture by that much against +6.7 ps of setup and +6.6 ps of flat hold at SS. A first estimate in the
flat session, with that buffer's cell arc set to 0 ps (``set_assigned_delay``, the load of its
driver unchanged), read 96.8 ps of skew at SS and 61.4 ps at FF in r1, and flat timing in r1 still
passed: setup +6.7 ps at SS, hold +12.1 ps at SS and +7.5 ps at FF. 
ECO test (top-ecotest-13)
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO was then tried on a copy of this build folder: a stage after the last ECO (``5_7_eco``,
from the extracted ``5_6_eco``) removed ``delaybuf_2_scan_clk``, moved its seven loads to its input
net ``clknet_1_0__leaf_clk_gated``, and ran the ECO's usual slew, setup and hold repairs (two hold
buffers) and routing (0 violations after three passes), then the final stage and GDS. The script
and the Makefile lines are not in the repository.

.. list-table::
   :header-rows: 1

   * - r1, SS
     - rel-bbe47a8
     - estimate (arc at 0 ps)
     - ECO test
   * - core_clk skew over both levels
     - 123.9 ps
     - 96.8 ps
     - 107.9 ps, fails
   * - top's own registers
     - 96.0 ps
     - 69.4 ps
     - 80.1 ps
   * - latest register (``g_stream[4].u_stream.write_addr[6]``)
     - 518.1 ps
     - 491.0 ps
     - 502.2 ps

The buffer took 29.6 ps, but only 13.9 ps came off at that register: its driver
``clkbuf_1_0__f_clk_gated`` now drives ten loads (40.4 fF, slew 46.0 ps where it was 32.7), and
``clkbuf_leaf_0_clk_gated`` below it now takes 45.4 ps where it took 32.8. The estimate had left the
driver's load unchanged. With the partitions' early gated entries at 394.3 ps the spread stays over
100 ps, so the change was not taken into the flow, and the top's sign-off was not run on it. It stays
in signoff/pending (clock_tree_skew).

Not run or unchanged
--------------------

- The top's sign-off stays open on the tool row alone, as on every earlier build.
- The idle ratio, the partition's final utilization, the top's channels and the rate-switch
  pulse width stay missed, with the figures above.
- Outside sign-off, the top's final netlist (sign-off's gate-level bench build of rel-bbe47a8-top)
  passed the twelve runs at seeds 13 to 16 (48 runs), and the runs that failed on the RTL before
  bbe47a8 (``reset_port`` at seeds 2, 21 and 33, at 11 with 10 ns APB, and ``rate`` with ``+async``
  at 2 and 12).
