A last ECO on the extracted wires, flat timing's accounting, and a rebuild from a clean checkout
==============================================================================================

The top of the ECO-fix run (top-ecofix-01, runs/top_route_08.rst) left four sign-off checks open:
slack (setup -50.8 ps on 2 endpoints, and the RX lane input hold of the tool row
top_rx_input_hold), electrical (29 slew pins over 250 ps at SS), clocks (35 clock pins over 60 ps
at TT) and routing (one M4 marker). The causes were traced on that layout, the top's ECO chain
changed, and the changes were tried on the routed top of the clean rebuild of commit d3c84f0 before
both levels were rebuilt from a clean checkout.

ECO test (top-ecotest-09)
-------------------------

The release run's ``5_2_route`` database and SPEF of commit d3c84f0 (rel-d3c84f0-top-drt, the
same bytes that a clean build at 9 threads gives), with the partition's views of that run, took
the top's ECO chain by hand with the Makefile's settings on 9 threads: the r1 ECO, the shift ECO and
a new last ECO, then the final stage. ``signoff run signoff/abaya_xch.toml --only
slack,electrical,clocks,routing,parasitics,corners`` and the flat timing and clock tree scripts
then ran on its final database.

r1 ECO, test select nets. ``repair_design`` had run on every net with test_mode free, and split the
OR2 ``_43477_``'s 130 um net with a BUFx2 (``wire14063``) that the ECO timed on an estimated wire;
its route cost 50.8 ps of r1 setup at sign-off. flow/eco_test_select.tcl now holds every other net
by the database's do-not-touch flag during that repair: 9 test select nets (``test_mode`` through
``net11404`` to the partitions' test pins and the gate test enables), 41,250 nets held, 3 buffers
in 2 nets and 1 resize. The first try held the nets by name through STA, which did not find the
names of bus bits as the database writes them (``bank_write_data\[106\]``), and was stopped.
Setup after the ECO's sizing: +5.8 ps, as before.

Shift ECO: unchanged, 12 BUFx4 on the APB test mux's scan_clk leg (261.5 to 4.9 ps), 807 hold
buffers.

Last ECO (5_5_eco, new): r1 at SS and FF on the extracted wires of both earlier ECOs.

- Slew: ``report_check_types`` listed about 100 pins over 250 ps at SS, more than sign-off's 29
  on top-ecofix-01, since the r1 ECO no longer repairs every net. ``repair_design`` without margin
  found 50 violations, put 42 buffers on 50 nets, resized 7 cells and reported none left.
- Setup by sizing, margin 5 ps: +4.3 to +6.9 ps, one cell resized.
- Hold in r1: only the 528 RX lane inputs miss (-80.7 ps), which the flow keeps out of repair.
- Clock leaves (flow/eco_clock_leaves.tcl): three leaves had a clock pin over 60 ps at SS, the
  same three whose pins sign-off had over 60 ps at TT (98.7, 87.3 and 73.7 ps at SS; the next
  leaf 59.6 ps). ``clknet_leaf_10_clk_gated`` (4 gates over 48.6 x 8.1 um) and
  ``clknet_2_3_0__31110_`` (15 APB registers over 37.9 x 96.1 um, 87 um from their buffer) were
  split in two with a copy of their buffer at each half's centre, and
  ``clkbuf_4_3__f__31122_`` moved to its 21 registers' centre, 40 um away.
- The net at the route marker (``u_sched.rd_sched_data[0]``) lost its wires to be routed from the
  start; this step is taken out again, see Routing below.
- Detailed route: 1,378 violations after the first pass, 1 after 9 passes (the same marker).

Sign-off on that final database:

