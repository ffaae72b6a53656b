Partition laid out again for the framer's ALIGN spacing, top kept with a views ECO (rel-138e668)
===============================================================================================

With lanes skewed by two or three words, a frame a few words after a corrupted word was lost with no
error. The receiver pairs the latest ALIGN of each lane within three words, and the framer sent the
ALIGN ahead of a waiting START two or three words after a periodic ALIGN, so an early lane's latest
ALIGN could be the second one while the late lanes showed the first. Commit 8370092 keeps ALIGN words
at least four words apart: a waiting START calls for its ALIGN once the last one is four or more
words back, and a RATE word never follows an ALIGN directly. The bench (commit 40e0f9d) now fails a
run when two ALIGN words leave a TX port fewer than four words apart, and the far-end model keeps
the same spacing. A new case in the ``rate`` run's loopback corrupts the word seven words ahead of
each frame's ALIGN, with lane skews up to three words and each START waiting one or two words after
a periodic ALIGN. On the framer of commit 30acb11 eight of the twelve runs fail, for example::

    BENCH FAIL 73150.500 ns: word 0x99 seven words ahead of a looped frame's ALIGN, lane skew of 3 words, phases 20 to 20: ERR 0x00020000, FAILED 0x00000114, PHASE_CUR 20, STATUS 0x01400ff0
    BENCH FAIL 32197.913 ns: port 0: ALIGN words 3 words apart on the TX lanes at R1

All twelve pass on the current framer.

The change is inside the partition, so the partition was laid out again from synthesis in a fresh
clone on an empty build folder (``make -j2 THREADS=8 route-link views-link``, 100 minutes). The
top's routed database of rel-a741998-top was kept, since the partition's outline and pins did not
change, and one ECO round was run on it against the new partition's views.

Partition
---------

Synthesis gave 29,465 cells (29,419 before). The outline derived from the cell area stepped from
110.160 to 110.592 um wide::

    Outline: cells 5775.4 um2 with scan, die 110.592 x 92.880 um

which would have moved every pin and voided the top's floorplan, so that run was stopped at global
route. Commit e2704c3 holds the outline at 110.160 x 92.880 um (``LINK_OUTLINE``). The floorplan
checks that a fixed outline is on the 0.432 and 2.16 um steps; with ``LINK_OUTLINE="110.1 92.88"``
it stops with ``LINK_OUTLINE 110.1 92.88 is off the 0.432 um step``. With the fixed outline::

    Outline: fixed at 110.160 x 92.880 um, cells at 57.6% of the core

The routed partition's LEF is byte for byte that of rel-c30d593 (``cmp`` on ``views/xch_link.lef``).
The first ECO found no hold miss (setup +74.2 ps, hold +3.7 ps at its start), and the shift ECO
inserted 377 hold buffers (726 on rel-c30d593).

.. list-table::
   :header-rows: 1

   * - Partition
     - rel-c30d593
     - rel-138e668
   * - Cells after synthesis
     - 29,419
     - 29,465
   * - Cell area, final
     - 6,596 um2
     - 6,574 um2
   * - Setup, hold (sign-off)
     - +49.9 ps, +3.7 ps
     - +74.2 ps, +4.6 ps
   * - Power, IR drop
     - 4.774 mW, 0.37%
     - 4.783 mW, 0.36%
   * - Utilization placed, final
     - 58.5%, 66.1%
     - 58.5%, 65.9%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Sign-off
     - PASS
     - PASS

The partition was signed off twice, once on the bench of commit 40e0f9d and once on that of commit
138e668, whose two bench changes came from the seed sweep below (``signoff run signoff/xch_link.toml
-j 6 --record``, 23 and 27 minutes). Both gave SIGNOFF PASS with the same figures; the mutant draw
caught 30 of 30 in the first and 29 of 30 in the second, where mutant 0 (the RX check gate's
``check_kind != KIND_NONE`` stuck at 1) survived again, as listed. runs/signoff_rel-138e668.txt holds
the second run's verdict lines.

The new views differ from the old ones at two inputs by more than 50 ps. ``core_rx_credit`` now
needs 8.7 ps of setup at SS where it needed -66.9 ps (its hold fell from 91.6 to 17.9 ps), and the
top still has more than 449 ps of setup slack there. ``scan_en`` fans out inside the partition to
four buffers spread over the block, where rel-c30d593 had one beside the pin, so the pin reads
22.1 fF at SS where it read 0.7 fF.

