Clock leaves with latches and dummy loads, buffered wire-bound nets, a slew round, and the APB outputs in shift
===============================================================================================================

The clean rebuild rel-397700c (runs/top_route_10.rst) left the top's sign-off open on slack (the RX
lane inputs only, the tool row top_rx_input_hold), electrical (32 slew pins over 250 ps at SS on
three nets) and clocks (20 clock pins over 60 ps at TT on one APB leaf), and flat timing failed in
shift at FF (hold -8.1 ps at ``apb_pslverr``). Each cause was read on that run's databases, the
changes went into commits c73b8f1, 94fa710 and bbce908, they were tried on an ECO test of that
run's routed top (top-ecotest-11), and both levels were rebuilt from a clean checkout.

Causes
------

Clocks. The leaf ``clknet_2_3_0__31110_`` (``clkbuf_2_3_0__31110_``, BUFx12f at x 188.8, y 114.8 um)
drives nine APB registers at y 174 to 189 um, the scan lockup latch ``scan_lockup_0`` at y 91 um and
the tree builder's dummy load ``clkload788`` (an INVx4 whose output drives no net) beside the buffer.
The clock leaf step took only leaves whose loads were all pins named CLK, so the dummy load's A pin
kept it out.

Slew. Of the three nets, two had drivers that the last ECO had sized up: ``place9872`` from BUFx6f to
BUFx24 (20 loads) and ``place6913`` from BUFx5 to BUFx10 (12 loads), read at 236.7 and 230.7 ps in
the session on the extracted wires of the shift ECO. A net whose driver changes is routed again, and
the new routes were longer (read from the databases of rel-397700c with ``dbWire::getLength``):

.. list-table::
   :header-rows: 1

   * - net, driver
     - loads
     - wire before the last ECO
     - wire after it
     - sign-off, SS
   * - ``net9744``, ``place9872``
     - 20
     - 130.3 um
     - 155.4 um
     - 295.8 ps
   * - ``net6785``, ``place6913``
     - 12
     - 148.6 um
     - 168.3 um
     - 274.7 ps
   * - ``net5916``, ``place6044`` (BUFx6f to BUFx16f)
     - 2
     - 186.5 um
     - 152.9 um
     - met

On such nets the larger cell took 8 to 18% off the slew where a gate sized from x1 to x2 took 40 to
47%: the wire sets the slew there. The ten nets that the ECO buffered all met the limit at sign-off.
The third net, ``g_bank[5].u_bank.read_data[40]`` (251.3 ps), was under the limit in the session and
not touched.

Flat timing in shift at FF. The APB outputs' ``-min 0`` counts from scan_clk's mean arrival. Sign-off
at the top reads ``apb_pslverr`` at +48.3 ps against the top's registers
(``g_stream[4].u_stream.pop_left[2]``); flat timing takes the partitions' registers too, whose mean
it finds at ``u_link_yn/u_framer.ready_sent[5]`` (381.0 ps at FF, on the link TX branch that scan_clk
takes in shift), and reads -8.1 ps: 56.4 ps apart.

Changes
-------

- flow/eco_clock_leaves.tcl (commits c73b8f1, 94fa710): a leaf's loads are its pins named CLK and
  the tree builder's dummy loads (no driven net); a net that also drives a buffer, a gate or a macro
  is a tree branch and is left alone. A split falls at the widest gap between neighbouring loads
  along the longer side, not at the half. The first version of c73b8f1 took every input pin as a
  load and split 25 nets on the ECO test, trunks among them; it was stopped before its hold repair.
- flow/eco_design.tcl (c73b8f1): the pins are read one by one, and every net with a load over the
  limit less ``TOP_ECO_SLEW_MARGIN`` (15 ps) is taken, not only those over the limit. A larger driver
  stays only if it brings the loads under that and takes at least a quarter off the worst slew;
  otherwise the driver keeps its cell and the net gets a BUFx6f halfway to its far loads. The limit
  is read from the constraints' ``set_max_transition`` by the Makefile.
- flow/eco_output_hold.tcl (new, c73b8f1), in the top's shift ECO: the hold repair sees the APB
  outputs 60 ps inside their hold budget (``TOP_ECO_SHIFT_OUTPUT_HOLD``); the constraints are
  unchanged.
- Makefile (bbce908): a slew round, ``5_6_eco``, after the last ECO: flow/eco_design.tcl and the
  ECO's setup and hold repairs again on the extracted wires of the last ECO's route, with no slew
  margin, so that only the pins over the limit change. The final stage starts from it.

ECO test (top-ecotest-11)
-------------------------

A copy of rel-397700c's build folder (``flow/eco.tcl`` as in commit 397700c, whose later change is a
comment, so that the partition's stages kept their inputs), with the top's three ECOs and the final
stage run again from its routed top (``5_2_route``) on 6 threads, beside the release run.

- First ECO: 5 clock leaves over 60 ps at SS; ``clknet_2_3_0__31110_`` (11 loads over 38.6 x 98.0 um,
  99.6 ps) split 2 + 9 (the latch and the dummy load on the copy), three more split, one moved.
  58 hold buffers; route clean after the first attempt.
- Shift ECO: 35 APB outputs 60 ps inside their hold budget; 913 hold buffers (807 on rel-397700c);
  route clean.
