abaya-xch
=========

abaya-xch is the all-to-all net exchange unit of a multi-die logic emulator chip. Each die
of a 16-die board, wired as a folded 4x4 torus, has one. In each phase of a compiled
schedule the unit reads frame words from six frame banks, sends them over four link
ports (X+, X-, Y+, Y-) and a local port, and writes the words that arrive into the
banks, merging duplicated nets by masked writes. It is built in ASAP7 for 1.0625 GHz
(0.941 ns at SS 0.63 V 100 C) as a top level, `abaya_xch`, with one hardened link
partition, `xch_link`, used four times, and 15 SRAM macros.

![routed top level, run rel-b33fd75-top](runs/abaya_xch_route.png)

**Status: not signed off.** Run rel-b33fd75 (runs/top_route_17.rst) is the default build of commit
b33fd75 from an empty build folder: the partition, and the top laid out from its clock tree against
the partition's current views.

- The partition signs off: SIGNOFF PASS in r1, r2 and shift at SS and FF, setup +74.2 ps, hold
  +4.6 ps, IR drop 0.36% (rel-b33fd75-link, runs/signoff_rel-b33fd75.txt). Its final utilization
  misses the floorplan target (65.9% against 58% within 3 points), as before.
- The top passes every sign-off check but slack, which stays open on a tool row: the sign-off reads
  the RX lane inputs, which feed only partition registers, against the port clock and misses hold
  there by up to 110.95 ps (signoff/pending, top_rx_input_hold); setup is +7.8 ps at SS (run
  rel-b33fd75-top: SIGNOFF OPEN, 27 checks passed, slack open). Its register clock pins read at most
  53.99 ps of slew at TT against 60 ps.
- The project's own checks after layout on it: scan shift at both levels, four-state and the SLVT
  share pass; the core clock's skew over both levels (106.2 ps at SS against 100, top_clock_skew)
  and flat timing's setup at SS (-18.8 ps at a local input, top_flat_setup) are missed, as are the
  partition's final utilization, the top's channels, the idle power ratio (E2) and the rate-switch
  pulse widths (E3). Flat timing passes hold in every mode and corner, so it still stands in for the
  tool row's RX lane hold.

The slew ECO (`flow/eco_design.tcl`) no longer resizes a register or any other cell with a clock
input: it buffers that cell's output net instead, since a new master moves the clock pin and the
clock net would be routed again after the last step that reads clock slew. The build before that
change (commit a2b1e7c) failed the top's clock slew at TT, 190.43 ps on 10 of 8870 register clock
pins, after its 5_5_eco had resized 25 scan flops. The figures above come from commit b33fd75; the
partition and the top up to 5_4_eco were built at a2b1e7c, whose inputs to those stages are the same.

Run rel-138e668 (runs/top_route_16.rst), the top's database of rel-a741998 with one ECO round
against the current partition views (`TOP_LINK_VIEWS_ECO`, which the default build does not run),
gave the same sign-off verdicts and met the clock skew (84.0 ps) and flat setup (+8.4 ps).

The rate muxes' enable-to-NAND relation, which keeps a switch free of glitches, is timed by a
clock gating check at the mode's input NAND in r1 and r2, at every sign-off corner, and the
rate-switch netlist check runs with SS and FF delays. The tree stage moves leaf buffers that
the tree builder left more than 20 um from their registers to the registers' centre, before the
balance. Every miss is listed in `signoff/pending`.

The RTL was frozen at commit 1391f7b, and from then on an RTL change needs a reason from a report,
a review or a failing test. The changes since then each answer a failing bench case:

- commit 0897d65 corrected an assertion that did not allow for a port reset, and bbe47a8 fixed two
  receiver misses found at other seeds (runs/bench_mutants_02.rst);
- commits d1fa380 to 8e5168e fix ten defects shown at the ports and one found while writing their
  cases (runs/bench_defects_03.rst): a failed phase no longer waits for its write streams, every
  stream drops its port's input from FAILED until `RUN` is set again, a long frame's tail is
  dropped after its count error, the RX FIFO has 32 entries for the conflict bound, the receiver
  loses alignment on a marker of the other rate or after 64 words without one and takes an ALIGN
  again after a bad word, the framer sends no ALIGN on the old clock after a RATE word, PERF ends
  at the last flit, and the APB result survives a core reset;
- commit 8370092 keeps ALIGN words at least four words apart, which the `rate` run's loopback case
  with three words of lane skew and a corrupted word ahead of the frame, and the bench's spacing
  check on every TX port, fail without (runs/top_route_16.rst).

With the 32-entry RX FIFO each partition has 10,345 scan flops, so it has 28 scan chains and the
top's scan ports are 136 bits wide (24 of its own, 28 for each partition).

