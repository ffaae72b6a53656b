Top clock tree and first global route
=====================================

The top was placed on the corrected RTL (commit 1391f7b) against early partition views, and its
clock tree and routing started from views of the partition's clock tree stage.

Clock tree
----------

The first tree put core_clk registers between 245 and 690 ps at SS. Two cells caused most of
it: the test mux at the root, which synthesis builds as an AO21x1, and the root clock gate
(ICGx1), each left where placement put it and driving a long wire to the root buffer of its
subtree::

     2   26.3  406.0  211.2  280.1 ^ _57223_/Y (AO21x1_ASAP7_75t_R)
     2   13.8  210.5  103.5 1347.2 ^ u_gate_data.u_cell/GCLK (ICGx1_ASAP7_75t_R)

Both are now moved beside their root buffers and upsized (AO21x2, ICGx2). The second level of
clock gates then still left groups of registers up to 250 ps ahead of the rest, so the tree
stage delays every register group that arrives more than 25 ps before the 90th percentile of
core_clk, with chains of SLVT buffers ahead of its leaf buffer. The SRAM clock pins are hung on
the tree about 50 ps ahead of the registers (DR-14), and each partition's core_clk pin ahead by
the insertion delay that its view gives.

.. list-table::
   :header-rows: 1

   * - core_clk at SS, placement parasitics
     - first tree
     - drivers moved
     - groups balanced
   * - top registers (ps)
     - 245 to 690
     - 217 to 535
     - 455 to 497
   * - partition core_clk pins (ps)
     - 
     - about 390
     - 255 to 272 (target 273)
   * - SRAM clock pins (ps)
     - 
     - 
     - 400 to 427 (target 418)
   * - balancing buffers
     - 
     - 
     - 600

After the repair at SS and FF (2,510 hold buffers) the placed estimate was setup +11.3 ps and
hold +7.1 ps, with utilization 81% of the core including macros and partitions.

Global route
------------

Global routing ended with overflow on every layer, and setup at SS fell to -401.6 ps with the
global-route parasitics::

    Layer   Resource   Demand   Usage    Overflow
    M2        480905   209913   43.65%     11601
    M3        767700   491268   63.99%     26714
    M4        558626   246957   44.21%     23245
    M5        630323   342515   54.34%      6461
    M6        408943   228453   55.86%      9290
    M7        409557   144875   35.37%      1190
    Total    3256054  1663981   51.10%     78501

The estimated congestion map (runs/abaya_xch_congestion.png) is saturated in the 8 um channels
between the two partitions of each edge and in the column of the band between them, and binning
the congestion report by location puts most of the overflow in x 80 to 140 um. Which nets cross
the channels has not been found yet: the PHY ports stand straight out from their partition pins,
and no port lies in the channels. The repair after global routing was stopped, and the top was
not routed in detail. Finding those nets and either widening the channels or moving their pins is
the next step for the top.
