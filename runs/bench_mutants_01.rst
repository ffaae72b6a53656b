Bench time and mutants at the top
=================================

The first complete bench ran its twelve runs in about 210 s under Verilator, against the
40 s that the sign-off command allows, because the design simulated at about 4 us of
simulated time a second. Most of the time went into APB loading at 10 ns a cycle and into
link clocks at random rates. The bench now runs the link clocks at their nominal periods
with one seeded phase for all TX clocks and one for all RX clocks (``+async`` keeps the
random rates for ``skew`` and ``reset_port``), runs APB at 2.5 ns except in ``apb`` and
``workload``, fills the source banks through the links, and cuts phases and read-backs.

The same work found one fault in the RTL. In ``reset_core`` the array sent local flits in
the first cycles after ``core_rst_n`` rose, while the reset synchronizer still held the
receive queue, and one or two were lost without an error::

    Seen: only 7 loc_rx_credit pulses (7696.469 ns to 7702.115 ns). Phase 3 never completes

The top now gives the array its eight credits by pulses once it is out of reset
(``doc/interface.rst``, Local port).

The first mutant run caught 23 of 30 mutants and 15 of 20 in control logic::

    fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)

The bench then gained checks at the ports: READY timing and uniqueness at the far end,
phase numbers that wrap at 63, 127 and 255, peers far ahead, bank read-back after the last
writes of a phase, APB access to every macro while a phase runs, and an overflow of the
conflict bound on every link with a replay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench, twelve runs (sign-off)
     - about 210 s
     - 19.4 to 22 s
   * - mutants caught, all
     - 23 of 30
     - 26 of 30
   * - mutants caught, control
     - 15 of 20
     - 18 of 20
   * - ``phase_cycles``
     - 70
     - 70

Four survivors remain that no port can show: a stream that completes two cycles early
while its last write has already landed, a read address of an idle bank during an APB
bank read, a redundant term of the root gate enable, and a mask acknowledge held one
cycle less. Gate-level runs and coverage were not run.
