Timing constraints
==================

Each level has one SDC, ``constraints/xch_link.sdc`` for the partition and
``constraints/abaya_xch.sdc`` for the top, written in ps and fF. The mode is taken from
the environment variable ``XCH_MODE`` (``r1``, ``r2`` or ``shift``, and ``r1`` when it is
unset), which the sign-off configuration sets for each ``[[mode]]`` and the flow sets for
each of its timing sessions. Inside a file the constraints are grouped by clock and by
interface: clocks, modes, drivers and loads, derates, the PHY ports, the core side or the
local port, APB, resets, test ports and the clock-domain crossings.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Modes
   * - ``core_clk``
     - 941
     - 28
     - r1, r2
   * - ``tx_clk_r1``, ``rx_clk_r1`` (``<p>_`` at the top)
     - 941
     - 28
     - all
   * - ``tx_clk_r2``, ``rx_clk_r2`` (``<p>_`` at the top)
     - 1882
     - 56
     - all
   * - ``apb_clk`` (top)
     - 10000
     - 28
     - r1, r2
   * - ``scan_clk``
     - 10000
     - 28
     - all

Hold uncertainty is 8 ps on every clock. All clocks are asynchronous to each other.

In ``r1`` and ``r2``, ``test_mode`` and ``scan_en`` are held at 0 and the other rate's
input NAND of each rate mux is stopped by case analysis on its enable pin (``u_nand_r2/B``
in ``r1``, ``u_nand_r1/B`` in ``r2``, in ``u_tx_mux`` and ``u_rx_mux``). The enable of the
mode's own NAND stays free, so the timer infers a clock gating check there at every corner.
The enable is launched on the falling edge of the input clock and must reach the NAND after
that clock's falling edge and before its next rising edge, or the mux passes a short pulse
at a switch. The check times this relation for all four input NANDs over the two modes, and
the rate-switch netlist simulation runs with SS and FF delays. Left free, that enable's data
arrival from the falling edge also passes the NAND into the link tree, so the clock tree check
(``scripts/clock_tree_report.tcl``) holds it at 1, as it is while the link runs at the mode's
rate, and reads the clock's own insertion and skew. In ``shift``,
``test_mode`` and ``scan_en`` are held at 1, so every scan flop runs on ``scan_clk``. At the
partition the ``core_clk`` pin then carries ``scan_clk`` from the top's test mux, so the
clock is created on both pins. The PHY clocks are still defined in ``shift``, because they
keep running and clock the rate muxes' select synchronizers, which stay off the chains.
The sign-off configurations add clock entries for that case.

OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at
1. In the flow every clock gate's ``SE`` pin is therefore set to don't-care in ``shift``, and
at the top the always-on root gate's ``ENA`` in every mode. Without that, the flow left the
gated registers untimed in ``shift`` (most of the partition's FIFO entries), chose a port
reference register 27 ps later than sign-off's, and its hold ECO did not see the scan
inputs that sign-off read at -66.0 ps. Sign-off times the gated registers with the pins
held, so the SDC leaves the ``SE`` pins alone when ``SIGNOFF_MODE`` is set. There a
don't-care ``SE`` pin driven from ``test_mode`` or ``scan_en``, which shift holds, would be
a timing check without a launching clock.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``),
with a ``BUFx4_ASAP7_75t_R`` driver on every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - r1 (ps)
     - r2 (ps)
     - shift (ps)
   * - PHY lanes
     - TX or RX clock of the mode
     - 330
     - 660
     - 2000
   * - partition core side (``core_*``, ``cfg_*``, ``sts_*``)
     - ``core_clk``
     - 470
     - 470
     - 2000
   * - local port (top)
     - ``core_clk``
     - 520
     - 520
     - 2000
   * - APB (top)
     - ``apb_clk``
     - 5000
     - 5000
     - 2000
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - bound only
     - bound only
     - 2000

The ``-min`` of every budget is 0. In ``shift`` every data port is timed against
``scan_clk`` at a fifth of its period. In ``r1`` and ``r2`` the scan ports carry no data.
``scan_in`` then reaches only scan inputs that ``scan_en`` deselects, so it and
``scan_out`` are bounded by ``set_max_delay`` at one R1 period and have no hold check.

