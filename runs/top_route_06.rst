A wider write band for the top's detailed route, and two ECO fixes
=================================================================

Cause
-----

The detailed route of the top at commit db650c2 (runs/top_route_05.rst) left 89% of its violations
after six passes in one window of the write band, x = 80 to 120 um and y = 130 to 150 um, and its
later passes took 13 to 37 minutes each. Reading that window again on the scratch database of that
run (6 passes, markers written):

- At 2 um resolution the markers form two clusters, both at the corners of bank 4 where the band
  passes: x = 78 to 90 um (under bank 1's high macro, west of bank 4's low macro) and x = 104 to
  112 um (over bank 4's high macro, south-west of bank 2). Both lie in the band and in the 1.5 um
  beside it.
- The nets in the west cluster are mostly the placement's fanout buffers on the write crossbar's
  select terms (fanout 20 to 24, OA33x2 inputs), spanning about 10 um, and the crossbar's data
  terms. The crossbar (rtl/top/xch_wr_xbar.sv) is an AND-OR of six sources into six banks of
  128 bits, and the placer put 42% of its OA33x2 gates in this window, between the partitions.
- The global route's congestion report names the same corners: horizontal gcells at x = 86 to 88
  um and y = 131 to 150 um over capacity by 1 to 3, carrying bank write data and the read
  crossbar's bank data. Because the rows are staggered, every horizontal wire on M2 or M4 that
  leaves the free zone of one row must cross the band at a bank corner, and the band was 13.4 um
  high.

Fix
---

The write band between the bank rows is 18 um in place of 12 (flow/floorplan_top.tcl,
``write_band``). The die grows from 217.728 x 280.800 um to 217.728 x 287.280 um. The band between
the bank rows is now 19.9 um high (y = 133.78 to 153.65 um); the north bank row and partitions
move up by 6.48 um, the mask and schedule column by 3.22 um, and the side ports spread over the
taller band. doc/spec.rst, Floorplan, gives the new outline.

.. list-table::
   :header-rows: 1

   * - Top, SS, r1
     - top-grt-07 (12 um band, commit db650c2)
     - top-grt-08 (18 um band, commit 0ba0c77)
   * - setup after placement (ps)
     - +36.2
     - +60.6
   * - hold buffers after the tree
     - 797
     - 789
   * - global route overflow
     - 112
     - 4
   * - slew and hold buffers in the global-route repair
     - 137, 200
     - 97, 166
   * - setup / hold after the repair (ps)
     - +5.8 / -80.4
     - +5.7 / -80.4
   * - worst slew (clone_1__56726_/A1, limit 250 ps)
     - 807.0
     - 701.6

The hold figure is still the RX lane inputs (signoff/pending, top_rx_input_hold).

Detailed route, after each pass (12 threads, bounded at 25 passes)::

    pass       12 um band   18 um band
    0             38,071       29,578
    1             17,590       15,409
    2             16,318       15,012
    3              6,391        5,052
    4              3,967        2,909
    5              2,952        2,108
    6              2,581        1,657
    7              2,302        1,077
    8              2,074          899
    9              1,937          766
    10             1,493          484
    11             1,253          373
    12             1,138          321
    13               995          258
    14               878          239
    15               856          216
    16               561          207
    17                          210
    18                          194
    19                          193
    20                          190
    21                          190
    22                          190
    23                          190
    24                          176

The first fourteen passes (0 to 13) took 80 minutes in all. From pass 13 on, the passes again take
10 to 30 minutes each with one or two threads busy, and from pass 16 the count stays near 200.
The 12 um run did not go on after pass 16. The 18 um run ended after its 25th pass, in 5 hours
3 minutes, with 176 violations and 0 antenna violations (top-drt-04).

Where the 176 are, from the run's markers (build/abaya_xch/reports/route_drc.rpt)::

    types   EOL keep-out 92, end-of-line spacing 28, short 27, metal spacing 25, cut spacing 4
    layers  M2 101, M3 48, M4 19, V3 4, M5 3, M6 1
    bins    (80,140) 75  (90,140) 45  (100,140) 22  (90,150) 13  (110,140) 11  (100,150) 6  (80,150) 3
            (190,140) 1

All but one lie in the write band between banks 1 and 4, which now spans y = 133.78 to 153.65 um,
as before. The 108 nets in them connect 1,118 OA33x2 pins and 122 OA222x2 pins, mostly the
fanout buffers of the write crossbar's select terms, so the band's height was one cause and the
pin crowding of the crossbar's select gates is the other. The padding trial of top_route_05.rst
(one site each side of those gates) took a fifth off at six passes on the 12 um band and is the
next candidate, with a crossbar placed by bank, or a mapping without OA33x2, behind it.

A trial that did not go in
--------------------------

Global-route adjustments of 0.6 on M2 and 0.45 on M3, on the same clock tree database, moved the
overflow to the horizontal layers over the banks: 317 in the first global route (M4 124, M6 136),
against 4. The band's horizontal capacity binds, not the lower layers' pin access alone. The run
was stopped after its first global route.

ECO fixes
---------

Running the top's functional ECO on the routed database of the 12 um band (six passes, as a trial
of the stages after routing) found two faults in flow/eco.tcl:

- The top's ECO releases test_mode and runs repair_design, which resized 22 cells in place while
  every old cell was locked, and the detailed placer then stopped on 9 overlaps (DPL-0033). Resized
  cells are now legalized with the new ones.
- Its detailed route stopped with DRT-1231 (no access point) on the scan enable pin of
  ``g_stream[0].u_stream.mask_next[20]``, a net that the repair had not touched. The ECO now reads the
  pins that the router names from its own log, takes those nets' wires off and routes again, up
  to three times. On that database the second attempt routed past the point where the first
  stopped.

The partition's functional ECO with the new script gave a database identical to the old one, byte
for byte (0 resized cells, 4 nets routed again).

ECOs, final database and GDS
----------------------------

``make route-top`` then ran on that database (12 threads, 33 minutes):

- Functional ECO (r1, SS and FF): the extracted route read setup -19.0 ps and hold -80.7 ps at its
  start; 1,655 nets guarded, 12 resized cells legalized, 215 nets routed again, and its bounded
  route (4 passes) ended with 231 violations.
- Shift ECO: 1,768 nets routed again, ending with 151 violations.
- Final database, GDS (build/abaya_xch/6_final.gds) and the routed picture
  (runs/abaya_xch_route.png) were written. No DRT-1231 stop occurred in either ECO.

The top's layout therefore still holds 151 routing violations, and its GDS is not clean.

First sign-off of the routed top (no sign-off)
----------------------------------------------

``signoff run signoff/abaya_xch.toml --only placement,macros,grid,routing,antenna,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size,structure -j 12`` on commit
24eee8f's build. The checks that had reported when this was written:

- PASS: size, placement, grid, macros, parasitics, corners. antenna: not applicable (the kit has
  no antenna rules).
- FAIL structure: ``clone_1__56726_.B`` is undriven. The global-route repair cloned an AO21x1 of
  the APB clock test mux (its output is ``clonenet_1_apb_root_clk``) and left the clone's B input
  unconnected, so the flow changed the function of a clock path. This is a defect of the flow's
  repair step at the top, to be cured by keeping the clock mux cells out of gate cloning.
- FAIL routing: the 151 violations of the ECO route, M2 to V6, in the write band (x = 80 to 115
  um, y = 132 to 157 um) and a few at the south partitions' edge.
- FAIL electrical: 168 pins over the slew limit at SS (worst 1.315 ns at ``_48119_/B1``, limit
  0.25 ns) and 25 over the capacitance limit (worst 58.7 fF at ``wire13648/Y``, limit 23.04 fF).
- FAIL slack: setup -669 ps at SS in r1 and r2 (``u_regs.macro_target[1]`` to
  ``u_regs.macro_data[20]``, 226 of 20,995 endpoints), -157 ps at TT; hold -78 to -83 ps in r1 and
  r2 at every corner on the RX lane inputs (``xn_rx_lane_data[40]`` to the partition pin, 528
  endpoints: signoff/pending, top_rx_input_hold, whose tool row stands, since /opt/signoff/sdc.tcl
  is unchanged), and shift hold -30.4 ps at FF on the same inputs.

- FAIL clocks: one clock pin over the 60 ps clock slew limit at TT in every mode, 123.7 ps at
  ``g_stream[4].u_stream.write_addr[6]`` (1 of 8,856 pins); the other 18 items pass.
- PASS: sdc, constrained, exceptions.

The run ended ``SIGNOFF FAIL abaya_xch (not signed off): 9 passed; failed: structure, routing,
slack, clocks, electrical``. The setup miss lies behind the slew misses on the APB register paths
and is not yet traced. drc, lvs, power, ir, crossings, equiv, rtl, gatesim and the function and
project checks did not run on the top.