.. list-table::
   :header-rows: 1

   * - check
     - top-ecofix-01
     - top-ecotest-09
   * - setup, every mode and corner
     - -50.8 ps at SS in r1 and r2
     - met
   * - hold
     - RX lane inputs: -77.9 to -83.1 ps in r1 and r2, -17.8 ps in shift at FF
     - the same inputs only: -77.9 to -83.1 ps, -18.1 ps in shift at FF (323 endpoints)
   * - electrical
     - 29 slew pins at SS, worst 328.3 ps
     - 16 at SS, 7 at TT, 1 at FF, worst ``place6072/A`` 320.3 ps
   * - clocks
     - 35 clock pins over 60 ps at TT
     - passes; fails only on its pending row, which nothing fails under
   * - routing
     - 1 marker
     - 1 marker, the same

The own checks on it: the clock tree passes in r1 at SS and FF (core_clk skew 98.7 ps over both
levels at SS against 100 ps, insertion 521.5 ps, the top's registers 76.6 ps; 93.2, 515.9 and 70.8
on top-ecofix-01); flat timing, see below.

Slew repair to the wrong limit
------------------------------

The 16 pins that sign-off still read were on nets that ``repair_design`` had left as they were
(``place6073``'s BUFx5 on 184.6 um of wire to two loads, 320.3 ps at ``place6072/A``; ``place8717``'s
BUFx2 on 130.8 um to six OA222 pins, 295.9 ps). ``repair_design`` takes the cells' own limit, 320 ps
in the kit's Liberty (``default_max_transition``), and not the constraints' ``set_max_transition 250``
on the design, which ``report_check_types`` and sign-off read. In the same session it then reported
no pin over 250 ps: the nets that it looks at get estimated wires.

A second version (flow/eco_design.tcl of commit a8f5071) gave each net with a load over the limit
on the extracted wires, read by STA before any repair in the session, a BUFx6f halfway between its
driver and the centre of its far loads (those beyond half the farthest distance), which then drove
them, and ran ``repair_design`` with a slew margin of 22% (320 x 0.78 = 249.6 ps). Tried on the
test's ``5_4_eco`` database in a session without routing: 50 buffers on 50 nets, then
``repair_design`` found 288 violations, put 257 buffers on 239 nets and resized 62 cells. In the clean
rebuild below (rel-a8f5071-top-eco5) that version's detailed route went 7,069, 365, 7,442, 738 and
down to 367 violations, 108 of them shorts, and stayed there for the last three of its 11 passes:
the midpoints of the long nets lie in the die's crowded middle band (x 86 to 110 um, y 111 to 173 um
for most of them). Sign-off's electrical check on that database read 27 pins over 250 ps at SS, worst
295.0 ps at the input of one of the new buffers (``slew_eco_16``), since the flop outputs that drive
them are too weak for the first half of the wire. The version was taken out (commit cfc6b12), and the
last ECO runs ``repair_design`` without margin as in the test.

Routing
-------

The marker lies at the corner of ``u_sched.u_wr_sched.u_macro`` (x 190.944 to 190.968, y 143.520 to
143.568 um). The two schedule SRAMs abut: ``u_sched.u_rd_sched.u_macro`` stands directly above
``u_sched.u_wr_sched.u_macro`` (190.944 to 207.664 um wide, 101.52 to 143.52 and 143.52 to
185.52 um high), and the upper macro's pin ``rd_out[0]``, which drives ``u_sched.rd_sched_data[0]``,
is an M4 shape at y 143.568 to 143.592, 48 nm above the lower macro's obstruction. Routed again from
the start in the test's last ECO, the net kept the marker at the same place: no route to that pin
clears it. The floorplan needs a gap between the two macros (not yet made; it changes every stage of
the top). The reroute step was taken out of the last ECO again.

Flat timing: accounting and the shift hold inside the partitions
-----------------------------------------------------------------

On top-ecofix-01 flat timing had listed 121 unconstrained endpoints in r1 and r2 and 78 in shift.

- Shift: the 78 are the top's clock gate test enables. The flat session read the SDC in the flow's
  form, which sets them to don't-care so that OpenSTA passes the gated clock, and a don't-care pin
  driven from scan_en has no launching clock. scripts/flat_design.tcl now reads the constraints as
  sign-off reads them (``SIGNOFF_MODE``); its own step then finds the gates' held inputs by their
  logic value and counts them as held (294 in shift).
