First placement of the partition
================================

``make place-link`` took the partition from RTL to a legal placement in about 3.5
minutes on 6 threads (synthesis 23 s, timing-driven global placement about 1.5 minutes).
The floorplan script sized the core from the netlist with every DFFHQN counted as its
SDFH twin (4,695 um2), at 58% and 1.2:1. Rounded to the row and track steps this gave a
die of 99.792 x 84.240 um, larger than the planned 93 x 77 um because the netlist is 21%
over its estimate. The top's outline follows from it (see ``top_place_01.rst``).

The scan swap replaced 8,248 flops. It left 45 synchronizer first stages and 14 flops of
the reset synchronizers and rate muxes off the chains, and tied the SE pin of the one
clock gate that synthesis inferred to ``scan_en``. The stitch made 24 chains of 344 flops
(one of 336), with 2 lockup latches where the order passes from the core clock tree to
the RX tree and from the RX tree to the TX tree.

Signal routing was first set to M1 to M6. M1 carries the cells' pins and rails on ASAP7,
so the second run sets M2 to M6, which the floorplan check accepts as well.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - M1 to M6
     - M2 to M6
   * - r1 WNS / TNS (ps)
     - +125.9 / 0
     - +111.4 / 0
   * - r2 WNS / TNS (ps)
     - +212.4 / 0
     - +191.7 / 0
   * - shift WNS / TNS (ps)
     - +685.6 / 0
     - +720.6 / 0
   * - utilization
     - 57.6%
     - 57.6%
   * - SLVT share of cells
     - 8.1%
     - 8.1%

The placement added 300 input and 309 output port buffers, 21 buffers for slew and 17
tie cells. Hold is not judged here, since the clocks are still ideal. Routing,
congestion and the clock tree were not run.