Targets and results
-------------------

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Throughput, 256-flit R1 phase (`phase_cycles`) | at most 73 core cycles | 70 | bench `workload`, RTL, commit 138e668 (sign-offs of rel-138e668) | met |
| Read latency, schedule to TX FIFO | at most 7 cycles | 6 by construction, asserted | RTL assertion, all bench runs | met |
| Bench at both levels | 12 runs pass | 12 of 12, top 33 of 33 items, partition 20 of 20 items with its loopback bench, 22.7 s of simulation; at seeds 1 to 12 each run as configured, with `+async` and at the specified 10 ns APB period, 432 of 432 | sign-offs of rel-138e668 at commit 138e668; seed sweep at 138e668 (runs/top_route_16.rst) | met |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.03% / 98.20% | sign-offs of rel-138e668 | met |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; partition 29 of 30, 19 of 20 (30 of 30 in its first sign-off of rel-138e668, on the bench of commit 40e0f9d); survivors listed in `signoff/pending` | sign-offs of rel-138e668 (top 91 caught by a case added in 81562b9) | met |
| Protocol models | no error or deadlock | 9 configurations pass, 13 broken variants caught | `make model`, `make model-faults` | met |
| Partition size | planned 20,000 cells, ceiling 40,000 | 29,465 after synthesis (24,258 before the 32-entry RX FIFO) | sign-off of rel-138e668-link | over the plan, under the ceiling |
| Top size, own cells | planned 18,000 cells, ceiling 36,000 | 34,473 after synthesis in the flow, 34,454 by the sign-off's count | `place-top`, rel-c30d593; sign-off of rel-138e668-top | over the plan, under the ceiling; see `doc/spec.rst`, Size |
| Partition utilization and outline | 58%, about 1:1.2 | 58.5% placed, 65.9% on the final database, 110.16 x 92.88 um, held since rel-c30d593 | `scripts/check_floorplan.py` on rel-138e668 (rel-c30d593: 66.1%) | met at placement, missed on the final database (signoff/pending) |
| Top setup at placement, SS | within 5% of 0.941 ns | r1 +42.3 ps, TNS 0, hold +11.6 ps | flow/report_place.tcl on the placed top of rel-c30d593 | met |
| SLVT share | at most 28% of cells | partition 16.0% (5,492 of 34,327 cells), top 11.6% (5,254 of 45,167 cells) on their final databases | `scripts/check_floorplan.py` on rel-b33fd75 | met |
| Scan chains | at most 400 flops a chain, chains inside their level | partition 28 of at most 370, top 24 of at most 370, and the partitions' bits joined to the top's ports; the scan shift simulation flushes the partition's 28 chains (10,345 flops) and the top's 136 chains with the partitions (50,242 flops) on the routed netlists | `scripts/check_floorplan.py`, `make scan-shift` (rel-138e668) | met |
| Top channels | at most 12 um | 8 um between partitions and 11 um from partitions to the near bank row, but 64.4 um from each partition to the macros of the far row, in 15 places | `scripts/check_floorplan.py` on the final top of rel-b33fd75 (as on rel-138e668, rel-c30d593, rel-3251d67 and the runs before) | missed (signoff/pending, top_channels) |
| Core clock insertion and skew | 595 ps, 100 ps over top and partitions | insertion 571.3 ps at SS; skew over both levels 106.2 ps at SS and 95.0 ps at FF, the top's own registers spreading 93.8 ps; each partition 29.4 ps at SS; SRAM clock pins 98.8 ps ahead of the registers at SS | `make clock-tree` on rel-b33fd75-top (rel-138e668-top: 84.0 ps at SS) | missed at SS (signoff/pending, top_clock_skew) |
| Link clock insertion and skew | 350 ps, 80 ps a domain | worst domain 315.4 ps (RX in r2) and 35.0 ps at SS | `make clock-tree` on rel-b33fd75-top | met |
| Routing | no overflow, no violation | partition and top: 0 overflow at global route and 0 violations after detailed route and after each ECO, the top's views ECO included | runs/top_route_15.rst, runs/top_route_16.rst; both sign-offs' routing checks pass | met |
| Sign-off in r1, r2 and shift at SS and FF (E1) | SIGNOFF PASS | partition: SIGNOFF PASS, setup +74.2 ps, hold +4.6 ps (rel-b33fd75-link); top: every check passes but slack, open on the tool row (setup +7.8 ps at SS; hold misses only at the RX lane inputs, by up to 110.95 ps) (rel-b33fd75-top) | runs/signoff_rel-b33fd75.txt | partition met; top open on a tool row |
| Four-state check, rate-switch check (E3) | no X on control outputs; no pulse under 470.6 ps, no lost flit | four-state passes, and its missing-reset case fails as expected; on the routed partition with SDF at SS and at FF no flit is lost and the only error is the count of steady R1 pulses under the limit, 468.9 ps high at SS and 469.5 ps low at FF | `make fourstate`, `make fourstate-case`, `make rate-switch-final` (rel-b33fd75, as on rel-138e668) | missed on the routed netlist by the steady duty distortion; the measurement needs restating |
| Idle power ratio (E2) | at most 15% | 70.13% at TT: 23.25 of 33.15 mW of standard-cell power stay when idle, 18.71 mW of them in the partitions and 14.76 mW in clock trees | `make idle-ratio` on the routed databases of rel-b33fd75 (rel-138e668: 70.16%) | missed: the partitions' clock trees and always-running link registers |
| Flat timing across both levels | no negative slack, nothing unconstrained | setup -18.8 ps at SS in r1 and r2 (TNS -50.5 ps, at the local input loc_rx_data[125]), +180.8 ps at FF; hold +10.2 ps at SS and +7.9 ps at FF in r1 and r2, +28.3 ps at SS and +8.4 ps at FF in shift; the data inputs of 50,242 scan flops and 195 synchronizer first stages are left out in shift once their conditions are proved; nothing unconstrained | `make flat-timing` on rel-b33fd75-top (rel-138e668-top: setup +8.4 ps) | setup missed at SS (signoff/pending, top_flat_setup) |
| IR drop | 2.5% top, 0.5% partition | partition 0.36% (static, fed over its M6 pins); top 2.37% on VDD and 1.53% on VSS from the bump feed points | `signoff run` on rel-b33fd75 | met |