Top
---

The top's routed database of rel-a741998-top was timed against the new views first. Its sign-off on
that database (stopped after its timing checks) failed electrical alone::

    fail slew/r1/SS: 27 pins over; worst fanout785/A 0.3028 ns (at most 0.25), g_bank[0].u_bank.write_addr_q[6]$_DFF_P_/SE 0.3024 ns (at most 0.25)

Both nets are scan_en buffers of the top that drive a partition's ``scan_en`` pin (xn and yp): the
BUFx2 ``fanout786`` now sees 22 fF more. Setup stayed at +9.5 ps at SS, and hold missed only at the
RX lane inputs, as on the tool row.

Commit bb01df9 adds an ECO round outside the default build (``TOP_LINK_VIEWS_ECO``): the last
ECO's repairs once more, on the extracted wires of 5_7_eco, against the current partition views,
with the final database taken from it. It ran in the rebuild's folder, with the top's database
kept (``make -o build/abaya_xch/5_7_eco.odb TOP_LINK_VIEWS_ECO=1 route-top``)::

    eco: net net786: driver fanout786 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, worst load 302.8 -> 211.2 ps
    eco: net net946: driver fanout946 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, worst load 261.4 -> 184.8 ps

It resized those two drivers and no other cell, inserted no hold buffer and routed four nets again.
The detailed route read 44 violations after its first pass, at the resized cells, and 0 after the
third, in one attempt (35 minutes with extraction, final stage, GDS and picture). Setup stayed at
+9.5 ps at SS.

``signoff run signoff/abaya_xch.toml -j 6 --record`` on the final database of the views ECO (63
minutes, signoff 1.6d, commit 138e668) gave SIGNOFF OPEN: 27 checks pass, electrical among them, and
slack stays open on the tool row. Every endpoint that misses hold is an RX lane input (read from the
run's timing tables): 528 in r1 and r2 at SS, TT and FF (worst -110.9 ps at ``yp_rx_lane_data[123]``
in r2 at SS), 528 in shift at FF (-44.8 ps) and 406 in shift at TT (-24.7 ps); shift at SS has none.
Setup +9.5 ps at SS, power 49.596 mW at TT with the partitions' own runs, IR drop 2.25% on VDD and
1.58% on VSS, 34,454 cells by the sign-off's synthesis. The mutant draw caught 26 of 30 and 19 of 20
with the listed survivors, and coverage reads 99.03% of lines and 98.20% of branches. The twelve runs
took 22.7 s of simulation.

.. list-table::
   :header-rows: 1

   * - Top
     - rel-a741998-top
     - rel-138e668-top
   * - Setup at SS (sign-off)
     - +9.5 ps
     - +9.5 ps
   * - Hold at the RX lane inputs, worst (tool row)
     - -110.0 ps
     - -110.9 ps
   * - Power, IR drop VDD and VSS
     - 49.554 mW, 2.25%, 1.58%
     - 49.596 mW, 2.25%, 1.58%
   * - Sign-off
     - OPEN (slack)
     - OPEN (slack)

Own checks
----------

The checks ran in the run's build folder with the top's database kept (``make -o
build/abaya_xch/5_7_eco.odb TOP_LINK_VIEWS_ECO=1 ...``), the partition's at commit bb01df9 and the
top's after the views ECO.

.. list-table::
   :header-rows: 1

   * - Check
     - rel-a741998-top with rel-c30d593-link
     - rel-138e668
   * - flat timing r1 and r2, SS: setup, hold
     - +7.8 ps, +10.1 ps
     - +8.4 ps, +9.6 ps
   * - flat timing r1 and r2, FF: hold
     - +6.3 ps
     - +9.7 ps
   * - flat timing shift, SS and FF: hold
     - +26.3 ps, +9.1 ps
     - +22.7 ps, +9.7 ps
   * - core_clk insertion, skew over both levels (SS; FF)
     - 553.6 ps, 84.0 ps; 87.4 ps
     - 553.6 ps, 84.0 ps; 87.4 ps
   * - core_clk skew in each partition (SS)
     - 38.3 ps
     - 29.4 ps
   * - link clocks, worst insertion and skew (SS)
     - 313.8 ps, 32.2 ps
     - 315.4 ps, 35.0 ps
   * - scan shift, partition and top
     - pass, 28 and 136 chains
     - pass, 28 and 136 chains (10,345 and 50,242 flops)
   * - rate switch, steady R1 pulse at SS and FF
     - 470.1 ps high, 469.1 ps low
     - 468.9 ps high, 469.5 ps low
   * - partition utilization, placed and final
     - 58.5%, 66.1%
     - 58.5%, 65.9%
   * - idle ratio at TT
     - 70.19%
     - 70.16%

