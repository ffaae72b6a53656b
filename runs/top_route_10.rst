A route resumed in a fresh session, a gap between the schedule SRAMs, slew sizing, and flat shift timing
=======================================================================================================

The clean rebuild rel-cfc6b12 (runs/top_route_09.rst) left the top's sign-off open on slack (the RX
lane inputs of the tool row top_rx_input_hold, and 38 hold misses at FF that the last ECO's clock
leaf step made after its hold repair), electrical (16 slew pins over 250 ps at SS) and routing (one
M4 marker), and flat timing failed in r1, r2 and shift. Each cause was traced on that run's
databases and on the ECO test top-ecotest-09b, the changes went into commits 0d63a83 and 609bb0e,
and both levels were rebuilt from a clean checkout.

Causes
------

Route of the last ECO with the leaf step ahead of the hold repair (top-ecotest-09b). Its detailed
route stopped with DRT-1231 in the third pass (a pin of ``g_bank[5].u_bank.write_mask_q[3]``), and
the ECO ran the route again in the same session after taking that net's wires off: 1,558
violations, then 130 from the fifth pass on, unchanged through the eighth, 40 of them shorts. The
database that it wrote was routed again in a fresh OpenROAD session (``detailed_route``, 30 passes
allowed, 9 threads, 16 minutes): 1 violation after the first pass, the M4 marker of the abutted
schedule SRAMs, and no more after that. The same-session retry, not the 97 hold buffers, had left
the 130.

Slew. A session on rel-cfc6b12's final database with sign-off's own SS parasitics
(``build/signoff/abaya_xch/parasitics/SS.spef``) read the same 16 pins as sign-off, on four nets,
and swapped each driver through the cells of its kind (worst load slew at SS, ps):

.. list-table::
   :header-rows: 1

   * - net's driver
     - loads, wire
     - as built
     - larger cell, same threshold voltage
   * - ``place8717`` BUFx2
     - 6 OA222 inputs, 131 um
     - 296.0
     - BUFx4 233.6, BUFx5 222.4
   * - ``place9824`` BUFx3
     - 6 AO inputs
     - 257.0
     - BUFx4 239.8, BUFx5 229.0
   * - ``g_stream[1].u_stream.mask_word[89]`` SDFHx1
     - 2
     - 261.9
     - SDFHx2 157.2
   * - ``place6073`` BUFx5
     - 2, 185 um
     - 320.6
     - BUFx24 276.9 at best: a buffer along the wire is needed

``repair_design`` had left them since it works to the cells' own limit, 320 ps in the kit's Liberty.

Flat timing in shift. The hold misses inside the partitions (-27.9 ps at FF, -2.6 ps at SS) were
on data inputs that shift does not capture: the D input of scan flops (the first at SS,
``u_link_yp/u_framer.flit_data[70]/D``), whose Liberty hold and setup checks carry the condition
``!SE`` that OpenSTA does not apply, and the D input of synchronizer first stages (the worst at FF,
``u_link_xp/u_rx_fifo.u_sync_read_ptr.sync_stage1[1]/D``), which are no scan flops and whose value
in shift only scan flops' unselected data inputs read. Both cross the partition's two clock
branches, which the top's tree parts about 300 ps ahead of the partition pins. A session on the
partition alone with the shift constraints read the sim value of SE at 1 on all 8,249 scan flops.

Flat timing in r1 and r2 at SS: the one miss, ``loc_tx_valid`` at -5.8 ps, counts from the core
clock's mean arrival, which flat timing takes over the partitions' registers too; sign-off at the
top reads the partitions as views and takes the top's registers alone, 12.8 ps later on this path.

Changes
-------

- flow/eco_route.tcl (new, commits 0d63a83 and 609bb0e): the ECO's detailed route. After DRT-1231,
  or when the ECO's own route ends with any violation, the database is written as
  ``STAGE.resume.odb`` and the session ends; the stage's recipe in the Makefile routes it in a fresh
  session (attempts 2 to 4), which holds only the database. An in-session retry is no longer made.