Partition core-side budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's own limits have no port entries, so its core-side budgets are derived
here and stand in ``signoff/xch_link.toml``. On the TX side the top's read crossbar output
register (edge 4) sits in the band next to the partition and drives the partition input
register (edge 5) across a channel of at most 12 um. The partition's outputs go to
registers at the top's edge in the same way. Figures are for SS with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Input path, edge 4 to edge 5
     - ps
   * - top register clock to output (``DFFHQNx1``, a few fF)
     - 95
   * - driver and up to 12 um of channel wire
     - 40
   * - core_clk skew between the levels
     - 100
   * - top's share
     - 235
   * - budget outside the partition
     - 470
   * - partition pin buffer, wire to the input register and setup
     - 65
   * - setup uncertainty
     - 28
   * - left inside the partition
     - 443

.. list-table::
   :header-rows: 1

   * - Output path, partition register to top register
     - ps
   * - partition register clock to output and pin buffer
     - 120
   * - channel wire to the top's edge register
     - 40
   * - top register setup
     - 25
   * - core_clk skew between the levels
     - 100
   * - top's share
     - 165
   * - budget outside the partition
     - 470

Each side gets half the period, which is about twice what either side needs, so that
neither level's closure moves the other's. The ``-min`` of 0 assumes that the top's
boundary registers are clocked no earlier than the partition's mean arrival less their
shortest clock to output (about 20 ps at FF). The top's clock tree keeps them there, and
the flat timing run across both levels checks the hold that results.

Crossings and asynchronous inputs
---------------------------------

Every crossing between two clocks is bounded by ``set_max_delay -ignore_clock_latency``
of 941 ps, one period of the fastest clock, with ``set_false_path -hold``. The bound keeps
the bits of a Gray pointer or a held bundle within one cycle of each other. There are no
clock groups and no full false paths. The pairs are:

- core to link and link to core (FIFO pointers and words, configuration, status, reset
  handshake);
- TX to RX and RX to TX (reset handshake and the peer's ready phase);
- R1 to R2 and R2 to R1 of each rate mux (the enable handshake, synchronized on falling
  edges);
- in ``shift``, ``scan_clk`` to the PHY clocks (the rate select into the mux
  synchronizers);
- at the top, ``apb_clk`` to ``core_clk`` and back.

Every reset pin is an asynchronous input with the same bound and no hold check. The
``[[crossing]]`` entries of the sign-off configurations name the synchronizers, the
qualified FIFO words and bundles, and the resets.

Derates
-------

Cells and nets carry 5% early and late. The SRAM macros (``fakeregfile_128x64``,
``fakeram_256x64`` and ``fakeram_256x128``) have a typical view only and carry 10% at every
corner, so every figure on their paths is an estimate.

Partition views at the top
--------------------------

The top reads one Liberty view of the partition for each corner, whatever the mode, so the
views are written with ``XCH_MODE=all``. That mode defines every clock, holds no pin by
case analysis and sets no input driver, so the views hold the arcs of both rate inputs and
of ``scan_clk``. The top's SDC then disables, on each ``u_link_*`` instance, the clock pins
that a mode leaves unused: the R2 pins in ``r1``, the R1 pins in ``r2``, ``scan_clk`` in both,
and the four PHY clock pins in ``shift``.

At the top, ``at_mean_arrival`` does not see the registers inside the partitions, so the
PHY budgets there count from the top's clock pins, and the partition's link insertion
(up to 350 ps) comes out of the output budget and adds to the hold needed at the inputs.
The flat timing run measures both against the partition's own registers. The budget is
stated against those registers, so the top's flow keeps the nets from the RX lane ports to
the partition pins out of repair. Delaying them by the partition's RX insertion would meet
the hold that the top sees and fail setup in the flat run. The top's sign-off therefore
reads the RX lane inputs' hold against the port clock, and the flat run judges them.

Hold repair after routing
-------------------------

Each level has two ECO stages on its routed database. The first runs in ``r1`` at SS and FF
with a hold margin of 3 ps and may use every delay cell (``HB1xp67`` to ``HB4xp67``). The
second runs in ``shift`` with a margin of 10 ps. That session sees only ``scan_clk`` at a
10 ns period, so it would put any delay on a cone that an ``r1`` path shares. It therefore
uses ``HB1xp67`` alone, and it leaves alone the gate-driven nets of every ``r1`` path with
less than 120 ps of setup slack, which the first stage lists. A register's output net stays
free, so that a scan load behind it can still be delayed. At the top the first stage also
repairs the clock test select nets with ``test_mode`` released, because repair skips a net
that case analysis holds.
