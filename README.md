abaya-xch
=========

abaya-xch is the all-to-all net exchange unit of a multi-die logic emulator chip. Each die
of a 16-die board, wired as a folded 4x4 torus, has one. In each phase of a compiled
schedule the unit reads frame words from six frame banks, sends them over four link
ports (X+, X-, Y+, Y-) and a local port, and writes the words that arrive into the
banks, merging duplicated nets by masked writes. It is built in ASAP7 for 1.0625 GHz
(0.941 ns at SS 0.63 V 100 C) as a top level, `abaya_xch`, with one hardened link
partition, `xch_link`, used four times, and 15 SRAM macros.

![placed top level](runs/abaya_xch_place_small.png)

**Status: not signed off.** Both levels are at their trial netlist: synthesized,
scanned, floorplanned with their power grids, and placed, with setup met at placement at
SS in every mode. Clock trees, routing, GDS, the hand-off views and the full sign-off
runs have not been made yet, so the targets that need them are open. The bench, its
mutants, the protocol models and the early sign-off checks pass. The table says what is
met and what is open.

Targets and results
-------------------

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Throughput, 256-flit R1 phase (`phase_cycles`) | at most 73 core cycles | 70 | bench `workload`, RTL | met |
| Read latency, schedule to TX FIFO | at most 7 cycles | 6 by construction, asserted | RTL assertion, all bench runs | met |
| Bench at both levels | 12 runs pass | 12 of 12, 19 to 22 s | `make ci` | met |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 18 of 20; partition passes | `make ci` | met |
| Protocol models | no error or deadlock | 8 configurations pass, 11 broken variants caught | `make model` | met |
| Partition size | planned 20,000 cells, ceiling 40,000 | 24,193 after synthesis | `place-link` | over the plan, under the ceiling |
| Top size, own cells | planned 18,000 cells, ceiling 36,000 | 34,717 after synthesis | `place-top` | over the plan, under the ceiling; see `doc/spec.rst`, Size |
| Partition utilization and outline | 58%, about 1:1.2 | 58.1%, 99.8 x 84.2 um (1.18:1) | `place-link`, `scripts/check_floorplan.py` | met |
| Partition setup at placement, SS | WNS within 5% of 0.941 ns | r1 +156.3 ps, r2 +156.3 ps, shift +676.3 ps | `place-link` | met |
| Top setup at placement, SS | WNS within 5% of 0.941 ns (-47 ps) | r1 +31.8 ps, r2 +31.8 ps, shift +524.9 ps, TNS 0 | `place-top` | met |
| SLVT share | at most 28% of cells | partition 8.5%, top 4.2% (placed) | `synth_stats.txt`, placement | met |
| Scan chains | 24 a level, at most 400 flops | partition 24 of at most 344, top 24 of at most 369 | `scripts/check_floorplan.py` | met |
| Top channels | at most 12 um | 8 um between partitions and macros | `scripts/check_floorplan.py` | met |
| Four-state check, rate-switch check | no X on control outputs; no pulse under 470.6 ps, no lost flit | pass on RTL (minimum pulse 470.6 ps) | `make fourstate`, `make rate-switch` | met on RTL; netlist with delays open |
| Clock insertion and skew | 595 ps / 100 ps core, 350 ps / 80 ps link | no clock tree yet | | open |
| Sign-off in r1, r2 and shift at SS and FF (E1) | SIGNOFF PASS | early checks only (sdc, constrained, exceptions) | `make ci` | open |
| Idle power ratio (E2) | at most 15% | not measured | | open |
| IR drop | 2.5% top, 0.5% partition | not measured | | open |

Open items, with their figures and causes, are listed in `signoff/pending`.

The placement figures come from `make place-link` and `make place-top` on the RTL and flow of commit 45b73d2 (runs `link-place-06` and `top-place-06` in `runs/runs.csv`); the bench, mutant and early figures from `make ci` on commit 8eb6c87 and later.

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

It runs the bench on RTL at both levels through `signoff run --only lock,design,bench`,
the partition flow through global placement with the early sign-off checks at both
levels, and the floorplan and scan check. Other targets:

| Target | Does |
|---|---|
| `make place-link`, `make place-top` | synthesis, scan, floorplan, power grid and placement of each level |
| `make views-link` | the partition's LEF and Liberty views for the top |
| `make model` | the Murphi models (outside CI, several minutes) |
| `make fourstate`, `make rate-switch` | the project's own simulation checks |
| `make signoff` | every level from a clean checkout to GDS and the full sign-off (not yet reachable) |

`build/` is made by the flow; a fresh checkout builds every result from committed files.
