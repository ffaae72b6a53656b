Top: M6 margin over the banks
=============================

The global route of top_route_03.rst left 1,698 overflow, all but 65 of it horizontal, in the bins
over the banks nearest the partitions' inner corners (x = 80 to 120 um). We placed the cells by
group to see which nets cross there. Bank 5's read logic sits at a mean x of 106.7 um while its
macros stand at 137 to 160 um, and the read crossbar's registers sit at a mean x of 57 um, so
the words of the east banks cross the middle banks on their way west::

    g_bank[5].u_bank.macro_data[0]     74.9 .. 145.3 um
    g_bank[4].u_bank.macro_data[0]     75.1 ..  96.5 um
    u_rd_xbar                          697 cells, mean x 57.3 um

The macros block M1 to M4, so over a bank M6 is the only horizontal layer. The global router kept
the flow's 0.25 margin on it, which exists for pin access, and M6 has no pins to reach over the
band. The top now gives M6 an adjustment of 0.05 (GRT_ADJUST in the Makefile). A scratch global
route on the tree of top-grt-05 gave::

    M6 resources 474,067 -> 619,907 (derated)
    Total overflow 1,698 -> 112 (M2 11, M4 50, M6 34)

Run top-grt-06 then rebuilt the top from its tree with the partition views of the rate-mux change
(link_route_05.rst).

.. list-table::
   :header-rows: 1

   * - Top, SS
     - top-grt-05
     - top-grt-06
   * - M6 adjustment
     - 0.25
     - 0.05
   * - hold buffers after the tree
     - 894
     - 797
   * - global route overflow
     - 1,698
     - 112
   * - hold buffers in the global-route repair
     - not recorded
     - 339
   * - setup / hold after the repair (ps)
     - -60.4 / -79.3
     - +6.3 / -80.3

The hold figure is the RX lane inputs again (signoff/pending, top_rx_input_hold). The slew miss on
the APB clock mux select is still there (807.0 ps at clone_1__56726_/A1). Its net runs from one
INVx1 at the east edge to a clone of the mux gate at x = 37.6 um, and repair leaves it alone
because test_mode holds it by case analysis. The top's functional ECO now repairs it with
test_mode free; that stage has not yet run on the top.

Detailed route
--------------

The detailed route of top-grt-06 is bounded to 24 passes (TOP_DRT_END_ITER). Its violations after
each pass, against the diagnostic run of top_route_03.rst on the database with 1,698 overflow::

    top-grt-06   38,930  17,068  15,908  5,551  3,570  2,664  2,397  2,269  1,955  1,820
    top-grt-05   44,775  19,366  18,476  6,664  3,980  2,874  2,250  1,924  1,799

The first passes took 31 to 32 minutes on 8 threads while the partition's ECO and sign-off ran
beside it, the later ones about 10. With 112 overflow in place of 1,698 the count after the ninth
pass is about the same, so the global overflow does not explain what is left; the cause was not
read from the markers.
The run was still going when this record was written; it has not produced a database yet.
