Core clock balance at both levels and a clean rebuild (rel-3251d67)
===================================================================

The clean rebuild rel-bbe47a8 (runs/top_route_13.rst) missed the core_clk skew over both levels at
SS: 123.9 ps against 100. Read from its flat session, three things set the spread:

- Each partition's registers were 26 to 38 ps ahead of the top's on the mean (late mean 415.6 to
  427.9 ps against 454.1 ps). The top's tree stage fed each partition's core_clk pin at the top's
  register mean less the partition's insertion, and took that insertion from the view's
  ``max_clock_tree_path``, which is the latest register's (195.2 ps at SS), not the mean. The view
  gives 145.5 ps as ``min_clock_tree_path``.
- Inside each partition the registers spread over 44 ps (27 before), with the TX FIFO's gated
  entries earliest. The partition's tree stage had no balance step.
- The top's own registers spread over 96.0 ps. Routing made the top's tree 40 ps wider than the tree
  stage's placement estimate (415.3 to 468.7 ps there).

Changes
-------

- Commit e55bb76, flow/macro_clock.tcl: a partition's insertion is the midpoint of its view's
  ``min_clock_tree_path`` and ``max_clock_tree_path``. On rel-bbe47a8 the midpoint is 170.4 ps and
  the partition's flat late mean less its pin arrival about 171 ps.
- flow/cts.tcl: the partition's tree stage delays its early core_clk groups as the top's does, with
  a tolerance of 8 ps and the 95th percentile as target. On rel-bbe47a8's placement the estimated
  spread fell from 48.7 to 30.3 ps for 210 BUFx4.
- flow/config_top.mk: ``TOP_GRT_CLOCK_BALANCE`` is on. The top balances core_clk again on global
  route parasitics (stage 4_2_balance) and retrims the partitions' taps. The SRAMs keep the taps of
  the tree stage, since retrimming them moved one group 47 ps past the target in the trial of
  runs/top_route_08.rst.
- Commit e55bb76 also let the balance advance a late leaf group, by feeding its leaf buffer from
  higher up the tree. Commit 3251d67 took that out again, after a trial on rel-bbe47a8's placement and
  views in a scratch copy: at the tree stage the far-sink buffer ``clock_far_2`` moved up, and the
  sibling group ``clknet_4_7_0__31115_`` went from 455.7 to 464.6 ps, because the moved buffer's long
  input wire loads the net above it. In the same trial's global route balance, the leaf group
  ``clknet_4_11_0__31115_`` went from 487.3 to 505.8 ps after its leaf moved. The rebuild below shows
  the same group rising in the global route balance without any advance (495.1 to 509.9 ps), so
  that second figure does not show the advance to be the cause.

Rebuild
-------

A fresh clone of 3251d67 on an empty build folder ran the recipe of ``make signoff`` at eight
threads, as for rel-bbe47a8. The partition reached its views in 51 minutes, and its sign-off ran
while the top was built.

The top's balance on global route, from the tree stage's database:

.. code-block:: text

   balance core_clk round 0: 8761 registers, 428.9 to 495.1 ps, target 467.9 ps
   balance round 0: 357 groups delayed, 357 buffers in all
   balance core_clk round 1: 8761 registers, 433.1 to 510.2 ps, target 467.9 ps
   ...
   balance core_clk round 3: 8761 registers, 441.2 to 510.2 ps, target 467.9 ps
   balance latest group 509.9 ps clknet_4_11_0__31115_ (10)
   balance latest group 489.5 ps clock_far_net_2 (1)
   grt clock: u_link_xn core_clk target 279.1 ps (registers 456.7 ps), tap clock_tap_24

Global route then ended with 10 overflows (at most one on an edge, on M4 to M6), where rel-bbe47a8
had none. Detailed routing started from it all the same, since the recipe runs unattended, and ended
with 0 violations after 13 passes (29,078 in the first).

The clock tree check on the routed database before the ECOs (the top's 5_2_route netlist and SPEF,
the partition's final ones), r1:

.. list-table::
   :header-rows: 1

   * - r1
     - rel-bbe47a8, final
     - rel-3251d67, 5_2_route
   * - core_clk skew over both levels, SS
     - 123.9 ps
     - 80.2 ps
   * - top's own registers, SS
     - 96.0 ps
     - 80.2 ps
   * - each partition, SS
     - 44.1 to 44.7 ps
     - 35.6 ps
   * - partitions' late mean, SS
     - 415.6 to 427.9 ps
     - 460.1 to 493.7 ps
   * - top's late mean, SS
     - 454.1 ps
     - 464.2 ps
   * - core_clk skew over both levels, FF
     - 74.9 ps
     - 80.3 ps
   * - SRAM clock pins ahead of the registers, SS
     - 55.8 ps
     - 82.9 ps

The ECOs then undid part of it. The first ECO's clock leaf step (flow/eco_clock_leaves.tcl) moves a
leaf buffer whose load pins see more than 60 ps of slew to the centre of its loads, or splits its
loads. It took eight leaves here, among them ``clknet_4_11_0__31115_`` of the local write stream:

.. code-block:: text

   eco: clock leaf clknet_4_11_0__31115_ (clkbuf_4_11_0__31115_, 10 loads over 7.2 x 4.6 um, 74.9 ps): buffer moved to their centre

That leaf buffer stood at (84.2, 118.8) um beside its parent ``clkbuf_2_2_0__31115_`` at
(78.5, 115.6), about 35 um from its ten registers at x 117 to 120 um. Once moved, its input
became the far end of the parent's net, which also reaches ``clock_far_2`` at (124.0, 186.6):

.. code-block:: text

     6   44.6   22.4   21.6 1330.8 ^ clkbuf_2_2_0__31115_/Y (BUFx12f_ASAP7_75t_SL)
               239.9   71.5 1402.3 ^ clkbuf_4_11_0__31115_/A (BUFx12f_ASAP7_75t_SL)
    10    6.7   23.2   27.0 1429.3 ^ clkbuf_4_11_0__31115_/Y (BUFx12f_ASAP7_75t_SL)

On the 5_3_eco database the registers of that leaf and its split neighbour
(``g_stream[4].u_stream.write_addr`` and ``write_mask``, 20 registers) arrive at 558 to 574 ps at SS,
where the rest of the top ends at 524 ps, and the skew over both levels reads 134.5 ps at SS and
123.3 ps at FF. The leaf's slew was 72.8 ps at TT before the move (sign-off's limit is 60 ps at TT), so
the leaf cannot simply be left where it was.