Open items, with their figures and causes, are listed in `signoff/pending`. Each row names the
run or command that gave its figure; the runs are listed in `runs/runs.csv` with their records in
`runs/`. `runs/signoff.csv` holds the figures that the sign-off runs recorded with `--record`:
the partition's from rel-b33fd75-link and the top's from rel-b33fd75-top.
`runs/signoff_rel-b33fd75.txt` holds the verdict lines of both levels of that run (the files for
rel-138e668, rel-c30d593, rel-3251d67, rel-bbe47a8, bench-13, rel-bbce908 and top-route-12 those of
earlier layouts). The own checks ran with the Makefile's targets in the run's build folder. Rows
that name rel-138e668 or earlier runs were not measured again on rel-b33fd75.

The four bench cases that found the last RTL defects (commit 1391f7b) run inside the twelve
sign-off runs: on the RTL before that commit, `merge`, `wake`, `errors` and `reset_port` fail
(runs/bench_mutants_02.rst).

Known weaknesses of the bench: the survivors of the mutant draws, and why no port shows them, are
listed in `signoff/pending` (mutant_survivors), among them the partition's RX check clock gate held
open, which only a check inside the design sees and sign-off does not allow in a bench; a full RX FIFO is checked only in the partition's loopback
bench, which does not count at a release. Ten of the top's twelve bench runs drive APB at 2.5 ns
(`+apb_ns=2.5` in designs/abaya_xch.json), four times the specified 10 ns, which shortens them;
the APB crossing is then exercised at a clock ratio that the specification does not use, and only
the `workload` and `apb` runs use the specified period. The twelve runs took 22.7 s of simulation
in the top's sign-off of rel-138e668 (28.6 s at commit 78870a6 on a loaded machine), against the
40 s that sign-off allows. The ALIGN spacing defect shows only where this die's own framer feeds a
receiver, since the far-end model now keeps its ALIGN words four words apart too, so only the `rate`
run's loopback case reproduces it. That case sets the loop delay to 21 and 22 words to put each START
one or two words after a periodic ALIGN, which matches the current step-1 and crossing latency; if
that latency changes, the case fails on its count of such frames rather than passing. The spacing
check on the TX lanes counts an ALIGN only when its rate bit is the rate that the far end decodes
at. Other seeds are run outside
sign-off and CI, by hand: at commit 138e668 all twelve runs at seeds 1 to 12 pass as configured,
with random link clock periods (`+async`) and at the specified APB period, 432 of 432
(runs/top_route_16.rst). Before that commit the sweep failed five `+async` runs on two bench checks
that assumed link clocks in step; one of them, the barrier spread of `merge +lockstep`, fails at
seeds 3 and 12 with `+async` on the bench and RTL of commit 30acb11 too, so the 432 of 432 recorded
at commit 605d607 (runs/bench_defects_03.rst) is not reproduced by this sweep, and how that sweep
was run is not recorded.