- flow/floorplan_top.tcl: the two schedule SRAMs stand 1.08 um apart, inside their halos
  (``u_sched.u_wr_sched.u_macro`` at y 100.992 to 142.992 um, ``u_sched.u_rd_sched.u_macro`` at
  144.096 to 186.096 um on the floorplan of the new commit).
- Last top ECO (5_5_eco): the clock leaf step runs first, then slew repair, setup sizing and hold
  repair. After ``repair_design``, each driver of a net with a pin over the constraints' limit takes
  the smallest cell of its kind and threshold voltage that brings its loads 15 ps under it
  (``TOP_ECO_SLEW_MARGIN``), and a net still over gets a BUFx6f halfway to its far loads. The setup
  repair sees the local port's outputs 15 ps inside their budget (``TOP_ECO_OUTPUT_MARGIN``).
- scripts/flat_design.tcl: in shift, the CLK to D checks of each scan flop whose SE pin is at 1, and
  of each synchronizer first stage whose every register input reached through combinational cells
  is such a scan flop's D input, are disabled; a cell that fails the proof keeps its checks and
  fails the check. The new bad case tests/cases/flat_timing_shift_scan_select holds one scan flop's
  SE at 0. The partitions and the top keep those checks in their own flows and sign-off.

The same check on rel-cfc6b12's final databases: shift passes at SS (hold +27.4 ps) and FF (hold
+5.9 ps, at ``u_apb.hold_wdata[13]/SI``), with 41,837 scan flops and 183 first stages proved. Its
first version followed only buffers, inverters and delay cells from a first stage, and failed all
183: each reaches its second stage through the second stage's reset gate (a NOR2).

ECO test (top-ecotest-10)
-------------------------

The last ECO of commit 609bb0e (clock leaf step first, driver sizing after ``repair_design``, the
local outputs 15 ps inside their budget, the route resumed in a fresh session) ran by hand on
top-ecotest-09's ``5_4_eco`` database and SPEF (the routed top of commit d3c84f0 and its r1 and
shift ECOs), with that run's partition views, on 6 threads beside the release run. Its first
attempt was stopped after 25 minutes: a variable of the sizing step had the name of the ECO's own
record of each net's pins, and 46,036 nets were about to lose their wires; the variable was renamed.

- Clock leaves: the same three as on top-ecotest-09 (100.0, 73.2 and 88.3 ps at SS); two split, one
  moved.
- Slew: 19 drivers sized, among them ``place8717`` BUFx2 to BUFx4f (298.5 to 234.5 ps as the session
  read it), ``place9824`` BUFx3 to BUFx5 and eleven SDFHx1 scan flops to SDFHx2; ``place6073`` went to
  BUFx24 (277.0 ps) and took a BUFx6f halfway along its 185 um wire, and the two OAI21x1 drivers that
  have no larger cell a buffer each.
- Setup by sizing: ``loc_tx_valid`` read -0.1 ps against the tightened budget, +6.9 ps after.
- Hold: 625 endpoints, 97 hold buffers; the 528 RX lane inputs stay.
- Route: the ECO's own route ended at 1 violation after 8 passes (the schedule SRAMs' marker of
  that floorplan), without DRT-1231, and the fresh session (attempt 2) ended at the same 1 after
  23 minutes.

``signoff run signoff/abaya_xch.toml --only slack,electrical,clocks,routing,parasitics,corners`` on
its final database:

- setup met in every mode and corner (+4.2 ps);
- clocks: no clock pin over 60 ps at TT; the check failed only on the pending row of that test
  clone's configuration, which the clean rebuild of rel-cfc6b12 had already removed;
- electrical: 1 pin over 250 ps, ``_49117_/A2`` at 303.4 ps at SS (16 on rel-cfc6b12). The session had
  read it at 294.5 ps before ``repair_design``, which buffered the net on an estimated wire and read
  none left after it;
