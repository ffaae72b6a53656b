abaya-xch
=========

abaya-xch is the all-to-all net exchange unit of a multi-die logic emulator chip. Each die
of a 16-die board, wired as a folded 4x4 torus, has one. In each phase of a compiled
schedule the unit reads frame words from six frame banks, sends them over four link
ports (X+, X-, Y+, Y-) and a local port, and writes the words that arrive into the
banks, merging duplicated nets by masked writes. It is built in ASAP7 for 1.0625 GHz
(0.941 ns at SS 0.63 V 100 C) as a top level, `abaya_xch`, with one hardened link
partition, `xch_link`, used four times, and 15 SRAM macros.

![placed top level, commit 0ba0c77](runs/abaya_xch_place.png)

**Status: not signed off.** The partition is routed, streamed and signed off: SIGNOFF PASS in r1,
r2 and shift at SS and FF with setup +26.5 ps and hold +3.4 ps (commit 500a464, run link-eco-04,
runs/link_route_05.rst), and a rebuild of every stage from an empty build folder at commit 05a9bf2
gave the same figures (runs/top_route_05.rst). On its routed netlist the rate muxes no longer glitch
at a switch, but the steady R1 high pulse is 1.2 ps under the limit, which no netlist with delays can
meet as the limit is measured (signoff/pending, rate_switch_netlist). The top's write band between
the bank rows is now 18 um (commit 0ba0c77, die 217.728 x 287.280 um): with 12 um its detailed route
stuck at the corners of bank 4, among the write crossbar's select gates. Its global route now ends
with 4 overflow in place of 112, and its detailed route, bounded at 25 passes, ended with 176
violations, all but one still in the write band among the crossbar's select gates
(runs/top_route_06.rst). After the ECOs 151 remain; the top's final database and GDS are written
(flow of commit 63262cc, picture runs/abaya_xch_route.png) but not clean. A first partial sign-off of it
fails routing, electrical, slack (setup -669 ps at SS) and structure: the global-route repair
cloned a gate of the APB clock test mux and left one of its inputs open (runs/top_route_06.rst). RTL is not frozen.
Figures below come from commit 500a464 unless a row names another.

Targets and results
-------------------

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Throughput, 256-flit R1 phase (`phase_cycles`) | at most 73 core cycles | 70 | bench `workload`, RTL, commit 1391f7b | met |
| Read latency, schedule to TX FIFO | at most 7 cycles | 6 by construction, asserted | RTL assertion, all bench runs | met |
| Bench at both levels | 12 runs pass | 12 of 12, about 18 s; partition also its loopback bench | `make ci`, commit 1391f7b | met |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.26% / 98.46% | `make coverage`, commit 1391f7b | met |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30, 19 of 20; partition 30 of 30, 19 of 20; survivors listed in `signoff/pending` | `signoff run --only design,bench,mutants`, commit d835d93 | met |
| Protocol models | no error or deadlock | 8 configurations pass, 11 broken variants caught | `make model` | met |
| Partition size | planned 20,000 cells, ceiling 40,000 | 24,193 after synthesis | `place-link` | over the plan, under the ceiling |
| Top size, own cells | planned 18,000 cells, ceiling 36,000 | 34,474 after synthesis | `place-top`, commit 1391f7b | over the plan, under the ceiling; see `doc/spec.rst`, Size |
| Partition utilization and outline | 58%, about 1:1.2 | 58% placed (64% after hold repair), 99.8 x 84.2 um | `place-link`, `scripts/check_floorplan.py` | met at placement |
| Top setup at placement, SS | within 5% of 0.941 ns | r1 +60.6 ps, TNS 0, hold +11.5 ps | `place-top`, commit 0ba0c77 (top-place-08) | met |
| SLVT share | at most 28% of cells | partition 13.9%, top 9.2% after the clock trees | `make slvt OWN_STAGE=4_cts` | met |
| Scan chains | 24 a level, at most 400 flops | partition 24 of at most 344, top 24 of at most 369; the routed partition's 24 chains flushed (8,249 flops); all 120 chains flushed on the placed top of the previous layout | `scripts/check_floorplan.py`, `make scan-shift-link SCAN_SHIFT_LINK_DB=build/xch_link/6_final.odb` | met on the routed partition; top not routed |
| Top channels | at most 12 um | 8 um between partitions and 11 um from partitions to the near bank row, but 64.4 um from each partition to the macros of the far row, in 16 places | `scripts/check_floorplan.py` on the placed top of top-place-08 | missed (signoff/pending, top_channels) |
| Core clock insertion and skew | 595 ps, 100 ps over top and partitions | skew 126.4 ps at FF on the new top tree with the routed partition, placement parasitics (one clock net of the top not annotated, so the run counts as failed) | `make clock-tree OWN_STAGE=4_cts` | skew missed; top not routed |
| Link clock insertion and skew | 350 ps, 80 ps a domain | worst domain 314.2 ps, 43.6 ps at SS | `make clock-tree OWN_STAGE=4_cts`, placement parasitics | met as an estimate; not routed |
| Routing | no overflow, no violation | partition 0 overflow, 0 violations after routing and both ECOs (link-eco-04, and again on the rebuild); top global route 4 overflow (top-grt-08), detailed route 176 violations after 25 passes (top-drt-04), in the write band | runs link-eco-04, top-grt-08, runs/top_route_06.rst | partition met; top open |
| Sign-off in r1, r2 and shift at SS and FF (E1) | SIGNOFF PASS | partition: SIGNOFF PASS, setup +26.5 ps, hold +3.4 ps; top: partial run (9 checks pass) fails routing, electrical, slack (setup -669 ps, hold -83 ps), clocks and structure | `signoff run signoff/xch_link.toml`, commit 500a464, runs/signoff.csv | partition met; top open |
| Four-state check, rate-switch check (E3) | no X on control outputs; no pulse under 470.6 ps, no lost flit | pass on RTL and on the placed partition; on the routed partition with SDF no flit is lost and no mux glitches at a switch, but the steady R1 high pulse is 469.4 ps at TX and 470.2 ps at RX | `make fourstate`, `make rate-switch`, `make rate-switch-final` (link-eco-04) | missed on the routed netlist by the steady duty distortion; the measurement needs restating |
| Idle power ratio (E2) | at most 15% | 71.6% at TT | `make idle-ratio OWN_STAGE=4_cts`, placement parasitics | missed: the partitions' clock buffers and always-running link registers |
| Flat timing across both levels | no negative slack, nothing unconstrained | r1 SS setup -595.5 ps, hold -75.6 ps, 120 unconstrained scan heads; shift hold -927.8 ps | `make flat-timing OWN_STAGE=4_cts`, placement parasitics | missed |
| IR drop | 2.5% top, 0.5% partition | partition passes in its sign-off run (static, fed over its M6 pins); top not analysed; bump feed points set | `signoff run signoff/xch_link.toml` | partition met; top open |