``make fourstate`` passes and ``make fourstate-case`` fails as expected. In the rate-switch runs every
flit arrives (9 frames each at seeds 1 to 4) and the only error is the count of steady pulses under
470.6 ps. ``scripts/check_floorplan.py`` passes the placed partition (58.5%, SLVT 8.3%) and fails the
final one on utilization alone (65.9%, SLVT 16.0%). The first ``make rate-switch-final fourstate``
stopped at the rate switch's failure, so the four-state checks ran on their own afterwards.

The first ``make idle-ratio`` failed in its power session::

    Warning 809: build/ownchecks/6_final/idle_ratio/idle.vcd line 2252062, Unknown variable type event.
    Error: stoll

The bench's new variables had moved Verilator's signal codes, so that ``link_period[0][0]`` got the
code ``#&``, and the VCD reader took the token ``#&`` of ``r0.9409999999999999 #&`` as a time. A
shortened trace found the line. The trace of rel-c30d593 has such codes on vectors and scalars only,
never on a real, and read without error, so the reader stops only at a code that follows a real
value. Commit 4893812 renames
codes that begin with ``#`` after the traced run (6,415 in that trace). The check then ran to its
verdict::

    idle             256      4256     23.278     18.701     14.790      1.270      1.933      100.0
    workload       32081     32731     33.180     25.416     17.078      1.208     13.108      100.0
    IDLE RATIO FAIL 70.16% of full load, at most 15%

``make slvt`` stopped after the partition, whose floorplan check fails on its final utilization as
listed, so the top's share was read from ``scripts/check_floorplan.py`` on its final database: 5,359
of 45,304 cells SLVT (11.8%). The same run fails the top's channels, 15 of 64.4 um, as listed. ``make idle-ratio-case``, with
the renamed codes, fails as expected (``IDLE RATIO FAIL 635.22% of full load``).

A top laid out from its tree against the new views was started in a separate build folder
(``make THREADS=8 route-top`` at commit 40e0f9d, which needs no views ECO). It had not finished when
this record was written.

Seeds
-----

The twelve runs at seeds 1 to 12, as configured, with ``+async`` and at the 10 ns APB period, were run
outside sign-off on the bench of commit 4ab8787 (one Verilator build as sign-off makes it, three runs
at a time). 427 of 432 passed. The five failures were ``+async`` runs of two bench checks that assume
link clocks in step:

- ``workload +async`` at seeds 4, 6 and 7: ``PERF 70 disagrees with the lanes, whose data spans 67.6
  cycles``. The check took the span over all ports. With ``+async`` each port has its own ALIGN
  times, so a START that comes to wait next to a periodic ALIGN waits up to three words longer on one
  port than on another, and PERF, which ends at the TX FIFO write, does not count that wait. Every
  port carries a flit of each slot, so commit 138e668 compares PERF with the longest port's own span
  (64.0 to 64.2 cycles over the 36 runs), within the same 4 cycles.
- ``merge +lockstep +async`` at seeds 3 and 12: ``the barrier followed the END word of port 1 1.7 core
  cycles sooner than that of port 3``. With ``+async`` every link clock has its own phase, and the
  END-to-barrier latencies spread over 21.6 to 23.4 ns (23.5 ns on every port without it). Both runs
  fail the same way on the bench and RTL of commit 30acb11, so this is older than the framer change.
  The check now applies with ``+lockstep`` and without ``+async``, as in the configured ``merge`` run.

With commit 138e668 the sweep passes 432 of 432. The new loopback case ran in all 36 ``rate`` runs,
with 6 to 19 corrupted frames each, 4 to 8 of them with the START waiting next to a periodic ALIGN.
The earlier record of 432 of 432 at commit 605d607 is not reproduced for the two ``merge +lockstep
+async`` runs, and how that sweep was run is not recorded.