- r1 and r2: 120 of them are the first flop of each scan chain (24 at the top, 24 in each
  partition), whose scan input has only the scan_in ports as its data; those ports carry no input
  delay in the functional modes, where scan_en is held at 0. scripts/flat_timing.tcl counts a scan
  input whose every unconstrained path starts at a scan_in port as a chain head, apart; any other
  unconstrained endpoint fails. The 121st was the always-on gate's enable, now counted as held. The
  new case tests/cases/flat_timing_unclocked_scan_input (``make flat-timing-case``) disables a top
  scan flop's arcs, so that the next flop's scan input has no clocked start, and the check fails with
  ``FAIL 1 unconstrained endpoints {aligned_q[0]$_DFF_P_/SI}``.

On top-ecofix-01's databases the check then reads 0 unconstrained endpoints in r1 at SS (120 chain
heads) and in shift at FF.

Shift hold inside the partitions (-27.8 ps at FF at
``u_link_xp/u_rx_fifo.u_sync_read_ptr.sync_stage1[1]``, -2.4 ps at SS at
``u_link_yp/u_framer.flit_data[70]``): core-side registers of a partition launch to link-side
registers, all on scan_clk in shift. The two clocks part at the top's ``clkbuf_1_1__f_scan_clk``
(58 ps after the scan_clk pin at FF): the core side runs through the test mux, the core tree and the
partition tap to the partition's core_clk pin, the link side through the chain of BUFx4 stages that
the tree stage put ahead of the partition's scan_clk pin (11 on ``u_link_xp``), so about 300 ps of
each path are not common. The tree stage aligned the two pins' late arrivals at SS on placement
parasitics (399.1 and 393.9 ps at ``u_link_xp``), and on the routed top they stay within 11 ps at SS;
but the hold check takes the early launch, derated by 0.95, against the late capture, derated by 1.05.
In the worst path at SS the launch leaves the core tap ``clock_tap_27`` at 322.4 ps and the capture
the last stage of the chain, ``clock_trim_47``, at 401.5 ps; at FF 204.3 and 242.3 ps on
``u_link_xp``. The partition alone times both pins from one ideal clock, with its shift ECO's hold
margin of 10 ps, and cannot see this. Next step: the partition's shift constraints give the paths
between its core_clk and scan_clk pins' registers the top's spread (two clocks on the two pins with
a hold uncertainty between them of about 45 ps), so that its shift ECO repairs them; this changes
the partition and so every stage after it.

Flat r1 setup on the test's final database: -5.4 ps at the output port ``loc_tx_valid``. Its output
delay counts from a register at the mean clock arrival (``at_mean_arrival``); flat, the mean takes
the partitions' registers too, and sign-off at the top, which reads the partitions as timing views,
takes the top's own registers and reads the port as met.

Rebuild from a clean checkout (rel-cfc6b12)
-------------------------------------------

A fresh clone of commit 78f7ac5 on an empty build folder under ``/var/cache``, the partition on its
pinned 6 threads and the top on 9 (``make -j2 THREADS=9``), in two make runs: up to the top's
``5_2_route.spef``, then, after a pull of commit a8f5071, to both GDS. The top's last ECO of a8f5071
did not route (above); after a pull of commit cfc6b12 only that stage and the final stage ran again.
Stages run again only when their inputs' content changes, and ``make`` at commit cfc6b12 then finds
every stage of both levels up to date, so every figure here is that of commit cfc6b12. The top's
netlist, placement and clock tree databases are those of the rebuild of commit d3c84f0 byte for byte;
the databases of both levels from global routing on differ in their bytes from that rebuild's, and
the partition's sign-off figures and the top's stage figures up to the r1 ECO are equal to it.

Partition (rel-cfc6b12-link): to GDS in 58 minutes; ``signoff run signoff/xch_link.toml``: SIGNOFF
PASS, 25 checks, setup +26.5 ps, hold +3.4 ps, 4.656 mW, 184,748 um of wire, in 12 minutes.