- hold: besides the RX lane inputs, 62 endpoints at SS in r1 and r2 and 64 in shift, worst
  ``g_stream[0].u_stream.write_addr[2]`` at -27.8 ps at SS and -45.5 ps at FF. The capture clock
  reached it 55 ps later than on the database before the ECO (336.7 against 281.6 ps at FF in the
  flow's own timing of both databases): the copy of ``clkbuf_leaf_10_clk_gated`` hangs on the parent
  net ``clknet_1_0__f_clk_gated``, whose new wire to ``clkbuf_leaf_1_clk_gated`` took 94.5 ps where
  it had taken 39.7. The ECO session held the parent net's old extracted wire, so its hold repair did
  not see the change;
- routing: the one marker, on this test's old floorplan.

Changes after the test (commit 397700c): the clock leaf step moves to the first ECO (5_3_eco), whose
extracted wires the shift ECO and the last ECO then repair hold on, and the last ECO sizes the slew
drivers before ``repair_design``.

Clean rebuild (rel-397700c)
---------------------------

A fresh clone of commit 0d63a83 on an empty build folder under /var/cache, ``make -j2 THREADS=9``
(the partition pinned at 6 threads), pulled to 609bb0e before the partition's ECOs and to 397700c
before the top's ECOs, each pull before the stage whose inputs it changed began. Stages run again
only when their inputs' content changes, so every stage's inputs in that build folder are those of
commit 397700c, the commit of every figure below; the later commits change only records, the README,
the pending rows and a comment in flow/eco.tcl. Both levels reached GDS in 2 hours 57 minutes (10:48
to 13:45), the partition's views in 58 minutes.

Partition (rel-397700c-link): every stage as on rel-cfc6b12, both ECOs' routes ending at 0
violations in their own session. SIGNOFF PASS, setup +26.5 ps, hold +3.4 ps.

Top (rel-397700c-top):

- Floorplan: ``u_sched.u_wr_sched.u_macro`` at y 100.992 to 142.992 um, ``u_sched.u_rd_sched.u_macro``
  at 144.096 to 186.096 um.
- Global route: 5 overflow (M4 1, M6 4) before the repair, none reported after it.
- Detailed route, 14 passes: 29,339, 9,455, 8,450, 1,311, 297, 115, 64, 17, 15, 15, 7, 3, 3, 0
  violations.
- r1 ECO: two clock leaves over 60 ps at SS, ``clknet_4_14__leaf__31122_`` (13 registers over 3.4 x
  40.2 um, 87.7 ps, split 6 + 7) and ``clknet_4_5__leaf__31120_`` (12 registers, 86.8 ps, moved to their
  centre); 9 test select nets repaired with 41,247 other nets held; setup -12.5 to +6.1 ps by sizing;
  51 hold buffers; route 0 violations.
- Shift ECO: 11 buffers on the APB test mux's scan_clk leg, 807 hold buffers; route 0 violations.
- Last ECO: 55 drivers sized and 10 nets buffered for slew; setup +6.4 to +10.2 ps; hold: only the
  528 RX lane inputs, which the flow keeps out of repair, so no buffer; route 0 violations in its own
  session, so no fresh session was needed.

Sign-off of the top (``signoff run signoff/abaya_xch.toml -j 10 --record``, 25 minutes): 24 checks
pass, among them drc, lvs, rtl, equiv, gatesim, structure, crossings, mutants, power (48.4 mW), ir,
exceptions, constrained, sdc and levels.

- routing: no violation; the check failed only on its pending row (``abaya_xch:routing``), now removed.
- slack: setup met in every mode and corner, +10.5 ps at SS. Every hold miss is an RX lane input,
  by the sign-off's endpoint table (``timing/MODE/CORNER/sta.tsv``): 528 endpoints in r1 and r2 at
  each corner, worst -83.1 ps, and in shift 25 at TT and 528 at FF, worst -28.4 ps (the tool row
  top_rx_input_hold).
- electrical: 32 slew pins at SS (28 at TT and FF) on three nets. Two are nets whose drivers the last
  ECO had sized up: ``place9872`` BUFx6f to BUFx24 (20 loads over 64 x 40 um; the ECO read 257.2 ps
  before and 236.7 ps after; sign-off 295.8 ps at ``_55229_/B2``) and ``place6913`` BUFx5 to BUFx10
  (12 loads; 255.3 and 230.7 ps; sign-off 274.7 ps at ``_48402_/B``); the third is the scan flop
  ``g_bank[5].u_bank.read_data[40]`` at 251.3 ps. Neither resized cell moved by more than 0.5 um; both
  nets were routed again after the change, and the ECO had read them on the flow's extraction of the
  old wires.
- clocks: 20 register clock pins over 60 ps at TT, worst ``u_apb.hold_addr[10]/CLK`` at 101.0 ps, on the
  APB leaf ``clknet_2_3_0__31110_``. The flow's own timing of the top's databases at SS read 99.6 ps at
  that pin on ``5_2_route`` and ``5_3_eco`` and 103.4 ps on ``5_4_eco`` and ``6_final``: the leaf step
  in the r1 ECO passed over it: the leaf drives 9 scan flops, a lockup latch and the input of an
  INVx4, and the step takes only leaves whose loads are all clock pins named CLK. On rel-cfc6b12 the same leaf drove 15 registers alone
  and was split in the last ECO.

Own checks on rel-397700c's final databases, with the Makefile's targets in that build folder:

- ``make scan-shift``: pass, 120 chains, 41,837 flops read back.
- ``make fourstate``: pass. ``make rate-switch-final``: fails as on rel-cfc6b12, steady R1 high pulse
  469.4 ps at TX and 470.2 ps at RX against 470.6 ps (the partition is the same).
- ``make clock-tree``: pass in r1 and r2 at SS and FF; core_clk over both levels 28,293 registers,
  late arrival at most 496.2 ps and skew 77.2 ps at SS (47.4 ps at FF), the top's own registers
  60.4 ps, each partition 27.0 to 27.3 ps, SRAM clock pins 60.9 ps ahead of the registers; link
  domains at most 305.3 ps insertion and 47.4 ps skew at SS.
- ``make flat-timing``: r1 and r2 pass at SS and FF (setup +10.5 ps at SS, +203.9 ps at FF in r1;
  hold +7.3 ps at SS, +7.5 ps at FF), shift passes at SS (hold +27.6 ps) and fails at FF: hold -8.1 ps
  at the output ``apb_pslverr`` (-141.5 ps in all, ``apb_irq`` -5.7, ``apb_prdata[16]`` -5.2 ps). Its
  output delay counts from scan_clk's mean arrival, and the register that flat timing finds nearest
  that mean is a partition register on the link TX branch (``u_link_yn/u_framer.ready_sent[5]``,
  381.0 ps), later than the top's registers that sign-off at the top takes.
- ``make flat-timing-case``: each of the three bad cases fails as it should, the new one
  (``tests/cases/flat_timing_shift_scan_select``, one scan flop's SE held at 0 in shift) with "FAIL
  shift: 1 scan flops whose SE is not at 1".
- ``make idle-ratio``: 71.24% (22.2 of 31.1 mW), fail.
- ``scripts/check_floorplan.py``: the partition fails utilization (64.2%), the top fails channels (15
  gaps of 64.4 um); SLVT 14.7% and 10.8%, chains and keep-outs pass.
- Placement report of the top (``make place-top`` in that build folder): r1 +6.5 ps at SS, TNS 0,
  hold +11.5 ps, 38,484 cells, 74.3% of the core.

Next steps, each in signoff/pending: the clock leaf step to take a leaf that also drives inverters
and latches (clocks); long nets of many loads split by buffers rather than their drivers sized, and
the sizing judged on the routed wires (electrical); a hold margin on the APB outputs in the shift ECO,
as the last ECO keeps for the local outputs in r1 (flat timing in shift at FF); the scan flops' data
input checks left out of the partition's shift constraints after the same proof as flat timing's,
for its hold buffers (partition utilization).
