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

ECOs
----

The first ECO (5_3_eco) took setup from -43.3 to +9.6 ps at SS in r1 and inserted 89 hold buffers,
and routed with 0 violations in one attempt. The shift ECO (5_4_eco) inserted 876 hold buffers
against shift hold of -227.0 ps and needed a second route session (DRT-1231 on
``g_stream[2].u_stream.entry_word[1][13]``'s scan input), as on rel-3251d67. Before the later ECOs,
``signoff run --only clocks,electrical -D stage=5_4_eco`` passed clocks (no register clock pin over
the limit) and read 80 data pins over the 250 ps slew limit at SS, the worst at scan inputs behind
the shift ECO's delay cells (336.5 ps at ``g_stream[4].u_stream.mask_word[93]``), which is the last
ECO's work.

The last ECO (5_5_eco) found 54 nets with a load over 235 ps on the extracted wires, sized 35 drivers
(among them 15 scan flops from SDFHx1 to SDFHx2, ``g_stream[1].u_stream.write_mask[7]`` again among
them) and buffered 19 nets, and routed with 0 violations in one attempt. On rel-3251d67 the same swap
of ``write_mask[7]`` had come with 163.2 ps of slew at 12 clock pins of its leaf; here that register's
leaf (``clknet_4_8__leaf__31160_``, another tree) reads 10.4 ps at TT on 5_4_eco and on 5_5_eco
alike, in an OpenROAD session of our own on each stage's extracted wires. This run does not show the
effect, and its cause on rel-3251d67 stays unknown. The slew round (5_6_eco) found no net over
250 ps and changed nothing.

In the same sessions the only clock pins over 55 ps at TT were three root clock gates' (ICG) clock
inputs, the worst ``_56744_`` at 88.7 ps on the always-on leaf ``clknet_leaf_7_clk_on``, whose four
loads span 170 um. Sign-off's clocks check passed; the register clock pins that its timing session
lists (all_registers -clock_pins) leave the ICGs out, and the electrical check's 250 ps limit holds
there. The 60 ps that sign-off allows at a register clock pin is thus not applied at these three
gates' clock inputs; the README lists this as a weakness of the layout.

Sign-off of the top before the scan output ECO
----------------------------------------------

``signoff run signoff/abaya_xch.toml -j 6 --record`` on the final database of 5_6_eco (59 minutes,
signoff 1.6d) gave SIGNOFF FAIL on clocks and electrical, each with one item: nothing failed under
their pending rows (``abaya_xch:clocks``, ``abaya_xch:electrical``), which commit b27b2d7 removed.
Every other check passed, slack stayed open on the tool row (setup +9.6 ps at SS, hold -110.0 ps at
the RX lane inputs), IR drop read 2.25% on VDD and 1.58% on VSS, power 49.554 mW. In shift at FF one
hold endpoint other than the RX lane inputs missed, by 0.14 ps, at the APB acknowledge
synchronizer's first stage (``u_apb.u_sync_ack.sync_stage1``, from ``u_apb.acknowledge``).

Own checks on that database:

- ``make flat-timing``: r1 and r2 pass, setup +8.0 ps and hold +8.9 ps at SS, hold +6.4 ps at FF
  (rel-3251d67 missed by 2.0 ps at FF); shift passes at SS (+26.3 ps) and misses by 5.2 ps at FF at
  ``scan_out[1]``, where the top's sign-off read +53.6 ps: the flat reference of scan_clk's mean
  arrival takes the partitions' registers, 58.8 ps apart, as for the APB and local outputs.
- ``make clock-tree`` failed link clock insertion in r1 and r2 at SS (925.6 ps in r1 and 1396.2 ps
  in r2 against 350): since item 11 leaves the mode's own rate enable free for the clock gating
  check, the enable register's data arrival from the falling edge passed the NAND into the link
  trees, and the report read it as the clock's. Commit 6bd1ac7 holds that enable at 1 in the report;
  on the same database it then passed: core_clk insertion 553.6 ps at SS, skew over both levels
  84.0 ps at SS and 87.4 ps at FF (the top's own registers set both), each partition 38.3 ps at SS;
  link clocks at most 313.8 ps (RX in r2), skew at most 32.2 ps.
- ``make scan-shift``: passes at both levels, the partition's 28 chains (10,345 flops) and the top's
  136 chains with the partitions (50,242 flops).
- ``make fourstate`` passes and ``make fourstate-case`` fails as expected; ``make slvt``: partition
  15.9%, top 11.8% (5,359 of 45,269 cells); ``scripts/check_floorplan.py`` fails the partition's
  final utilization (66.1%) and the top's channels (15 of 64.4 um), as listed.

Scan output ECO (5_7_eco)
-------------------------

Commit a741998 adds a shift ECO after the slew round, on the extracted wires of 5_6_eco, with the scan
outputs held 70 ps inside their hold budget and the APB and local outputs 60 ps, as in the shift ECO.
It inserted 35 hold buffers (HB1 delay cells), routed 69 nets again with 0 violations in one attempt, and the final,
GDS and picture stages ran again from it. It ran in the same build folder; its inputs up to 5_6_eco
are those of rel-c30d593, which the stage sums confirm.

After it, sign-off reads ``scan_out[1]`` at +74.1 ps at FF in shift (+53.6 ps before), and the APB
acknowledge synchronizer's 0.14 ps shift miss is gone.

Sign-off of the top (rel-a741998-top)
-------------------------------------

``signoff run signoff/abaya_xch.toml -j 6 --record`` on the final database of 5_7_eco (65 minutes,
signoff 1.6d, in the clone at commit b27b2d7, whose files differ from a741998 in signoff/pending
alone) gave SIGNOFF OPEN: 27 checks pass, clocks and electrical among them, and slack stays open on
the tool row. Every endpoint that misses hold is an RX lane input (read from the run's timing
tables): 528 in r1 and r2 at SS, TT and FF (worst -110.0 ps at ``yp_rx_lane_ctl[0]`` in r2 at SS),
528 in shift at FF (-44.0 ps) and 354 in shift at TT (-22.4 ps); shift at SS has none. Setup
+9.5 ps at SS, power 49.554 mW at TT with the partitions' own runs, IR drop 2.25% on VDD and 1.58% on
VSS from the bump feed points, cell area 7,113.7 um2 of the top's own cells, 34,454 cells by the
sign-off's synthesis. The mutant draw caught 26 of 30 and 19 of 20, with the survivors listed in
signoff/pending.

Own checks on rel-a741998-top, with the partition of rel-c30d593:

.. list-table::
   :header-rows: 1

   * - Check
     - rel-3251d67
     - rel-a741998-top
   * - flat timing r1 and r2, SS: setup, hold
     - +11.9 ps, +11.3 ps
     - +7.8 ps, +10.1 ps
   * - flat timing r1 and r2, FF: hold
     - -2.0 ps
     - +6.3 ps
   * - flat timing shift, SS and FF: hold
     - +31.3 ps, -3.2 ps
     - +26.3 ps, +9.1 ps
   * - core_clk insertion, skew over both levels (SS; FF)
     - 571.5 ps, 132.7 ps; 121.1 ps
     - 553.6 ps, 84.0 ps; 87.4 ps
   * - link clocks, worst insertion and skew (SS)
     - 305.2 ps, 38.7 ps
     - 313.8 ps, 32.2 ps
   * - SRAM clock pins ahead of the registers (SS)
     - 83.7 ps
     - 85.1 ps
   * - scan shift
     - passes
     - passes (partition 28 chains, 10,345 flops; top 136 chains, 50,242 flops)
   * - SLVT share, top final
     - 11.0%
     - 11.8% (5,359 of 45,304 cells)
   * - idle ratio (E2)
     - 71.17%
     - 70.19% (23.23 of 33.10 mW)

``make clock-tree-case`` fails as expected with the report of commit 6bd1ac7. ``make fourstate``
passes and ``make fourstate-case`` fails as expected; both simulate the RTL, and ran in this build
before the scan output ECO. ``scripts/check_floorplan.py`` on the final top fails only the channels (15 of
64.4 um), as on the placed top.