- Last ECO: 87 nets with a load over 235 ps among 121,434 input pins; 60 drivers sized, 27 nets
  buffered: ``net9744`` (BUFx24 would have given 236.7 of 257.2 ps), ``net6785`` and 18 more nets of
  BUF drivers, the two OAI21x1 nets that have no larger cell and five nets of HB1 delay cells; route
  clean.

``signoff run signoff/abaya_xch.toml --only timing`` on its final database:

- slack: setup met in every mode and corner (+10.4 ps); hold misses only at the 528 RX lane inputs
  (the tool row), as on rel-397700c;
- clocks: no clock pin over 60 ps at TT; the check failed only on its pending row
  (``abaya_xch:clocks``), which has nothing left to cover;
- electrical: 3 pins over 250 ps at SS, on three nets whose drivers the last ECO had sized, each
  with one or two loads: ``_01494_`` (``u_sched.issue_bank[16]``, SDFHx1 to SDFHx2, 287.4 ps at
  ``_56167_/A``), ``_16562_`` (AND3x1 to AND3x2, 281.2 ps) and ``_18730_`` (AND3x1 to AND3x2, 279.4 ps).
  The session had read 145.1, 148.9 and 143.8 ps after sizing. Their routes doubled: 73.1 to
  149.9 um, 75.0 to 149.9 um and 71.1 to 145.1 um, in the die's middle band (x 76 to 125 um, y 118 to
  166 um), where the 27 new buffers' nets also run. The same two AND3 nets were sized on
  rel-397700c too and met the limit there;
- sdc, constrained, exceptions, corners and parasitics pass.

Flat timing (``make`` of the four reports on the same databases): r1 at SS setup +10.4 ps, hold
+6.8 ps; r1 at FF hold +7.5 ps; shift at SS hold +27.6 ps; shift at FF passes, hold +2.6 ps at the
local output ``loc_tx_data[105]`` (the APB outputs now above it). r2 was not run on the test.

The slew round was then tried on the test's last ECO: its session read the same three nets at the
same figures as sign-off (287.4, 281.2 and 279.4 ps), sized the two AND3x2 drivers to AND3x4 (190.3
and 197.5 ps) and buffered ``_01494_`` (SDFHx3 gave 248.5 of 287.4 ps). Its route was killed by the
kernel's out-of-memory handler beside the release run's detailed route of the top (22 GB each on a
47 GB machine), so the test has no routed result for it; the release run is its first full run.

Clean rebuild (rel-bbce908)
---------------------------

A fresh clone of commit c72a520 on an empty build folder (``make -j2 THREADS=8``, the partition
pinned at 6 threads), pulled to bbce908 before the top's ECOs and to 5775082 (pending rows and
records) before sign-off. The commits between c72a520 and bbce908 change only the top's ECO stages,
so every stage's inputs are those of commit bbce908. The top's make was stopped (SIGSTOP) for about
30 minutes before its detailed route while the ECO test held the memory. Both levels reached GDS in
3 hours 26 minutes.

- Partition: the same figures as rel-397700c (its stages have the same inputs); SIGNOFF PASS, setup
  +26.5 ps, hold +3.4 ps.
- Top before the ECOs: the same as rel-397700c (global route 5 overflow before repair, setup
  +10.5 ps; detailed route 0 violations after 7 passes, setup -12.5 ps on the extracted wires).
- Top ECOs: the same steps and counts as on the ECO test (5 clock leaves, 58 and 913 hold
  buffers, 60 drivers sized and 27 nets buffered), each route clean at its first attempt. The slew
  round read the test's three nets at the test's figures, sized the two AND3x2 drivers to AND3x4,
  buffered ``_01494_``, and its route was clean.
- ``signoff run signoff/abaya_xch.toml --only electrical`` on its final database (before the
  sign-off, to settle the pending rows): no pin over a limit; the check failed only on its pending
  row, which was removed (commit 5775082) together with the clocks row, since the ECO test had
  passed clocks.

Sign-off (runs/signoff_rel-bbce908.txt): the partition SIGNOFF PASS (25 checks); the top SIGNOFF
OPEN, 27 checks passed, electrical and clocks among them, setup +10.4 ps in every mode and corner,
and slack open on hold at the RX lane inputs alone (528 endpoints in r1 and r2 at SS, TT and FF,
worst -83.1 ps; in shift 25 at TT, -5.8 ps, and 528 at FF, -28.4 ps): the tool row
top_rx_input_hold.

Own checks in the same build folder:

- scan shift: 120 chains, 41,837 flops read back;
- four-state: pass;
- clock tree: core_clk insertion 495.9 ps, skew 77.4 ps at SS (47.6 ps at FF); link domains at most
  309.2 ps (RX in r2) with 47.4 ps of skew at SS;
- flat timing: passes r1, r2 and shift at SS and FF; setup +10.4 ps at SS; hold +6.8 ps at SS and
  +7.5 ps at FF in r1 and r2, +27.6 ps at SS and +2.6 ps at FF in shift (``loc_tx_data[105]``);
- idle ratio 71.25% (fails, E2); rate switch on the routed partition: 469.4 ps at TX, 470.2 ps at
  RX against 470.6 ps (fails, E3);
- floorplan: partition utilization 64.2% on the final database (fails), top channels 15 gaps of
  64.4 um (fails); SLVT 14.7% and 10.8%;
- top at placement (flow/report_place.tcl): r1 +6.5 ps, hold +11.5 ps.
- flat timing's three bad cases (``make flat-timing-case``) fail as they should.