Known weaknesses of the layout of rel-138e668, not all read again on rel-b33fd75: the top's hold at the RX
lane inputs is judged by flat timing only (the tool row), and the comment in flow/macro_clock.tcl
that keeps those nets out of repair gives an older estimate of what delaying them would cost (about
290 ps at SS); the measured cost is in runs/top_route_12.rst. The shift ECO and the scan output ECO
hold the APB, local and scan outputs 60 to 70 ps inside their hold budget for the flat reference
(`TOP_ECO_SHIFT_OUTPUT_HOLD`, `TOP_ECO_SHIFT_LOCAL_HOLD`, `TOP_ECO_SCAN_OUTPUT_HOLD`), since the top's
sessions take scan_clk's mean arrival over the top's registers alone. The SRAM clock pins lead the
registers by 84.8 ps at SS, where the plan has about 50 ps. Three root clock gates' clock inputs on
the always-on leaf `clknet_leaf_7_clk_on`, whose loads span 170 um, read up to 88.7 ps of slew at TT
in an OpenROAD session on the ECO databases 5_4_eco and 5_5_eco; sign-off's clocks check passes,
since the register clock pins that its timing session lists (60 ps at TT) leave the clock gates out,
and its 250 ps slew limit holds there; the views ECO did not touch that leaf. The partition's hold in
its own sign-off is +4.6 ps, within the 4 to 6 ps by which flat timing has read a block's hold worse
than the block alone; flat timing of rel-138e668-top reads the partitions' RX groups at +10.0 ps at
FF. The top's clock tree and its routing before the views ECO were made against the views of the
partition before the framer change. The new partition's `scan_en` pin reads 22.1 fF where the old one
read 0.7 fF, because its input now fans out to four buffers across the block, and the views ECO
sized the two top buffers that drive it; no other partition pin moved the top's timing by more than
its slack (runs/top_route_16.rst).

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review, protocol model notes, timing constraints note |
| `rtl/` | SystemVerilog: `common/` wrappers, `link/` the partition, `top/` the top level |
| `macros/` | simulation model of `fakeregfile_128x64` with the LEF's pins |
| `tb/` | top-level testbench, reference model, far-end link and local port models; the partition's loopback bench |
| `model/` | Murphi models of the link and phase protocol and of the sequencer pipeline |
| `constraints/` | SDC of both levels, modes r1, r2 and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, four-state simulation, rate switch) and their cases |
| `signoff/` | sign-off configurations, locked limits and the list of open items (`pending`) |
| `runs/` | run table, run records and layout pictures |

Tools
-----

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, rumur (for `make model`) and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, mutants and coverage on RTL at both levels through `signoff run --only
lock,design,bench,mutants,coverage`, the partition flow through placement with the early
sign-off checks at both levels, and the floorplan and scan check with its bad case. It took
13.4 minutes on a fresh clone of commit b36b140 with an empty HOME, beside the own checks of a
rebuild (11.0 minutes on commit 00ffed3 alone). With the current bench the top's mutant check
alone took 14 to 16 minutes with 4 jobs beside layout runs (commit c9a84e3). `make ci` on a fresh clone
of commit 06b7368 with an empty build folder and HOME took 16.5 minutes on this machine, beside a
mutants run, and on one of commit 85e03a1 20.5 minutes, beside a top route and the own checks.
Other targets:

| Target | Does |
|---|---|
| `make place-link`, `make place-top` | synthesis, scan, floorplan, power grid and placement of each level |
| `make views-link` | the partition's LEF and Liberty views for the top |
| `make model` | the Murphi models (outside CI, several minutes) |
| `make route-link`, `make route-top` | clock tree, routing, fill, extraction and GDS of each level |
| `make scan-shift`, `make scan-shift-case` | the scan shift simulation through every chain of both levels, and its bad case |
| `make coverage` | the coverage check at both levels |
| `make fourstate`, `make rate-switch`, `make rate-switch-final` | the project's own simulation checks (the last on the routed partition with its SS and its FF SDF) |
| `make flat-timing`, `make flat-timing-case` | timing across both levels, flat, in r1, r2 and shift at SS and FF, and its three bad cases |
| `make clock-tree`, `make idle-ratio`, `make slvt` | the clock tree's insertion and skew over both levels, the idle power ratio (E2) and the SLVT share |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of both levels and the own checks after layout; from a clean checkout both levels reached GDS in 3 hours 35 minutes and the partition's views came in the first 51 (`make -j2 THREADS=8`; the top's clock tree waits for the routed partition's views); the sign-offs took 17 and 27 minutes beside other runs (rel-3251d67; rel-bbe47a8: 2 hours 53 minutes without the balance on global route). On rel-c30d593 the larger partition took 96 minutes to its views, and its sign-off 28 minutes beside the top's route; the top's detailed route took 77 minutes and its five ECOs about 3 hours together, over two sessions, and each of its two sign-offs about an hour with the own checks beside it. On rel-138e668 the partition took 100 minutes to its views and each of its two sign-offs 23 and 27 minutes, the top's views ECO 35 minutes and its sign-off 63 minutes. The recipe stops at the first failing step; the release run ran each step in turn |

`build/` is made by the flow; a fresh checkout builds every result from committed files.
