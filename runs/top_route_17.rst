Top clock slew at TT after the slew ECO (clean build of a2b1e7c, rebuild from 5_5_eco)
=====================================================================================

``make signoff`` from a clean checkout of commit a2b1e7c failed the top's clock slew in every
mode::

    abaya_xch:clocks:slew/r1/TT: 190.43 ps (at most 60), g_stream[4].u_stream.write_mask[11]$_DFF_P_/CLK; 10 of 8870 pins over

The same failure came out of a build of that commit in a fresh clone on an empty build folder
(``make -j2 THREADS=8 route-top``, run rel-a2b1e7c below).

Where the slew came from
------------------------

Each stage's database was read at TT with its extracted wires (the stage's SPEF) by a diagnostic
OpenSTA script that is not part of the flow: the register clock pins over 60 ps, and the clock path
of ``g_stream[4].u_stream.write_mask[11]`` upwards with each load's place and slew.

.. list-table::
   :header-rows: 1

   * - Stage of rel-a2b1e7c
     - write_mask[10], [11] /CLK
     - write_addr[5] /CLK
     - registers that changed cell
   * - 5_2_route
     - 54.5 ps
     - 30.3 ps
     -
   * - 5_3_eco, 5_4_eco
     - 54.4 ps
     - 30.3 ps
     - 0, 0
   * - 5_5_eco
     - 190.7 ps
     - 73.0 ps
     - 25
   * - 5_6_eco
     - 190.4 ps
     - 73.0 ps
     - 2

The leaf ``clknet_4_11__leaf__31139_`` (``clkbuf_4_11__f__31139_``, BUFx12f at 125.3, 133.1 um)
drives twelve registers within 17 um of it and ``write_mask[10]`` and ``[11]`` at x 91 um. The slew step of
5_5_eco (``flow/eco_design.tcl``) resized 25 scan flops from SDFHx1 to SDFHx2 for their data nets'
slew, among them ``write_mask[11]`` and ``write_addr[2]`` on that leaf::

    eco: net _01831_: driver g_stream[4].u_stream.write_mask[11]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L, worst load 242.7 -> 145.4 ps

A new master puts the clock pin elsewhere, so the ECO took the clock net's wires off and routed it
again. In the SPEF of 5_4_eco the leaf has 18.3 fF and 77 resistor segments summing to 4.0 kOhm; in
that of 5_5_eco 32.7 fF and 152 segments summing to 6.4 kOhm. ``clock_balance_grt_net_130`` (eight
registers of ``g_stream[1].u_stream.mask_next``, one of them resized) came back with 2.9 kOhm
against 1.9, and seven of its registers read 63 ps. The script's pins over 60 ps are 3 on the first leaf and 7 on the second,
ten as in the sign-off's count. No later step of the flow reads clock slew on extracted wires; the first ECO's clock leaf
step runs before these ECOs.

The fix
-------

Commit 84b1902: in the slew step, a driver with an input on a clock net (a register, a lockup latch,
a clock gate) keeps its cell, and its net gets the step's buffer halfway to its far loads, as a driver
whose wire sets the slew already did. On rel-a2b1e7c the register masters of 5_2_route, 5_3_eco and
5_4_eco are the same (read by script), and the 2 registers resized in 5_6_eco were resized by the same
slew step; 5_7_eco was not read.

A change to the tree stage tried first (commit 3abac3a, reverted in b33fd75) let a far register join
the leaf whose buffer would stand nearest once moved to its registers' centre. It did not address the
cause, and at global route against the same sources it was worse: 6 overflows against 0, 783,015 um
of wire against 773,241, and 32 register and macro clock pins over 50 ps at TT against 13, 19 of them
on two balance buffer nets of the clock gate ``_31128_`` (183.7 ps on ``clock_balance_grt_net_761``,
whose guides cover about 188 um for loads 18 um from their buffer). Its detailed route was stopped.
With it the partition's tree stage wrote a byte-identical database.

Rebuild from 5_5_eco (rel-b33fd75)
----------------------------------

The clone of rel-a2b1e7c was moved to commit b33fd75 and ``make -j2 THREADS=8 route-top`` run again
in it. The stage inputs are compared by content, and only ``flow/eco_design.tcl`` differs, so the
build ran 5_5_eco, 5_6_eco, 5_7_eco, the final stage and the GDS; the partition and the top up to
5_4_eco are those of rel-a2b1e7c, whose inputs are the same at b33fd75. In 5_5_eco the 25 registers
kept their cells::

    eco: net _01831_: driver g_stream[4].u_stream.write_mask[11]$_DFF_P_ (SDFHx1_ASAP7_75t_L) is clocked and keeps its cell, 242.7 ps
    eco: 21 drivers sized for the slew limit
    eco: 49 buffers on nets over 235 ps

and in 5_6_eco two more (``drop_count_q[31]``, ``g_stream[4].u_stream.write_addr[2]``), with 3 buffers.
The diagnostic script read ``write_mask[10]`` and ``[11]`` at 54.0 ps at TT after 5_5_eco and after
5_6_eco, and no register clock pin over 60 ps.

Sign-off of both levels on this build (runs/signoff_rel-b33fd75.txt):

