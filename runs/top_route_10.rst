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
