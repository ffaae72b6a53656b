Partition clock tree and global routing
=======================================

The first clock tree of the partition gave 376 to 484 ps of rx_clk_r1 insertion with 108 ps
of skew, against 350 ps and 80 ps. The path to the latest register showed the cause::

     1    8.2  164.8   80.4  141.9 v u_rx_mux.u_nand_r1/Y (NAND2xp5_ASAP7_75t_R)
     2    5.4  134.9  108.2  250.2 ^ u_rx_mux.u_nand_out/Y (NAND3x1_ASAP7_75t_R)

The tree builder had moved the mux's output NAND to the domain's root, 30 um from its input
NANDs, and the weakest cell of the mux drove the wire between. The clock gates at the heads
of gated branches sat likewise far from their subtree roots. The tree stage now moves the
input NANDs beside the output one and upsizes all four alike (NAND2x2 and NAND3x2, LVT), moves
every clock gate and the top's test mux beside the root buffer of its subtree, and builds the
tree from SLVT buffers.

.. list-table::
   :header-rows: 1

   * - Register arrivals at SS, placement parasitics
     - first tree
     - rate mux fixed
     - clock gates moved
   * - core_clk (ps)
     - 210 to 283
     - 191 to 266
     - 200 to 249
   * - tx_clk_r1 (ps)
     - 
     - 202 to 270
     - 236 to 263
   * - rx_clk_r1 (ps)
     - 376 to 484
     - 224 to 304
     - 264 to 296

The last column is the partition's register pins alone, from the balancing report; the
tool's latency report also counts the rate muxes' own flops on the PHY clocks.

Hold at FF after the tree had 2,524 failing endpoints, 737 of them scan inputs and 271 core
side inputs. The repair uses the kit's delay cells (HB4xp67), which the stock list of unused
cells bars with every xp cell, and took 2,708 of them, raising utilization from 58% to 67%.

Global routing at placement density 0.65 ran 35 minutes of overflow passes without ending. A
global route of two passes on the tree database gave the demand by layer::

    Layer   Resource   Demand   Usage    Overflow
    M2        178984   105170   58.76%        89
    M3        287811   265261   92.17%     22566
    M4        222013   112264   50.57%       131
    M5        212182   162473   76.57%     16320
    M6        135720     6376    4.70%         8

The vertical layers carry about twice the horizontal demand, since the data runs from the PHY
pins on the north edge to the core pins on the south edge, and the estimated congestion map
showed a dense band across the middle of the partition. The partition is now placed at density
0.60, which spreads the band over the whole core (utilization stays 58%), and M3 and M5 keep
0.10 of margin in global routing (M4 0.15, the rest 0.25). The overflow passes still did not end
within 45 minutes, so global routing is bounded to ten passes and the detailed router takes the
rest. This breaks the rule of starting detailed routing only without overflow; the figures of
the routed partition say whether it holds.

With the clock nets' double-spacing rule removed and ten overflow passes, global routing ended
with 11,463 overflow (M3 7,618, M5 3,804), setup +35.9 ps and hold -9.1 ps with global-route
parasitics after repair, and 68% utilization. Detailed routing then started::

    [INFO DRT-0199]   Number of violations = 64587.    (first pass, 45 minutes)
    [INFO DRT-0199]   Number of violations = 47429.    (second pass, 30 minutes)

At that rate the router does not converge within a session, and the run was still in its third
pass when this record was written. The partition needs less vertical demand before it can route
on M2 to M6: the two FIFOs (32 entries of 137 bits and 16 of 129) are about 6,400 of its 8,300
flops, and their write and read nets run the height of the partition. Halving the TX FIFO, placing
the FIFO storage in columns under their read muxes, or moving the core-side pins nearer the FIFOs
are the candidates; each needs a check against the specification's latency and rate.