- partition: SIGNOFF PASS, setup +74.2 ps, hold +4.6 ps (rel-b33fd75-link);
- top: SIGNOFF OPEN, 27 checks passed, slack open on the tool row ``top_rx_input_hold`` only
  (rel-b33fd75-top). The clock slew at TT is 53.991 ps at
  ``g_stream[4].u_stream.write_mask[10]$_DFF_P_/CLK``, 0 of 8870 pins over, in r1, r2 and shift;
  electrical passes, worst data slew 244.9 ps at SS against 250. Setup +7.8 ps at SS; hold misses
  only at the RX lane inputs: 528 endpoints in r1 and r2 at SS, TT and FF (worst -110.95 ps), in
  shift 528 at FF (worst -49.5 ps) and 490 at TT (worst -27.8 ps).

For the record, the tool's own clock check on the 5_6_eco database of rel-a2b1e7c, before the fix
(``signoff run signoff/abaya_xch.toml --only clocks -D stage=5_6_eco``), gives the clean build's figure::

    fail slew/r1/TT: 190.43 ps (at most 60), g_stream[4].u_stream.write_mask[11]$_DFF_P_/CLK; 10 of 8870 pins over

The two registers ``write_mask[10]`` and ``[11]`` stay on a leaf whose buffer stands 34 um to their right and
3.5 um higher, 6 ps under the limit at TT.

Own checks after layout on rel-b33fd75
--------------------------------------

This is the first default build (the top laid out from its tree against the current partition views,
with no views ECO) to reach them. ``make -j3 clock-tree flat-timing`` and ``make -k -j3 scan-shift
rate-switch-final fourstate idle-ratio slvt`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - rel-b33fd75
     - rel-138e668 (runs/top_route_16.rst)
   * - Clock tree, core_clk skew over both levels (at most 100 ps)
     - FAIL: 106.2 ps at SS, 95.0 ps at FF in r1 and r2; insertion 571.3 ps at SS; top registers
       93.8 ps, each partition 29.4 ps; SRAM clock pins 98.8 ps ahead of the registers at SS
     - 84.0 ps at SS, 87.4 ps at FF
   * - Link clocks (350 ps, 80 ps a domain)
     - worst domain 315.4 ps and 35.0 ps at SS (RX in r2)
     - 315.4 ps, 35.0 ps
   * - Flat timing across both levels
     - FAIL: setup -18.8 ps (TNS -50.5 ps) at SS in r1 and r2 at u_loc.rx_data_q[125]/D from
       loc_rx_data[125]; +180.8 ps at FF; hold +10.2 ps at SS and +7.9 ps at FF in r1 and r2;
       shift setup +521.9 and +695.9 ps, hold +28.3 and +8.4 ps at SS and FF
     - setup +8.4 ps at SS, hold +9.6 ps at SS and +9.7 ps at FF in r1 and r2
   * - Scan shift, both levels
     - PASS: 28 partition chains (10,345 flops), 136 chains over both levels (50,242 flops)
     - PASS
   * - Four-state
     - PASS
     - PASS
   * - Rate switch on the routed partition with SDF (E3)
     - FAIL, listed: every flit intact in seeds 1 to 4, the only error is the pulse count;
       468.9 ps high at the TX mux at SS, 469.5 ps low at the RX mux at FF, against 470.6 ps
     - the same
   * - Idle power ratio (E2), at most 15%
     - FAIL, listed: 70.13% (23.25 of 33.15 mW)
     - 70.16%
   * - SLVT share, at most 28%
     - partition 16.0% (5,492 of 34,327), top 11.6% (5,254 of 45,167)
     - 16.0%, 11.8%
   * - Floorplan check on the final databases
     - partition utilization 65.9% (listed), top channels 15 (listed)
     - the same

``make slvt`` stops at the partition's floorplan check, which fails on utilization as listed, so the
top's ``scripts/check_floorplan.py`` was run by hand for its SLVT share and channels.

The clock skew and the flat setup miss are new against rel-138e668, whose top was the database of
rel-a741998 with a views ECO, not a build from the tree. The path of the flat setup miss is a local
input with two HB4xp67 hold buffers (103.1 and 158.2 ps at SS), which stand on it from 5_4_eco on,
before the changed slew step runs; whether the later ECOs moved that path's slack was not read; flat timing starts that input's budget at a
partition register's clock arrival (529.7 ps at SS on that path). Neither was looked into further
here; both are listed in ``signoff/pending`` (top_clock_skew, top_flat_setup). Flat timing and the
clock tree check were not run on the final database of rel-a2b1e7c, which was not built before the
fix.

What was not run
----------------

The ``make signoff`` recipe was not run as one command: the partition and top sign-offs and the own
checks were run one by one as listed above, in a clone with no lock folder beside it, so the
sign-offs compared no lock. Since the top's sign-off exits cleanly with SIGNOFF OPEN, the recipe on
this build would go on past both sign-offs and the scan shift simulation and stop at
``rate-switch-final``, a listed miss (rate_switch_netlist). ``make ci`` on a fresh clone of commit
c71b5e4, with an empty build folder, passed in 15.4 minutes on this machine with no other run
beside it; ``.ci/run`` itself was not run.
