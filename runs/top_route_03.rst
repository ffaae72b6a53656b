Top: banks in columns of their own, taller band
===============================================

The top's global route of top_route_02.rst ended with 19,369 overflow, nearly all horizontal. Its
map, binned by 10 um, put the worst bins (650 to 870 a bin) in three narrow columns, x = 41.9 to
44.6, 63.9 to 66.7 and 86.0 to 88.7 um and the like, where a north bank and a south bank overlapped
by about 3 um. The staggered banks stepped by 21.9 um but were 24.7 um wide with their 8 um
channels, so those columns had the macros' M2 to M4 blockage over both bank rows and only M6 left
for the words that cross the band.

The first fix (run top-grt-04, on the clock tree of the same placement flow with the earlier
partition views) gave every bank columns of its own. The channels are 6 um, the west and east zones
16 um and 10 um, and each bank steps by 0.432 um until the rows of its channel hold an M5 strap
pair. The first try at 6 um channels stopped the power grid check, since two channels held no VSS
strap::

    [ERROR PSM-0069] Check connectivity failed on VSS.
    (528 tap and end cells at x = 29.3, 33.0, 76.4 and 80.1 um unconnected)

The overflow fell only to 16,693. Its new map put the overflow over the banks themselves and in
the 6 um strips beside the partitions, in the north row at x = 80 to 120 um and in the south row
at x = 80 to 100 um, under the partitions' core pins. The write band between the rows had room.

The second fix (run top-grt-05) made the strips 11 um, which makes the band 101.2 um and the die
217.728 x 280.800 um, and halved the top's M6 strap density (10.8 um pitch), since M6 is the only
layer that crosses a bank from east to west::

    M6 resources 408,943 -> 474,067 (derated)
    Total overflow 16,693 -> 1,698 (M2 223, M4 707, M6 699)

.. list-table::
   :header-rows: 1

   * - Top, SS
     - top-grt-03
     - top-grt-04
     - top-grt-05
   * - change
     - staggered banks
     - own columns, 6 um channels
     - 11 um strips, M6 at 10.8 um
   * - die height (um)
     - 270.0
     - 270.0
     - 280.8
   * - hold buffers after the tree
     - 721
     - 877
     - 894
   * - global route overflow
     - 19,369
     - 16,693
     - 1,698
   * - setup / hold after the repair (ps)
     - -75.6 / -95.6
     - not run to the end
     - -60.4 / -79.3 (TNS -327.3)

The remaining overflow is in the same columns, over the banks nearest the partitions' inner
corners. The hold figure is the RX lane inputs (signoff/pending, top_rx_input_hold). The repair
left one slew miss, 788.8 ps at clone_1__56726_/A1, on the select of the APB clock mux, which runs
from one INVx1 at the east edge to three gates across the die; repair_design did not buffer it.
The run went on to detailed routing with this overflow, since the 1,698 are 0.15% of the demand.

Detailed route, diagnostic
--------------------------

The detailed router ran on top-grt-05 for the rest of the session. Its violation count after each
pass::

    44,775  19,366  18,476  6,664  3,980  2,874  2,250  1,924  1,799

It had not converged when the session ended, so there is no routed database. A second run of the
stages up to global routing with the same inputs and thread count gave identical databases up to
the tree repair, but not after global routing, so the detailed route above belongs to a database
that the flow no longer reproduces. The tree stage has changed since (rate-mux select flops, see
link_route_04.rst), and the top is routed again from its tree.
