Partition detailed route, first sign-off and hold ECO
====================================================

The database of link_route_02.rst routed in detail without trouble::

    [INFO DRT-0199]   Number of violations = 2092.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (after the optimization passes)
    [INFO ANT-0002] Found 0 net violations.

The final stage then stopped twice before it wrote anything: fill had no filler for the LVT and SLVT
rows (DPL-0050, each threshold voltage has its own implant layer, so each now gets its own fillers),
and the hand-off part called a command that this OpenROAD lacks. KLayout also refused the temporary
GDS name, whose extension it did not know.

The first full sign-off run of the partition (commit 219948f) failed only in slack and crossings::

    fail hold/r1/FF: -5.4e-05 ns, u_rx_align.word_data[40]$_DFF_P_/QN to u_rx_check.check_data[40]$_DFF_P_/D
    fail hold/shift/SS: -0.072785 ns, scan_in[15] to u_rx_align.word_data[5]$_DFF_P_/SI; 34 of 16606 endpoints miss
    fail unlisted/r1: u_rx_fifo.write_ptr[4] (rx_clk_r1) to u_rx_fifo.u_sync_write_ptr.sync_stage1[4] (core_clk)

The flow's own timing runs in r1 with scan_en free, where scan_in has no hold check, so the chain
heads' hold in shift is never repaired there: the scan inputs are timed against scan_clk's mean
arrival, and the RX domain's registers are clocked about 100 ps later. The crossing is the top bit
of the RX write pointer, which equals the Gray bit and which synthesis now keeps as the binary
register; it joins the entry that already named the TX pointers' top bits.

Hold ECO
--------

Two stages repair hold on the routed database: r1 at SS and FF with a 3 ps margin, then shift at SS
with 10 ps. Each locks the placed cells, lets the repair add delay cells, places only those, takes
the wires off every net whose pins changed and routes again.

The first attempt extracted the parasitics in the same session as the router, which then reported
about 410,000 violations on wires that it had not touched. A routed block read with a SPEF written
by another session routed clean, so extraction is now a stage of its own ahead of each repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - endpoints under the margin
     - hold buffers
     - nets routed again
     - violations after routing
   * - r1, SS and FF
     - 5
     - 5
     - 10
     - 0
   * - shift, SS
     - 29 (worst -50.1 ps in that session)
     - 28
     - 56
     - see runs.csv (link-eco-01)

The sign-off figures after the ECO are in runs/signoff.csv and the README.