Top, stage by stage (the logs of the ECO test of the same stages read the same):

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement, clock tree, global route
     - as rel-d3c84f0 (runs/top_route_08.rst): setup +25.3, +9.5 and +6.8 ps, 630 hold buffers at the tree
   * - detailed route
     - 28,820 to 1 violation in 12 passes
   * - r1 ECO
     - setup -29.9 to +5.8 ps by sizing, 9 test select nets repaired, 84 hold buffers, 192 nets routed again, 1 violation
   * - shift ECO
     - hold -231.5 ps at the start, 12 BUFx4 on the APB test mux's scan_clk leg, 807 hold buffers, 1 violation
   * - last ECO (cfc6b12)
     - setup +4.3 to +7.0 ps, 50 slew nets repaired with 42 buffers, 3 clock leaves, 114 nets routed again, 1 violation
   * - last ECO (a8f5071, rel-a8f5071-top-eco5)
     - 367 violations, 108 shorts, after 11 passes; taken out

``signoff run signoff/abaya_xch.toml`` on the final top (rel-cfc6b12-top, 26 minutes): SIGNOFF FAIL
with 24 checks passed, drc, lvs, rtl, equiv, gatesim, structure, crossings, mutants, power (48.4 mW),
ir (2.18%) and levels among them.

- slack: setup met in every mode and corner, +7.0 ps at SS. Hold misses on the RX lane inputs, -77.9
  to -83.1 ps in r1 and r2 and -17.6 ps in shift at FF (the tool row top_rx_input_hold), and on 38
  endpoints at FF in r1 and r2 from ``g_stream[1].u_stream.mask_next`` to ``mask_word``, worst -9.7 ps:
  the launching gate ``_56685_`` takes its clock from ``clock_leaf_eco_0``, the copy that the last
  ECO's clock leaf step put in after its hold repair. The test had the same 566 misses at FF.
- electrical: 16 slew pins at SS, 7 at TT and 1 at FF, worst ``place6072/A`` 320.6 ps, the pins of
  the ECO test.
- clocks: passes; the check fails only on the pending row, which nothing fails under (removed).
- routing: the one M4 marker.

Own checks on the same databases: scan shift passes (120 chains, 41,837 flops); the four-state check
passes; the rate-switch check fails as before on the steady R1 high pulse (469.4 ps at TX, 470.2 ps
at RX; the low pulses 471.8 and 471.0 ps); the clock tree check passes in r1 and r2 at both corners
(core_clk skew 98.7 ps at SS and 67.1 ps at FF over both levels, insertion 521.5 ps, link domains at
most 309.2 ps and 47.4 ps); flat timing fails (r1 and r2: setup -5.8 ps at SS at ``loc_tx_valid``,
hold -9.7 ps at FF at ``g_stream[1].u_stream.mask_word[104]``; shift: hold -2.6 ps at SS and
-27.9 ps at FF inside the partitions; nothing unconstrained), and the flat timing cases fail as they
should.

Trial: the clock leaf step ahead of the hold repair (top-ecotest-09b)
---------------------------------------------------------------------

The last ECO ran again on rel-cfc6b12's ``5_4_eco`` database by hand, with the clock leaf step moved
ahead of the hold repair (``ECO_BEFORE_HOLD="flow/eco_clock_leaves.tcl flow/eco_design.tcl"``, no
``ECO_AFTER_HOLD``; not committed). The hold repair then found 625 endpoints under its margin (528
before, all of them RX lane inputs, which stay out of repair) and put in 97 hold buffers; 308 nets
were routed again. ``signoff run --only slack,electrical,clocks,routing,parasitics,corners`` on its
final database: the 38 misses at FF inside ``g_stream[1]`` are gone (r1 and r2 hold at FF fail only
on the 528 RX lane inputs, and shift at FF on 218 against 297), setup is met, and the 16 slew pins
are the same. But its detailed route went 1,428, 129, 1,558 and 258 down to 130 violations, 40 of
them shorts, and stayed there for the last five of its 11 passes, so the variant is not taken as it
is. Next step: find where the new hold buffers crowd the route, and give the ECO's route room there.
