Top: scan order, always-on timing, shift clock and staggered banks
==================================================================

The top's first global route (top_route_01.rst) overflowed by 78,501 in the channels between the
partitions. The cause was the scan stitch (link_route_02.rst): the top's 8,848 shift nets had
288,222 um of half-perimeter length, 5,093 of them more than 20 um high, running the height of the
die through the 8 um channels. With chains in bands and by clock gate they have 86,015 um.

Four more changes went into the next runs, each from a report:

- The always-on root gate's enable is tied high, and OpenSTA passes no edge through it, so about
  2,400 of the top's 8,768 core_clk registers were untimed in the flow and left out of the tree's
  balancing. The top's SDC sets that pin to don't-care. The balancing now sees every register
  (473.9 to 522.5 ps at SS after 1,244 buffers) and the repair times them (u_seq.phase_end had read
  -88.9 ps at placement).
- In shift, the tree builder had put 37 to 54 delay buffers on scan_clk ahead of the test mux, so
  the partitions' core_clk pins received scan_clk about 500 ps after their scan_clk pins, which
  the flat timing read as -624 ps of shift hold inside the partitions. The buffers are taken off
  and each partition's scan_clk pin is delayed to its core_clk pin's shift arrival (within 8 ps).
- The partition taps were hung on tree points behind the always-on gate. They are now taken only
  ahead of every clock gate, and trimmed to their targets by delay stages or by climbing the tree.
  Three partitions came within 6 ps of their target; yn stays 30 ps late, from its long tap wire.
- The RX lane nets are kept out of repair (doc/timing.rst, Partition views at the top).

.. list-table::
   :header-rows: 1

   * - Top, SS
     - top_route_01
     - scan fixed, banks in line
     - banks staggered
   * - hold buffers after the tree
     - 2,510
     - 714
     - 721
   * - setup / hold after the tree repair (ps)
     - +11.3 / +7.1
     - +14.3 / -96.2 (RX lane inputs)
     - +11.1 / -96.2 (RX lane inputs)
   * - global route overflow
     - 78,501
     - 40,397
     - 19,369
   * - of it horizontal (M2, M4, M6)
     - 44,136
     - 40,021
     - 18,826

With the scan nets fixed, the overflow was nearly all horizontal and sat in the bank columns and the
schedule column of the band, y = 80 to 200 um. The SRAM macros block M2 to M4, so words that cross
the band from east to west had only M6 where a north-south line met two banks in line, and both
the schedule and the mask words had to cross the schedule macros. The bank rows are now staggered,
so that such a line meets at most one bank, the mask and schedules face west, and the scan pins of
the two west partitions moved to the west edge.

After the repair with global-route parasitics the last run read setup -75.6 ps (TNS -2,678.7 ps)
and hold -95.6 ps, the latter at the RX lane inputs, at 81% utilization.

What remains is horizontal, in the middle of the band (x = 60 to 120 um), where the crossbars meet
the partitions' core pins, at 80% utilization of the top's free area. The top was not routed in
detail, since global routing does not end without overflow. A taller band (lower utilization and
more horizontal tracks) or a lower placement density in the band's middle are the next
candidates; both change the die or the placement and need their own run.
