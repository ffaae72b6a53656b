abaya-xch
=========

abaya-xch is the all-to-all net exchange unit of a multi-die logic emulator chip. Each die
of a 16-die board, wired as a folded 4x4 torus, has one. In each phase of a compiled
schedule the unit reads frame words from six frame banks, sends them over four link
ports (X+, X-, Y+, Y-) and a local port, and writes the words that arrive into the
banks, merging duplicated nets by masked writes. It is built in ASAP7 for 1.0625 GHz
(0.941 ns at SS 0.63 V 100 C) as a top level, `abaya_xch`, with one hardened link
partition, `xch_link`, used four times, and 15 SRAM macros.

![routed top level, run top-route-12](runs/abaya_xch_route.png)

**Status: not signed off.** Both levels were rebuilt from a clean checkout on an empty build folder
(runs/top_route_11.rst, run ids `rel-bbce908-*`): a fresh clone of commit c72a520, pulled to bbce908
before the top's ECOs (the commits between change only the top's ECO stages) and to 5775082 (pending
rows and records) before sign-off. That build folder was then made again at commit 251963c
(runs/top_route_12.rst, run id `top-route-12`): make ran only the stages whose inputs' content had
changed, the top's shift ECO and the stages after it. The top's figures below come from top-route-12
and the partition's from rel-bbce908, whose partition stages have the inputs of 251963c, unless a row
names another run. The later commits change the bench, one assertion in the RTL whose synthesized
netlist stays byte-identical, the records, this README and the pending rows, and both levels were
signed off again at commit cd438e2 on the same databases (runs `bench-13-link` and `bench-13-top`,
runs/bench_mutants_02.rst) with the same verdicts and figures. The partition signs off: SIGNOFF
PASS in r1, r2 and shift at SS and FF with setup +26.5 ps and hold +3.4 ps. The top's sign-off is SIGNOFF OPEN: 27 checks pass, drc, lvs, rtl, equiv, gatesim,
structure, mutants, power, ir, routing, electrical, clocks and levels among them, and setup is met
in every mode and corner (+10.4 ps at SS). Open is slack alone, and every miss in it is the hold of
an RX lane input, a tool row: sign-off at the top reads those inputs against the port clock, since
its mean clock arrival leaves out the partitions' registers, while flat timing across both levels,
which takes them, passes hold there. Delaying those inputs until they also meet hold at the pin was
tried and reverted: the kit's delay cells take about three times as long at SS as at FF, and flat
timing then read their setup at -137.8 ps (runs/top_route_12.rst). The own checks pass the clock
tree (core_clk skew 77.5 ps against 100, insertion 496.0 ps), the scan shift, the four-state check
and flat timing in r1, r2 and shift at SS and FF, and fail the idle ratio (E2, a design miss), the
partition's final utilization, the top's channel widths and the rate-switch netlist check (E3, the
steady duty distortion of 1.2 ps). The bench repeated at other seeds and at the specified APB
period found a design miss in the link's receiver, which takes a frame that arrives a few cycles
before the port reports ready, and a failed phase whose barrier waits for the local stream, against
the specification, and showed in simulation the listed loss of a frame sent directly after the far
end's rate switch. Each needs an RTL change and a new layout of the levels concerned. Every miss is listed in `signoff/pending`. RTL is frozen at
commit 1391f7b: from then on an RTL change needs a reason from a report, a review or a failing
test. One has been made since, in commit 0897d65, where `reset_port` at other seeds failed an
assertion that did not allow for a port reset. Synthesis ignores assertions, and the top's netlist
is byte-identical, so the layout figures stand for the RTL of that commit.

