Rebuild rel-c30d593: RTL fixes, 32-entry RX FIFO, 28 partition chains, leaf buffers at the tree stage
=====================================================================================================

The defects of runs/bench_defects_03.rst changed the RTL at both levels, so both levels were laid out
again from a fresh clone on an empty build folder (``make -j2 THREADS=8``, the partition on its fixed 6
threads). The clone was started at commit 2374c18 and pulled as the RTL settled. The partition was
restarted from synthesis at 8e5168e, the last RTL change, and the later commits up to c30d593 change
no input of its stages (bench, documents, sign-off configuration), which the stage sums confirm. The
top was placed again at 9b747de and routed from c30d593's files.

Partition
---------

The 32-entry RX FIFO raised the partition from 24,258 to 29,419 cells after synthesis and its scan
flops to 10,345. Its outline grew from 99.8 x 84.2 to 110.16 x 92.88 um at 58% placed utilization, and
the top's die from 217.728 x 287.280 to 238.464 x 304.560 um. The first stitch stopped::

    Error: scan_stitch.tcl, 90 10338 scan flops need chains of 431, over 400

so the partition has 28 chains of at most 370 flops (commit 2374c18). The first version counted every
scan_in bit of a level, which gave the top 136 chains on the bits that feed the partitions
(``Stitched 8862 scan flops into 136 chains of at most 66``); commit 9b747de counts only the bits that
reach no cell. The partition's stitch with the corrected script wrote a byte-identical database
(md5 6f70f4de...), so its later stages stood.

The first sign-off of the routed partition failed crossings alone: at 32 entries synthesis keeps the
RX FIFO's read pointer top bit as both codes, where at 16 it kept the write pointer's
(``u_rx_fifo.read_ptr[5] (core_clk) to u_rx_fifo.u_sync_read_ptr.sync_stage1[5]``). Commit c30d593
lists that bit, and the full sign-off run again gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Partition
     - rel-3251d67
     - rel-c30d593
   * - Cells after synthesis
     - 24,258
     - 29,419
   * - Cell area, final
     - 5,305 um2
     - 6,596 um2
   * - Setup, hold (sign-off)
     - +28.0 ps, +6.0 ps
     - +49.9 ps, +3.7 ps
   * - Power, IR drop
     - 4.616 mW, 0.30%
     - 4.774 mW, 0.37%
   * - Utilization placed, final
     - 58.3%, 64.9%
     - 58.5%, 66.1%
   * - SLVT share, final
     - 12.6%
     - 15.9%
   * - Sign-off
     - PASS
     - PASS (runs/signoff_rel-c30d593.txt)

The rate-switch netlist check now runs with the SS and the FF SDF. No flit was lost and no mux passed a
short pulse at a switch at either corner (seeds 1 to 4). The steady R1 pulses stay just under the
470.6 ps limit: 470.1 ps high at SS and 469.1 ps low at FF.

Top
---

The tree stage now moves leaf buffers more than 20 um from their registers to the registers' centre
(flow/clock_balance.tcl, place_leaves_at_loads). It moved 67 leaves, by 20.0 to 64.1 um (median
28.3 um), and upsized one parent (``clkbuf_leaf_7_clk_on``). The balance then brought core_clk's
registers to 455.0 to 510.7 ps on placement parasitics, and to 476.3 to 528.1 ps on global route
parasitics. Global route ended with no overflow, and its repair left setup at +7.2 ps (from -12.9 ps
before the balance's second pass). Hold read -104.8 ps there; the 528 RX lane inputs are kept out of
repair (``PHY inputs: 528 ports to partition pins kept out of repair``), and the endpoint of that figure
was not listed in this run.

Detailed route went from 29,908 violations after the first pass to 0 after the twelfth. The first ECO's
clock leaf step (flow/eco_clock_leaves.tcl) still found three leaves over 60 ps on the routed tree::

    eco: clock leaf clknet_leaf_10_clk_gated (clkbuf_leaf_10_clk_gated, 4 loads over 42.8 x 3.0 um, 152.9 ps): split 2 + 2
    eco: clock leaf clknet_2_3_0__31135_ (clkbuf_2_3_0__31135_, 13 loads over 28.8 x 91.5 um, 85.3 ps): split 1 + 12
    eco: clock leaf clock_balance_net_1043 (clock_balance_1043, 1 loads over 0.0 x 0.0 um, 90.1 ps): buffer moved to their centre

The first spans 42.8 um and the second 91.5 um, which the tree stage's move to the centre does not
shorten, and the third is a balance buffer. The ECOs were running when this record was written.

The tool row was tried again on the routed top before its ECOs (``signoff run signoff/abaya_xch.toml
--only slack -D stage=5_2_route``, signoff 1.6d)::

    fail hold/r1/SS: -0.10583 ns (at least 0), xn_rx_lane_ctl[0] to u_link_xn/rx_lane_ctl[0]; 543 of 20890 endpoints miss
    fail hold/r2/SS: -0.10999 ns (at least 0), yp_rx_lane_ctl[0] to u_link_yp/rx_lane_ctl[0]; 543 of 20890 endpoints miss
    fail setup/r1/SS: -0.043326 ns (at least 0), u_regs.macro_target[2]$_DFF_P_/QN to u_regs.macro_data[117]$_DFF_P_/D; 3 of 21039 endpoints miss

The RX lane inputs read as before. The setup and shift hold misses of that stage are the ECOs' work.

The first ECO (5_3_eco) took setup from -43.3 to +9.6 ps at SS in r1 and inserted 89 hold buffers,
and routed with 0 violations in one attempt. The shift ECO (5_4_eco) inserted 876 hold buffers
against shift hold of -227.0 ps and needed a second route session, as on rel-3251d67. The functional
ECOs after it were running when this record was last written; the top's sign-off and the own checks
after layout had not run.
