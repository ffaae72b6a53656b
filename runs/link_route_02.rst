Partition routing demand: scan chain order
==========================================

The partition's global route had ended with 11,463 overflow on M3 and M5 (link_route_01.rst).
Binning the congestion report by place put all of it between y = 20 and 50 um, across the whole
width, and none horizontal. The routing guides of that run, summed by the driver of each net,
showed where the vertical demand came from::

    driver                  nets   vertical um   share   horizontal um
    FIFO storage flop Q     6448        124132   50.4%           20462
    other flop Q            1877         39611   16.1%           10518
    buffers                 2811         38554   15.6%           44946
    clock nets              1434         15016    6.1%           21857

A flop's output drives its read mux and the next flop's scan input, and the scan input was the
far end: a chain went from y = 65.6 to 1.1 um and from 55.9 to 1.6 um in one step. The stitch
script sorts by name, then row, then x, but a stable sort makes the last key the first, so every
chain ran up and down the height of the partition in x order. The same order gave the top 8,848
scan nets with 288,222 um of half-perimeter length, 5,093 of them more than 20 um high, which is
the traffic that filled the top's channels in top_route_01.rst.

With the band as the first key, the partition routed globally without overflow, but hold repair
after the tree rose from 2,708 to 6,280 buffers (utilization 71%). At FF the short shift paths now
had 0 to 8 ps of hold slack, and 5,577 of the 5,747 below the 8 ps margin joined two FIFO entries,
each behind its own clock gate. The stitch now keeps the flops of one clock gate together and runs
the serpentine within each gate, so that a shift path joins leaves of one gated branch.

.. list-table::
   :header-rows: 1

   * - Partition, SS, global-route parasitics
     - link_route_01
     - rows first
     - rows first, by clock gate
   * - scan net length (um, half perimeter)
     - 
     - 37,036
     - 61,174
   * - hold endpoints after the tree (FF+SS, 8 ps margin)
     - 2,524
     - 6,019
     - 288
   * - hold buffers
     - 2,708
     - 6,280
     - 545
   * - utilization after repair
     - 68%
     - 71%
     - 64%
   * - global route overflow
     - 11,463
     - 0
     - 0
   * - setup / hold (ps)
     - +35.9 / -9.1
     - +109.2 / +4.5
     - +112.8 / +5.8

The last global route used M2 51%, M3 43%, M4 23%, M5 7% and M6 1% of their resources. The layer
margins set for the congested run (M3 and M5 at 0.10) are left as they are. The detailed route of
this database is in link_route_03.rst.