Targets and results
-------------------

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Throughput, 256-flit R1 phase (`phase_cycles`) | at most 73 core cycles | 70 | bench `workload`, RTL, commit a8d0e37 | met |
| Read latency, schedule to TX FIFO | at most 7 cycles | 6 by construction, asserted | RTL assertion, all bench runs | met |
| Bench at both levels | 12 runs pass | 12 of 12, about 18 s; partition also its loopback bench; at seeds 1 to 40, 474 of 480 pass (six `reset_port` seeds fail, signoff/pending) | `make ci`, commit a8d0e37; seeds in runs/bench_mutants_02.rst | met |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.40% / 98.64% | `make coverage`, commit a8d0e37 | met |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30, 19 of 20; partition 30 of 30, 19 of 20; survivors listed in `signoff/pending` | `signoff run --only design,bench,mutants`, commit a8d0e37 | met |
| Protocol models | no error or deadlock | 8 configurations pass, 11 broken variants caught | `make model` | met |
| Partition size | planned 20,000 cells, ceiling 40,000 | 24,193 after synthesis | `place-link` | over the plan, under the ceiling |
| Top size, own cells | planned 18,000 cells, ceiling 36,000 | 34,427 after synthesis | `place-top`, rel-bbce908 | over the plan, under the ceiling; see `doc/spec.rst`, Size |
| Partition utilization and outline | 58%, about 1:1.2 | 58% placed, 64.2% on the final database, 99.8 x 84.2 um | `place-link`, `scripts/check_floorplan.py` (rel-bbce908) | met at placement, missed on the final database (signoff/pending) |
| Top setup at placement, SS | within 5% of 0.941 ns | r1 +6.5 ps, TNS 0, hold +11.5 ps | flow/report_place.tcl on the placed top of rel-bbce908 (rel-d3c84f0 and rel-cfc6b12, before the schedule SRAMs' gap: +25.3 ps) | met |
| SLVT share | at most 28% of cells | partition 14.7%, top 10.8% on the final databases | `scripts/check_floorplan.py` (partition rel-bbce908, top top-route-12) | met |
| Scan chains | 24 a level, at most 400 flops | partition 24 of at most 344, top 24 of at most 369; all 120 chains of the routed top and partitions flushed (41,837 flops) | `scripts/check_floorplan.py`, `make scan-shift SCAN_SHIFT_TOP_DB=build/abaya_xch/6_final.odb SCAN_SHIFT_LINK_DB=build/xch_link/6_final.odb` (top-route-12; rel-bbce908 the same) | met |
| Top channels | at most 12 um | 8 um between partitions and 11 um from partitions to the near bank row, but 64.4 um from each partition to the macros of the far row, in 15 places | `scripts/check_floorplan.py` on the routed top (top-route-12, rel-bbce908) | missed (signoff/pending, top_channels) |
| Core clock insertion and skew | 595 ps, 100 ps over top and partitions | insertion 496.0 ps, skew 77.5 ps at SS (47.6 at FF); the top's own registers span 60.7 ps, each partition under 28 ps; SRAM clock pins 60.8 ps ahead of the registers | `make clock-tree` (top-route-12; rel-bbce908: 495.9 ps, 77.4 ps; rel-cfc6b12: 521.5 ps, 98.7 ps) | met |
| Link clock insertion and skew | 350 ps, 80 ps a domain | worst domain 309.2 ps (RX in r2), 47.4 ps at SS; r1's worst is 305.3 ps | `make clock-tree` (top-route-12, rel-bbce908) | met |
| Routing | no overflow, no violation | partition 0 overflow, 0 violations; top global route 5 overflow before repair and none reported after, detailed route 0 violations after 7 passes and after each of the four ECOs (rel-bbce908), and after each of the three ECOs run again in top-route-12; sign-off's routing check passes | runs/top_route_11.rst, runs/top_route_12.rst | met |
| Sign-off in r1, r2 and shift at SS and FF (E1) | SIGNOFF PASS | partition: SIGNOFF PASS, setup +26.5 ps, hold +3.4 ps; top: SIGNOFF OPEN, 27 checks pass (electrical and clocks among them), setup +10.4 ps in every mode and corner; slack open on hold at the RX lane inputs only (-83.1 ps, a tool row) | `signoff run signoff/xch_link.toml` (rel-bbce908-link; bench-13-link the same), `signoff run signoff/abaya_xch.toml` (top-route-12 and bench-13-top, the same as rel-bbce908-top; rel-397700c-top: 32 slew pins, 20 clock pins over 60 ps) | partition met; top open |
| Four-state check, rate-switch check (E3) | no X on control outputs; no pulse under 470.6 ps, no lost flit | four-state passes; on the routed partition with SDF no flit is lost and no mux glitches at a switch, but the steady R1 high pulse is 469.4 ps at TX and 470.2 ps at RX | `make fourstate` (top-route-12, rel-bbce908), `make rate-switch-final` (rel-bbce908) | missed on the routed netlist by the steady duty distortion; the measurement needs restating |
| Idle power ratio (E2) | at most 15% | 71.20% at TT | `make idle-ratio` on the routed databases of top-route-12 with the bench of commit a8d0e37 (with the earlier bench 71.25%, also on rel-bbce908; rel-397700c: 71.24%) | missed: the partitions' clock trees and always-running link registers |
| Flat timing across both levels | no negative slack, nothing unconstrained | passes r1, r2 and shift at SS and FF: setup +10.4 ps at SS; hold +7.2 ps at SS and +7.5 ps at FF in r1 and r2, +27.6 ps at SS and +7.5 ps at FF in shift (a scan input; the local outputs +11.0 ps); the data inputs of 41,837 scan flops and 183 synchronizer first stages are left out in shift once their conditions are proved; nothing unconstrained (120 scan chain heads counted apart) | `make flat-timing` (top-route-12; rel-bbce908: shift at FF +2.6 ps at `loc_tx_data[105]`; rel-397700c: -8.1 ps at `apb_pslverr`) | met |
| IR drop | 2.5% top, 0.5% partition | partition passes in its sign-off run (static, fed over its M6 pins); top passes from the bump feed points: 2.18% on VDD, 1.67% on VSS | `signoff run` (rel-bbce908-link, top-route-12; rel-bbce908-top the same) | met |

Open items, with their figures and causes, are listed in `signoff/pending`. Each row names the
run or command that gave its figure; the runs are listed in `runs/runs.csv` with their records in
`runs/`. `runs/signoff.csv` holds the figures that the sign-off runs bench-13-link and bench-13-top
recorded with `--record`: both levels signed off again at commit cd438e2 on the same databases, after
the bench changes of runs/bench_mutants_02.rst, with the verdicts and figures of rel-bbce908 and
top-route-12. `runs/signoff_bench-13.txt`, `runs/signoff_rel-bbce908.txt` and
`runs/signoff_top-route-12.txt` hold their verdict lines. The own checks of both runs ran with the
Makefile's targets in their build folders.

The four bench cases that found the last RTL defects (commit 1391f7b) run inside the twelve
sign-off runs: on the RTL before that commit, `merge`, `wake`, `errors` and `reset_port` fail
(runs/bench_mutants_02.rst).

Known weaknesses of the bench: the survivors of the mutant draws, and why no port shows them, are
listed in `signoff/pending` (mutant_survivors); a full RX FIFO is checked only in the partition's loopback
bench, which does not count at a release. Ten of the top's twelve bench runs drive APB at 2.5 ns
(`+apb_ns=2.5` in designs/abaya_xch.json), four times the specified 10 ns, which shortens them;
the APB crossing is then exercised at a clock ratio that the specification does not use, and only
the `workload` and `apb` runs use the specified period. All twelve pass at 10 ns at their own seeds, but
together take about 40 s of Verilator time, the most that sign-off allows. Other seeds were run once, outside
sign-off and CI (1 to 40 for each run, and 1 to 12 with random link clock periods), and 8 of 600
runs fail on two design misses (runs/bench_mutants_02.rst): `reset_port` at six seeds, where the
partition takes a frame that arrives a few cycles before the port reports ready (signoff/pending,
rx_accepts_before_ready), and `rate` with `+async` at two, where a frame sent directly after the
far end's rate switch is lost (peer_receiver_state). The case `+reset_local_held` of
`reset_port` fails: the RTL holds a failed phase at its barrier until the local write stream
completes, which the specification does not (signoff/pending, failed_barrier_streams).

Known weaknesses of the layout: flat timing holds by 7.2 to 7.5 ps in r1 and r2 and by 7.5 ps in
shift at FF. The shift ECO holds the APB and local outputs 60 ps inside their hold budget for the flat reference
(`TOP_ECO_SHIFT_OUTPUT_HOLD`, `TOP_ECO_SHIFT_LOCAL_HOLD`), and the local outputs gained 8.4 ps of the
18 ps aimed at (+11.0 ps). The top's hold at the RX lane inputs is judged by flat timing only (the
tool row), and the comment in flow/macro_clock.tcl that keeps those nets out of repair gives an older
estimate of what delaying them would cost (about 290 ps at SS); the measured cost is in
runs/top_route_12.rst.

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
10.3 minutes on a fresh clone of commit 266346e with an empty HOME, with other runs on the machine
(10.2 on commit d163d43, before the bench gained its cases). Other targets:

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
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of both levels and the own checks after layout; from a clean checkout both levels reached GDS in 3 hours 26 minutes, of which the top's make stood stopped for about 30 minutes while a test run held the memory, and the partition's views came in the first 56 (`make -j2 THREADS=8`, the partition pinned at 6 threads; the top's clock tree waits for the routed partition's views); the sign-offs took 18 and 23 minutes beside other runs (rel-bbce908; 21 and 25 on rel-397700c). The recipe stops at the first failing step; the release run ran each step in turn |

`build/` is made by the flow; a fresh checkout builds every result from committed files.
