Scan enable tree at placement
=============================

The mode report of the first placements listed 8,260 slew violations in r1, all on one
net::

    u_rx_align.lane[3][22]$_DFF_P_/SE     250.00 32958.09 -32708.08 (VIOLATED)

``scan_en`` drives the SE pin of every one of the 8,248 scan flops, and nothing buffered
it. The constraints hold ``scan_en`` by case analysis in every mode, and repair_design
leaves a constant net alone, so the net kept a single driver.

The flow sessions now read the constraints and then release ``scan_en``, so that repair
builds its tree (421 buffers) and later steps see the shift paths. The reports still read
the constraints as written, one mode at a time.

A first attempt released ``test_mode`` as well. Global placement then saw ``scan_clk``
reach every flop through the rate muxes beside the functional clocks, reported a worst
slack of -520 ps on paths that no mode has, and added about 2,500 buffers (4.6% of the
cell area) before placement. ``test_mode`` now keeps its value.

.. list-table::
   :header-rows: 1

   * - Figure (r1, SS)
     - nothing released
     - both released
     - ``scan_en`` released
   * - cells
     - 24,306
     - 27,195
     - 24,730
   * - utilization
     - 57.6%
     - 61.0%
     - 57.9%
   * - WNS (ps)
     - +111.4
     - +176.5
     - +139.7
   * - slew, capacitance and fanout violations
     - 8,260
     - 0
     - 19

The 19 that remained were slews of up to 253 ps against the 250 ps limit on nets that
detailed placement lengthened after repair. Repair now keeps a 10% margin on slew and
capacitance.
