abaya-xch
=========

abaya-xch is the all-to-all net exchange unit of a multi-die logic emulator chip. Each die
of a 16-die board, wired as a folded 4x4 torus, has one. In each phase of a compiled
schedule the unit reads frame words from six frame banks, sends them over four link
ports (X+, X-, Y+, Y-) and a local port, and writes the words that arrive into the
banks, merging duplicated nets by masked writes. It is built in ASAP7 for 1.0625 GHz
(0.941 ns at SS 0.63 V 100 C) as a top level, `abaya_xch`, with one hardened link
partition, `xch_link`, used four times, and 15 SRAM macros.

![routed top level, run rel-3251d67](runs/abaya_xch_route.png)

**Status: not signed off.** Both levels were rebuilt from a clean checkout on an empty build folder
(runs/top_route_14.rst, run ids `rel-3251d67-*`): a fresh clone of commit 3251d67. The figures below
come from that rebuild unless a row names another run. The later commits change only records, this
README and the pending rows. The partition signs off: SIGNOFF PASS in r1, r2 and shift at SS and FF
with setup +28.0 ps and hold +6.0 ps. The top's sign-off is SIGNOFF FAIL: 25 checks pass, drc, lvs,
rtl, equiv, gatesim, structure, mutants, power, ir, routing and levels among them, and setup is met
in every mode and corner (+11.9 ps at SS), but clocks and electrical fail on two clock leaves that the
ECOs changed, and slack stays open on the hold of the RX lane inputs, a tool row: sign-off at the top
reads those inputs against the port clock, since its mean clock arrival leaves out the partitions'
registers, while flat timing across both levels, which takes them, passes hold there. The rebuild
before it, rel-bbe47a8 (commit bbe47a8's flow, runs/top_route_13.rst), remains the best top: SIGNOFF
OPEN on that tool row alone.

This rebuild carries the flow changes for the core_clk skew over both levels, which rel-bbe47a8 had
missed at SS (123.9 ps against 100): the partition's tree stage balances its own core_clk, each
partition's tap counts from the midpoint of its view's clock tree paths, and the top balances its tree
again on global route parasitics. Before the ECOs the skew read 80.2 ps at SS and 80.3 ps at FF. The
top's first ECO then moved a clock leaf of the local write stream 35 um to its registers, to meet the
clock pin slew limit, and its new input wire put those 20 registers about 45 ps late (132.7 ps at SS).
The same move broke the slew limit at the far-sink buffer on that leaf's parent net (electrical), and a
later ECO left another leaf with 163.4 ps of clock pin slew (clocks). The own checks pass the scan
shift, the four-state check and flat timing at SS. They fail flat hold at FF, by 2.0 ps in r1 and
r2 and by 3.2 ps in shift, the core_clk skew, the idle ratio (E2, a design miss), the
partition's final utilization, the top's channel widths and the rate-switch netlist check (E3, a
steady duty distortion of 0.9 ps). Every miss is listed in `signoff/pending`.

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
  at the last flit, and the APB result survives a core reset.

With the 32-entry RX FIFO each partition has 10,345 scan flops, so it has 28 scan chains and the
top's scan ports are 136 bits wide (24 of its own, 28 for each partition).

Targets and results
-------------------

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Throughput, 256-flit R1 phase (`phase_cycles`) | at most 73 core cycles | 70 | bench `workload`, RTL, commit bbe47a8 (sign-off of rel-3251d67) | met |
| Read latency, schedule to TX FIFO | at most 7 cycles | 6 by construction, asserted | RTL assertion, all bench runs | met |
| Bench at both levels | 12 runs pass | 12 of 12; partition also its loopback bench; at seeds 1 to 40, 480 of 480 pass, with `+async` at seeds 1 to 12 120 of 120, and at the specified 10 ns APB period 144 of 144 | `make ci`, commit 162144c; seeds in runs/top_route_13.rst | met |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.40% / 98.64% | sign-off of rel-3251d67 (and rel-bbe47a8); `make ci`, commit 162144c | met |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30, 19 of 20; partition 30 of 30, 19 of 20; survivors listed in `signoff/pending` | sign-off of rel-3251d67 (and rel-bbe47a8); `make ci`, commit 162144c | met |
| Protocol models | no error or deadlock | 9 configurations pass, 13 broken variants caught | `make model`, `make model-faults` | met |
| Partition size | planned 20,000 cells, ceiling 40,000 | 24,258 after synthesis | `place-link`, rel-3251d67 | over the plan, under the ceiling |
| Top size, own cells | planned 18,000 cells, ceiling 36,000 | 34,427 after synthesis | `place-top`, rel-3251d67 | over the plan, under the ceiling; see `doc/spec.rst`, Size |
| Partition utilization and outline | 58%, about 1:1.2 | 58.3% placed, 64.9% on the final database, 99.8 x 84.2 um | `place-link`, `scripts/check_floorplan.py` (rel-3251d67; rel-bbe47a8: 64.2%) | met at placement, missed on the final database (signoff/pending) |
| Top setup at placement, SS | within 5% of 0.941 ns | r1 +42.0 ps, TNS 0, hold +11.5 ps | flow/report_place.tcl on the placed top of rel-3251d67, the same as rel-bbe47a8 | met |
| SLVT share | at most 28% of cells | partition 12.6%, top 11.0% on the final databases | `scripts/check_floorplan.py` (rel-3251d67) | met |
| Scan chains | 24 a level, at most 400 flops | partition 24 of at most 345, top 24 of at most 369; all 120 chains of the routed top and partitions flushed (41,909 flops) | `scripts/check_floorplan.py` (rel-bbe47a8), `make scan-shift SCAN_SHIFT_TOP_DB=build/abaya_xch/6_final.odb SCAN_SHIFT_LINK_DB=build/xch_link/6_final.odb` (rel-3251d67) | met |
| Top channels | at most 12 um | 8 um between partitions and 11 um from partitions to the near bank row, but 64.4 um from each partition to the macros of the far row, in 15 places | `scripts/check_floorplan.py` on the routed top (rel-3251d67, as on rel-bbe47a8, top-route-12 and rel-bbce908) | missed (signoff/pending, top_channels) |
| Core clock insertion and skew | 595 ps, 100 ps over top and partitions | insertion 571.5 ps; skew 132.7 ps at SS and 121.1 ps at FF (80.2 and 80.3 ps on the same rebuild before the ECOs); the top's own registers span 132.7 ps, set by the 20 registers behind the clock leaf that the first ECO moved; each partition 35.6 ps; SRAM clock pins 83.7 ps ahead of the registers | `make clock-tree` (rel-3251d67; rel-bbe47a8: 518.1 ps, 123.9 ps at SS) | insertion met; skew missed (signoff/pending, clock_tree_skew) |
| Link clock insertion and skew | 350 ps, 80 ps a domain | worst domain 305.2 ps (RX in r2), 38.7 ps at SS | `make clock-tree` (rel-3251d67) | met |
| Routing | no overflow, no violation | global route: partition 0 overflow, top 10 overflows (at most one on an edge) after the balance on global route; detailed route 0 violations at both levels, at the top after 13 passes, and after each ECO (the top's shift ECO in a second session); sign-off's routing check passes | runs/top_route_14.rst (rel-3251d67) | global route missed at the top; detailed route met |
| Sign-off in r1, r2 and shift at SS and FF (E1) | SIGNOFF PASS | partition: SIGNOFF PASS, setup +28.0 ps, hold +6.0 ps; top: SIGNOFF FAIL, 25 checks pass, setup +11.9 ps in every mode and corner; clocks fail (163.4 ps of clock pin slew at TT on one leaf), electrical fail (281.3 ps of slew at one clock buffer input); slack open on hold at the RX lane inputs (-83.0 ps, a tool row). rel-bbe47a8: top SIGNOFF OPEN on the tool row alone | `signoff run signoff/xch_link.toml` (rel-3251d67-link), `signoff run signoff/abaya_xch.toml` (rel-3251d67-top); runs/signoff_rel-3251d67.txt | partition met; top missed |
| Four-state check, rate-switch check (E3) | no X on control outputs; no pulse under 470.6 ps, no lost flit | four-state passes; on the routed partition with SDF no flit is lost and no mux glitches at a switch, but the steady R1 high pulse is 469.7 ps at TX and 470.0 ps at RX | `make fourstate`, `make rate-switch-final` (rel-3251d67) | missed on the routed netlist by the steady duty distortion; the measurement needs restating |
| Idle power ratio (E2) | at most 15% | 71.17% at TT | `make idle-ratio` on the routed databases of rel-3251d67 (rel-bbe47a8: 71.25%) | missed: the partitions' clock trees and always-running link registers |
| Flat timing across both levels | no negative slack, nothing unconstrained | setup +11.9 ps at SS; hold +11.3 ps at SS in r1 and r2 and +31.3 ps in shift; at FF hold misses by 2.0 ps in r1 and r2 (`u_link_xn/tx_in_data[101]`) and by 3.2 ps in shift (`scan_out[1]`); the data inputs of 41,909 scan flops and 187 synchronizer first stages are left out in shift once their conditions are proved; nothing unconstrained | `make flat-timing` (rel-3251d67; rel-bbe47a8: hold +6.6 ps at SS, +7.5 ps at FF, shift +8.1 ps at FF) | missed at FF (signoff/pending, flat_timing_hold) |
| IR drop | 2.5% top, 0.5% partition | partition 0.30% in its sign-off run (static, fed over its M6 pins); top passes from the bump feed points: 2.19% on VDD, 1.71% on VSS | `signoff run` (rel-3251d67-link, rel-3251d67-top) | met |

Open items, with their figures and causes, are listed in `signoff/pending`. Each row names the
run or command that gave its figure; the runs are listed in `runs/runs.csv` with their records in
`runs/`. `runs/signoff.csv` holds the figures that the sign-off runs rel-3251d67-link and
rel-3251d67-top recorded with `--record`, and `runs/signoff_rel-3251d67.txt` their verdict lines
(`runs/signoff_rel-bbe47a8.txt` those of the previous rebuild, and `runs/signoff_bench-13.txt`,
`runs/signoff_rel-bbce908.txt` and `runs/signoff_top-route-12.txt` those of the earlier layout). The own checks ran with the Makefile's targets in the rebuild's
build folder.

The four bench cases that found the last RTL defects (commit 1391f7b) run inside the twelve
sign-off runs: on the RTL before that commit, `merge`, `wake`, `errors` and `reset_port` fail
(runs/bench_mutants_02.rst).

Known weaknesses of the bench: the survivors of the mutant draws, and why no port shows them, are
listed in `signoff/pending` (mutant_survivors); a full RX FIFO is checked only in the partition's loopback
bench, which does not count at a release. Ten of the top's twelve bench runs drive APB at 2.5 ns
(`+apb_ns=2.5` in designs/abaya_xch.json), four times the specified 10 ns, which shortens them;
the APB crossing is then exercised at a clock ratio that the specification does not use, and only
the `workload` and `apb` runs use the specified period. The twelve runs took 28.6 s of Verilator
time together at commit 78870a6, against the 40 s that sign-off allows. Other seeds are run outside
sign-off and CI, by hand: at commit 605d607 all twelve runs at seeds 1 to 12 pass as configured,
with random link clock periods (`+async`) and at the specified APB period, 432 of 432. The sweep
before the last two bench fixes found two bench artefacts under `+async`, both in the far-end model
(runs/bench_defects_03.rst).

Known weaknesses of the layout: on rel-3251d67 flat timing misses hold at FF, in r1 and r2 by 2.0 ps
at a partition input register that the top's registers feed, since the partitions' core_clk taps are
aligned to the top's registers at SS and arrive later than them at FF, and in shift by 3.2 ps at
`scan_out[1]` (signoff/pending, flat_timing_hold). The top's setup at SS is +11.9 ps. Two clock leaves break sign-off's slew limits
after the ECOs, and the core_clk skew over both levels misses (signoff/pending, abaya_xch:clocks,
abaya_xch:electrical, clock_tree_skew). The top's tree builder leaves 21 leaf buffers more than 20 um
from the centre of the registers that they drive, on the subtrees of the second-level clock gates; the
first ECO moves the slow ones, and on this rebuild one such move made the skew miss. The SRAM clock
pins now lead the registers by 83.7 ps at SS, where the plan has about 50 ps. The shift ECO holds the
APB and local outputs 60 ps inside their hold budget for the flat reference
(`TOP_ECO_SHIFT_OUTPUT_HOLD`, `TOP_ECO_SHIFT_LOCAL_HOLD`). The top's hold at the RX lane inputs is
judged by flat timing only (the tool row), and the comment in flow/macro_clock.tcl that keeps those
nets out of repair gives an older estimate of what delaying them would cost (about 290 ps at SS); the
measured cost is in runs/top_route_12.rst.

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
rebuild (11.0 minutes on commit 00ffed3 alone). Other targets:

| Target | Does |
|---|---|
| `make place-link`, `make place-top` | synthesis, scan, floorplan, power grid and placement of each level |
| `make views-link` | the partition's LEF and Liberty views for the top |
| `make model` | the Murphi models (outside CI, several minutes) |
| `make route-link`, `make route-top` | clock tree, routing, fill, extraction and GDS of each level |
| `make scan-shift`, `make scan-shift-case` | the scan shift simulation through every chain of both levels, and its bad case |
| `make coverage` | the coverage check at both levels |
| `make fourstate`, `make rate-switch`, `make rate-switch-final` | the project's own simulation checks (the last on the routed partition with SDF) |
| `make flat-timing`, `make flat-timing-case` | timing across both levels, flat, in r1, r2 and shift at SS and FF, and its three bad cases |
| `make clock-tree`, `make idle-ratio`, `make slvt` | the clock tree's insertion and skew over both levels, the idle power ratio (E2) and the SLVT share |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of both levels and the own checks after layout; from a clean checkout both levels reached GDS in 3 hours 35 minutes and the partition's views came in the first 51 (`make -j2 THREADS=8`; the top's clock tree waits for the routed partition's views); the sign-offs took 17 and 27 minutes beside other runs (rel-3251d67; rel-bbe47a8: 2 hours 53 minutes without the balance on global route). The recipe stops at the first failing step; the release run ran each step in turn |

`build/` is made by the flow; a fresh checkout builds every result from committed files.
