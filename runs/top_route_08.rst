ECO global route, clock tree far sinks and register names, and a rebuild from a clean checkout
============================================================================================

The full sign-off of the routed top of commit b70f706 (runs/top_route_07.rst) failed slack,
electrical, rtl, clocks, routing and lvs. The causes of the first four were traced on that layout, the
flow changed, and both levels were rebuilt from a clean checkout.

ECO reroute detours (slack, electrical)
---------------------------------------

The r1 ECO put a hold buffer on 22 of the nets ``arrival_data[128]`` to ``[159]`` from
``u_link_xn``. Their hold miss is real but small: at FF ``write_data[8]`` missed by 14.3 ps, since
its clock passes two gates and a deep tree (327.5 ps) while the partition's output arrives at
315.4 ps; its setup slack at SS was +766.3 ps. The reroute then made them 420 to 840 um long
against about 65 um before, going round ``u_link_xn`` by the west strip and the die's north edge.

The ECO's incremental global route reads the first global route's guides as demand, and the strip
between the partition's south edge and the bank macros was full in that solution. The
r1 ECO was replayed on the same routed database (a scratch copy, 5 threads), and each changed
net's guide span was measured against its pin box:

.. list-table::
   :header-rows: 1

   * - Global route in the ECO
     - arrival_data guide spans
     - changed nets over 3 times their pin box (and over 20 um)
   * - incremental (flow of b70f706)
     - 225 to 382 um, pin boxes 57 to 66 um
     - 26
   * - whole design, the global route stage's margins
     - 69.5 to 80 um
     - 0