Open items, with their figures and causes, are listed in `signoff/pending`. Each row names the
run or command that gave its figure; the runs are listed in `runs/runs.csv` with their records in
`runs/`. The own checks' figures on the clock tree databases (clock tree, idle ratio, flat timing,
SLVT) come from the commit that added them (7c4aa1c) and have not run on routed databases of both
levels.

Known weaknesses of the bench: the four cases that found the last RTL defects run only when
their plusargs are given (`+rewind`, `+reset_send_only`, `+read_stall_links`, `+masked_ports`
with `+masked_count`), since the bench already has the twelve runs that the sign-off command
allows. The survivors of the mutant draws, and why no port shows them, are listed in
`signoff/pending` (mutant_survivors); a full RX FIFO is checked only in the partition's loopback
bench, which does not count at a release. Ten of the top's twelve bench runs drive APB at 2.5 ns
(`+apb_ns=2.5` in designs/abaya_xch.json), four times the specified 10 ns, which shortens them;
the APB crossing is then exercised at a clock ratio that the specification does not use, and only
the `workload` and `apb` runs use the specified period.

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
18 minutes on a fresh clone with an empty HOME (commit afa7de9), 23.5 on commit fe98228 with
a detailed route running beside it, 12.8 on commit 9b8520a and 14.1 on commit 63262cc, each beside
another detailed route, and 10.3 on commit 24eee8f. Other targets:

| Target | Does |
|---|---|
| `make place-link`, `make place-top` | synthesis, scan, floorplan, power grid and placement of each level |
| `make views-link` | the partition's LEF and Liberty views for the top |
| `make model` | the Murphi models (outside CI, several minutes) |
| `make route-link`, `make route-top` | clock tree, routing, fill, extraction and GDS of each level |
| `make scan-shift`, `make scan-shift-case` | the scan shift simulation through every chain of both levels, and its bad case |
| `make coverage` | the coverage check at both levels |
| `make fourstate`, `make rate-switch`, `make rate-switch-final` | the project's own simulation checks (the last on the routed partition with SDF) |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of both levels and the own checks after layout (not yet reachable: the top does not route) |

`build/` is made by the flow; a fresh checkout builds every result from committed files.