A later ECO broke one more leaf. The functional ECO's slew step (5_5_eco) swapped
``g_stream[1].u_stream.write_mask[7]`` and other registers from SDFHx1 to SDFHx2 for their data
outputs, and the clock leaf ``clknet_4_4__leaf__31120_`` that drives that register, whose buffer
stands 42 um from it, went from 31.8 ps of slew at TT on 5_4_eco to 163.2 ps on 5_5_eco. Between the two databases
that net keeps its driver, its loads and their places; only the register's master changed. Its
routed wires were not compared, and this run did not find why.

Results
-------

The flat hold miss at FF in r1 and r2 is a path from the top's core_clk registers into a partition:
the partitions' taps are aligned to the top's registers at SS, and at FF their registers arrive later
than the top's (late mean 288.0 to 312.9 ps against 274.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - rel-bbe47a8
     - rel-3251d67
   * - partition sign-off
     - SIGNOFF PASS, setup +28.9 ps, hold +5.7 ps
     - SIGNOFF PASS, setup +28.0 ps, hold +6.0 ps
   * - partition cell area, power
     - 5,247.8 um2, 4.597 mW
     - 5,305.3 um2, 4.616 mW
   * - top sign-off
     - SIGNOFF OPEN, 27 pass, slack open
     - SIGNOFF FAIL, 25 pass, clocks and electrical fail, slack open
   * - top setup, SS
     - +6.7 ps
     - +11.9 ps
   * - top hold, RX lane inputs only (tool row)
     - -81.8 ps, 528 endpoints
     - -83.0 ps, 528 endpoints
   * - clocks: clock pin slew at TT (limit 60 ps)
     - passes
     - 163.4 ps at 12 pins of ``clknet_4_4__leaf__31120_``
   * - electrical: slew (limit 250 ps)
     - passes
     - 281.3 ps at ``clock_far_2/A`` on ``clknet_2_2_0__31115_``
   * - power (top with partitions)
     - 48.022 mW
     - 48.418 mW
   * - core_clk skew over both levels, SS (limit 100 ps)
     - 123.9 ps
     - 132.7 ps (80.2 ps before the ECOs)
   * - each partition's own spread, SS
     - 44.1 to 44.7 ps
     - 35.6 ps
   * - SRAM clock pins ahead of the registers, SS
     - 55.8 ps
     - 83.7 ps
   * - rate-switch netlist, steady R1 high pulse TX, RX (limit 470.6 ps)
     - 470.5 ps, 470.0 ps
     - 469.7 ps, 470.0 ps; no flit lost in seeds 1 to 4
   * - scan shift, four-state
     - pass
     - pass (120 chains, 41,909 flops)
   * - flat timing, r1 and r2
     - setup +6.7 ps; hold +6.6 ps SS, +7.5 ps FF
     - setup +11.9 ps; hold +11.3 ps SS, -2.0 ps FF (``u_link_xn/tx_in_data[101]``)
   * - flat timing, shift
     - hold +31.0 ps SS, +8.1 ps FF
     - hold +31.3 ps SS, -3.2 ps FF (``scan_out[1]``)
   * - link clock insertion and skew, SS
     - 305.0 ps, 39.0 ps
     - 305.2 ps, 38.7 ps
   * - idle ratio (E2)
     - 71.25%
     - 71.17%
   * - partition utilization, final
     - 64.2%
     - 64.9%
   * - SLVT share, partition and top
     - 12.0%, 9.9%
     - 12.6%, 11.0%
   * - top channels over 12 um
     - 15
     - 15

Where the far leaves come from
------------------------------

On the top's tree stage, 21 of 776 leaf nets have their buffer more than 20 um from the centre of
their registers, the worst 95.3 um (``clknet_2_3_0__31110_``, APB) and 39.3 um for
``clknet_4_11_0__31115_``. They are the level-4 buffers of the H-trees that the tree builder puts
below the second-level clock gates. Two trials of the tree stage alone, on this rebuild's placement
and views in a scratch copy, with ``-sink_clustering_max_diameter 20`` and with that and
``-sink_clustering_size 10``, left the same 21 leaves and the same latest group (468.0 ps on placement
parasitics), so sink clustering does not reach them. The next attempt is to place such leaves near
their registers at the tree stage, before the balance and routing see the tree, instead of in the
first ECO.

Not run or unchanged
--------------------

- The top's sign-off fails on clocks and electrical, new on this rebuild, and stays open on the tool
  row. Its hold misses were not listed endpoint by endpoint; the worst of each item is an RX lane
  input, and shift now misses at TT too (215 endpoints) and on all 528 at FF (-42.9 ps, was -14.7).
- The top's global route ended with 10 overflows, which the recipe does not stop on.
- The ECO stages were not rerun with a fix; the clock leaf problem is open for the next rebuild.