Fix (flow/eco.tcl, ``ECO_GLOBAL_ROUTE_FULL`` for the top's ECOs): the whole design is routed
globally again; every net that keeps its wires gets its own guides back, so only the changed nets
take the new plan. The first replay of this stopped in detailed route on DRT-0206, with 29 nets
whose wires no longer reached a pin: the nets of resized and moved cells, which the incremental
route had re-planned by its callbacks. Their wires are now taken off as well (97 nets in the
replay, 769 nets routed again against 679). The partition's ECOs keep the incremental route.
The top's ECO detailed route now runs to pass 8 (``TOP_ECO_DRT_END_ITER``), since pass 3 left 19
and 14 violations, at about a minute a pass.

Core clock skew and the far sink (clocks)
-----------------------------------------

Matching each top register's clock path on the routed layout against the clock tree database:

- Early end (440 to 453 ps routed): ten gated groups behind four leaves of the ``clk_gated`` gate
  tree. The tree builder files the core tree under scan_clk and put one delay buffer ahead of each
  half of the gate tree; the balance step measured the tree with them, and ``align_shift_clocks``
  then removed every ``delaybuf_*_scan_clk``, these two included, so the groups came out about
  22 ps early.
- Late end (516 to 580 ps routed): the gate tree leaves 0, 1 and 10 cross the west bank rows, and
  their routed capacitance is 1.5 to 2.2 times the placement estimate (``clknet_1_0__leaf_clk_gated``
  32.8 fF against 19.9). Routing adds 80 to 90 ps to those groups and 27 to 36 ps to the rest; the
  balance step works from placement parasitics and cannot see it. Not fixed.
- The far flop ``g_stream[4].u_stream.write_addr[6]`` sits 57 um from the other 11 registers of its
  leaf net and 100.6 um from its driver.

Fixes (flow/macro_clock.tcl, flow/clock_balance.tcl, flow/cts.tcl): only the delay buffers that
reach back to the scan_clk port through buffers alone are removed (34 removed, 2 kept); a register
more than 30 um from the other registers of its net moves to a branch of the same tree and depth
within 30 um, or gets a copy of its branch buffer (14 moved, 5 with a buffer of their own); and a
tree buffer left without load is removed like a driver copy (``clkbuf_1_0_0_apb_clk``, whose net
had no parasitics and stopped the idle ratio check). On the clock tree database with placement
parasitics, on a scratch copy:

.. list-table::
   :header-rows: 1

   * - 4_cts, placement parasitics, SS
     - before
     - after
   * - top registers' spread
     - 59.9 ps
     - 51.5 ps
   * - skew over both levels
     - 76.2 ps
     - 52.7 ps
   * - insertion from the top pin
     - 487.8 ps
     - 487.8 ps
   * - ``write_addr[6]`` clock slew at TT
     - 97.8 ps
     - 8.3 ps
   * - hold buffers
     - 726
     - 619

The routed figures of that database were 140.0 ps of skew, so these estimates say little about
the routed result; see below.

Register names (rtl)
--------------------

The rtl check reads the RTL with each array word as its own register and merges nothing. Synthesis
had joined the words of ``u_rd_xbar.select_bank`` into one 30-bit word (``opt_mem_widen``), copied
``u_wr_arb.pointer``'s read addresses into 12 unnamed flops (``memory_dff``) and folded
``pop_stage[12]``, ``pop[4]`` and ``u_credit.ready_before`` into equal registers (``opt_merge``);
the other 2,050 unproved registers followed from these. With ``KEEP_REGISTERS`` (top only)
synthesis maps memories to flops before ``synth`` and keeps the flops through it. On a floorplan
database of the new netlist, ``signoff run --only rtl -D stage=2_1_floorplan`` proved 8,856 of
8,856 registers, 693 of 693 outputs, 8,832 clocks and resets and 3,281 macro inputs. The top has
34,427 cells and 8,848 flops after synthesis (34,474 and 8,855 before). The partition's netlist is
byte-identical.

Rebuild from a clean checkout
-----------------------------

``make signoff``'s stages ran in a fresh clone of commit d3c84f0 with an empty build folder
(``/var/cache`` on a new machine), the partition on its pinned 6 threads and the top on 9
(``make -j2 THREADS=9`` up to both GDS, then each sign-off and own check in turn, so that a failing
step does not stop the rest). Run ids: ``rel-d3c84f0-*`` in runs/runs.csv.

Partition (rel-d3c84f0-link): to GDS in 60 minutes; ``signoff run signoff/xch_link.toml``:
SIGNOFF PASS, 25 checks, setup +26.5 ps, hold +3.4 ps, 4.656 mW, 184,748 um of wire, the
figures of commit 500a464 to the last digit.

Top, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 34,427 cells, 8,848 flops
   * - placement
     - 46,118 um2 of cells, 74% (with the macros)
   * - clock tree
     - setup +9.5 ps, hold -80.8 ps (the RX lane inputs, a tool row), 630 hold buffers
   * - global route
     - setup +6.8 ps after repair, 49 more hold buffers, 6 overflow before repair
   * - detailed route
     - 12 passes in 44 minutes, 28,820 to 1 violation, 21.8 GB peak
   * - r1 ECO
     - setup -29.9 ps at the start (g_bank[5].u_bank.write_data_q[29]), 84 hold buffers, 403 nets
       routed again, one DRT-1231 retry (u_regs.wr_count[0][14]/SE), 1 violation after 9 passes
   * - shift ECO
     - hold -230.7 ps at the start, 1,177 new cells (1,072 HB1 and 105 BUFx2; the repair's own count, RSZ-0032, says 147 buffers and 105 resized), 2,049 nets routed again, 1 violation

``signoff run signoff/abaya_xch.toml`` on that top (rel-d3c84f0-top) gives SIGNOFF FAIL with 22
checks passed:

- rtl and lvs pass in substance and fail only on their pending rows: every register (8,856), output,
  clock, reset and macro input is proved, and the GDS traces without a short.
- routing: one M4 spacing marker between ``u_sched.u_wr_sched.u_macro`` and its pin net
  ``u_sched.rd_sched_data[0]``, left by the detailed route and kept through both ECOs.
- slack: setup -187.6 ps at SS in r1 and r2 on 694 endpoints, from APB registers to core clock gate
  enables and registers, paths that r1 times by set_max_delay. The shift ECO put seven HB1 delay
  cells on the worst of them (``u_apb.hold_addr[2]`` to ``_56697_/ENA``): in shift the APB
  registers are clocked about 250 ps before the core registers, and the crossings miss hold by up
  to 230 ps. The setup guard kept only the nets of r1 paths under 120 ps, and these had more. Hold
  misses by -72.5 ps (SS) and -81.6 ps (FF) in shift at ``u_apb.u_sync_request.sync_stage1``, the
  same crossing, and by -78 to -83 ps on the RX lane inputs in r1 and r2 (the tool row).
- clocks: 35 clock pins over the 60 ps slew limit at TT, worst ``u_apb.hold_addr[11]`` at 89.2 ps
  (44 pins and 155.7 ps before).
- electrical: 6 slew pins at 258.7 ps against 250 ps (258 pins and 3.655 ns before).

The own checks on the same databases: scan shift passes (120 chains, 41,837 flops); the four-state
check passes; the rate-switch check on the routed partition fails only on the steady R1 high pulse
(469.4 ps at TX, 470.2 ps at RX, seeds 1 to 3, as before); the clock tree check passes in r1 and
r2 at both corners, with core_clk skew 92.5 ps at SS and 62.0 ps at FF over both levels (140.0 before)
and insertion 515.5 ps; flat timing fails on the same setup and shift hold misses as sign-off and on
the unconstrained scan and test inputs (121 in r1 and r2, 78 in shift), with r1 hold +11.1 ps at SS.

An earlier attempt of this rebuild, at commit d3c84f0 on 12 threads for the top, stopped when its
machine was shut down during the shift ECO; its placement, clock tree and global route rows are
top-place-11, top-cts-07 and top-grt-12 (global route setup -6.4 ps on 12 threads against +6.8 ps
on 9: the global route depends on the thread count, the placement does not).

ECO fixes (top-ecofix-01)
-------------------------

Two causes from the release run's sign-off, fixed in flow/eco.tcl and switched on for the top in
flow/config_top.mk:

- The r1 ECO started at setup -29.9 ps at SS on short core paths (g_bank[5].u_bank.write_data_q[29],
  u_mask.issue_addr[7], u_regs.macro_data[4]) that global routing had met. With
  ``TOP_ECO_SETUP_MARGIN = 5`` it runs ``repair_timing -setup`` on the extracted wires with buffering,
  cloning and buffer removal off, ahead of its hold repair: the flow's setup went to +5.8 ps with 20
  resized cells, and the route needed no new wire beyond theirs (416 nets routed again, 1 violation
  after 9 passes, the same M4 marker).
- In shift the APB registers were clocked 260.6 ps before the core registers, so the shift ECO's hold
  buffers landed on APB to core crossings. With ``TOP_ECO_SHIFT_ALIGN = apb_root_clk root_clk`` the
  shift ECO first puts a chain of buffers on the APB test mux's scan_clk input (its B pin, live only
  with test_mode at 1): 12 BUFx4 in three rounds, 260.6 to 4.0 ps apart on the mean. The hold repair
  then found 1,179 endpoints under its margin (1,927 before) and put 803 HB1 cells on them (1,177 new cells before), 336 on
  scan inputs, 125 on D inputs and 82 behind input port buffers; the route ended with the same one
  violation after 7 passes.

Both ECOs ran again on the release run's 5_2_route database and SPEF (copies, by hand with the
Makefile's settings, 8 threads), then the final stage, the stream and the picture. ``signoff run
signoff/abaya_xch.toml`` ran in a worktree with the flow of commit eed6a84, whose build folder links the release run's
partition. Against the release run's own final database:

.. list-table::
   :header-rows: 1

   * - sign-off, top
     - rel-d3c84f0-top
     - top-ecofix-01
   * - setup, r1 and r2 at SS
     - -187.6 ps, 694 endpoints
     - -50.8 ps, 2 endpoints
   * - hold in shift
     - -72.5 ps SS, -81.6 ps FF (u_apb.u_sync_request)
     - passes at SS; -17.8 ps at FF on RX lane inputs (tool row)
   * - hold in r1 and r2 (RX lane inputs, tool row)
     - -77.9 to -83.1 ps
     - -77.9 to -83.1 ps
   * - slew pins over 250 ps at SS
     - 6, worst 258.7 ps
     - 29, worst 328.3 ps
   * - clock pins over 60 ps slew at TT
     - 35, worst 89.2 ps
     - 35, worst 86.1 ps
   * - routing markers
     - 1
     - 1
   * - checks passed
     - 22
     - 22 (size, equiv and gatesim in a second run, since the first found no synthesized netlist in its build folder)

The remaining setup miss, u_regs.macro_target[1] to u_regs.macro_data[4], runs through wire14063,
a BUFx2 that the r1 ECO's repair_design added on the OR2 ``_43477_``'s 130 um net (it splits it into
55 and 99 um). That repair_design runs for the test select nets with test_mode free, but acts on
every net. The ECO times new and changed nets on estimated wires: it read +5.8 ps after its sizing,
and the routed wires gave -50.8 ps. The next step is a second round of sizing on the extracted
final wires, and that repair_design limited to the test select nets. Flat timing of top-ecofix-01: r1
setup -50.8 ps at SS, +162.6 ps at FF, hold +10.7 and +7.5 ps; shift hold -2.5 ps at SS and -27.8
ps at FF (inside u_link_xp, a synchronizer's first stage); clock tree skew 93.2 ps at SS, 62.0 ps at
FF, insertion 515.9 ps; SLVT 10.5% of the top's cells.

Clock balance on global route (judged at global route, not routed)
------------------------------------------------------------------

The unfixed cause of the skew above is the gate tree leaves that cross the west bank rows, whose
routed capacitance the tree stage's placement estimate misses. flow/grt.tcl can balance the core
clock again on global route parasitics (``TOP_GRT_CLOCK_BALANCE``, a stage 4_2_balance of its own,
since the incremental routes leave the estimator in a state that ``repair_design`` refuses with
EST-0104): the early groups get delay buffers, each partition's core_clk pin is retrimmed to the new
register mean less its own insertion, and its scan_clk pin follows. Measured on the release run's
4_cts database with the clock tree check on estimated global route parasitics (the partition from
its routed SPEF), r1 at SS:

.. list-table::
   :header-rows: 1

   * - 5_1_grt, estimated global route parasitics
     - skew, both levels
     - top's own registers
     - SRAM lead
     - setup after repair
     - hold buffers in global route
   * - release run's flow
     - 84.5 ps
     - 69.7 ps
     - 56.6 ps
     - +6.8 ps
     - 49
   * - balance, partitions retrimmed
     - 53.6 ps
     - 53.6 ps
     - 76.2 ps
     - +6.7 ps
     - 101
   * - balance, partitions and SRAMs retrimmed
     - 78.7 ps
     - 78.7 ps
     - 52.1 ps
     - +6.4 ps
     - 124

The second trial first stopped on an SRAM whose two clock pins shared one trim chain (fixed: each pin
keeps its own). In the third, one group (g_stream[1].u_stream.mask_next) ended 47 ps past the
target, since the balance only delays groups and never takes a stage back. Its detailed route was
stopped after 20 minutes to free memory for the ECO-fix run, which had been killed for memory beside
it. The routed skew without the balance (92.5 ps) meets the limit, so the switch stays off.
