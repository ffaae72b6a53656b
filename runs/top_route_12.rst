Local outputs held in shift, the RX lane inputs' hold at the pin, and a smaller partition tree
=============================================================================================

The clean rebuild rel-bbce908 (runs/top_route_11.rst) left the top's sign-off open on slack alone,
every miss an RX lane input's hold (the tool row top_rx_input_hold), and flat timing passed shift at
FF by only 2.6 ps, at the local output ``loc_tx_data[105]``. This run record covers three attempts
made on that run's databases: one change kept (the local outputs), one reverted (the RX lane
inputs), and one measured and not taken (the partition's clock tree).

Before any change, the tool row was tried again: ``signoff run signoff/abaya_xch.toml --only slack``
with signoff 1.6d on rel-bbce908's build folder read the same -83.1 ps on the same 528 RX lane inputs.

Local outputs in shift (kept, commit 04392ac)
---------------------------------------------

Cause. The local outputs' ``-min 0`` in shift counts from scan_clk's mean arrival. The top's sessions
see only the top's registers and find that mean at ``g_stream[0].u_stream.entry_pointer[1]``; flat
timing takes the partitions' registers too, whose arrival on the link TX branch is later. Read on
rel-bbce908 at FF in shift (``report_checks`` in an openroad session on the top's final database with
the flow's constraints, and in the flat sta session of ``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - reading of ``loc_tx_data[105]``, shift, FF
     - required
     - slack
   * - top session, top's registers
     - 336.5 ps
     - +53.9 ps
   * - flat timing, both levels
     - 387.9 ps
     - +2.6 ps

The two readings are 51.4 ps apart, as the APB outputs' were (56.4 ps on rel-397700c). Of the 130
local outputs, 49 were under 20 ps in flat timing. Their r1 setup in flat timing was at least
114.1 ps at SS, so delay could be spent there.

Change. flow/eco_output_hold.tcl takes sets of three words (clock, outputs, margin), and the top's
shift ECO gives the local outputs the same 60 ps margin as the APB outputs
(``TOP_ECO_SHIFT_LOCAL_HOLD`` in flow/config_top.mk). The constraints are unchanged.

Run top-route-12. A copy of rel-bbce908's build folder (every stage's inputs those of commit bbce908,
as runs/top_route_11.rst states), checked out at 251963c and made again with ``make THREADS=8``:
only the stages whose inputs' content changed ran, the top's ``5_4_eco`` (the shift ECO), ``5_5_eco``,
``5_6_eco``, the final stage and the GDS. The partition's stages and the top's stages up to
``5_3_eco`` were not run again, and the partition's sign-off is that of rel-bbce908. The shift ECO
inserted 951 hold buffers (913 on rel-bbce908) and routed with 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-bbce908
     - top-route-12
   * - flat timing, shift, FF, hold (worst endpoint)
     - +2.6 ps (``loc_tx_data[105]``)
     - +7.5 ps (``g_stream[1].u_stream.fetch_left[4]`` scan input)
   * - flat timing, shift, FF, worst local output hold
     - +2.6 ps, 49 of 130 under 20 ps
     - +11.0 ps, 27 of 130 under 20 ps
   * - flat timing, r1, SS, worst local output setup
     - +114.1 ps
     - +113.6 ps
   * - flat timing, r1 and r2, hold at SS and FF
     - +6.8 and +7.5 ps
     - +7.2 and +7.5 ps
   * - flat timing, setup at SS
     - +10.4 ps
     - +10.4 ps
   * - top sign-off
     - OPEN, 27 passed, slack open
     - OPEN, 27 passed, slack open
   * - core_clk insertion and skew, r1, SS
     - 495.9 ps, 77.4 ps
     - 496.0 ps, 77.5 ps

The local outputs gained 8.4 ps at the worst, not the 18 ps that the margin aimed at. Why was not
traced output by output: the shift ECO's repair reported endpoints left short of its margin
(RSZ-0064, as on rel-bbce908), and it leaves alone the nets of r1 paths under 120 ps of setup, among
them the paths to the local outputs whose r1 setup is from 113.6 ps.
Every mode and corner of flat timing passes; the worst hold in shift at FF is now a scan input.

The top's sign-off (runs/signoff_top-route-12.txt) reads the same figures as on rel-bbce908: 27
checks pass, and slack is open only on the 528 RX lane inputs' hold (-83.1 ps worst).

RX lane inputs' hold at the pin (reverted, commits 589c438 and 251963c)
------------------------------------------------------------------------

Cause. The top times each RX lane input against the port clock, since the registers that it feeds
lie inside the partition and the mean clock arrival leaves out registers inside hardened blocks; the
partition's view counts its internal RX insertion into the pin's hold check. Flat timing, which
counts the budget from the partitions' registers as the specification states it, gives those inputs
at least +52.2 ps of hold at FF and +200.5 ps of setup at SS in r1 (probe of rel-bbce908's final
databases in the flat timing session). The inputs' own path took 190.2 ps at SS against 95.6 ps at
FF, so a delay of the 83 ps that the pin's reading asks at FF looked like it would cost about 170 ps
at SS, inside the 200.5 ps.

Change tried. flow/eco_rx_hold.tcl, in the top's r1 ECO (``5_3_eco``), released the 1,056 nets from
the 528 RX lane input ports through their port buffers to the partitions' pins, which the clock
tree stage keeps out of repair, so that the ECO's hold repair would delay them.

Result. The hold repair inserted 1,562 hold buffers (58 on rel-bbce908), with no RSZ-0064, and the
ECO routed with 0 violations. Flat timing on that ECO's database (its netlist and extracted SPEF
with the partitions' final ones, the flat timing session's constraints) read:

.. list-table::
   :header-rows: 1

   * - RX lane inputs, r1
     - rel-bbce908
     - after the release
   * - setup at SS, worst and median
     - +200.5 and +216.5 ps
     - -137.8 and -117.9 ps
   * - hold at FF, worst
     - +52.2 ps
     - +140.3 ps

The repair used HB4xp67 cells, two or three on each input: each takes 34 to 38 ps at FF and 106 to
112 ps at SS, about three times as long, where the path's own buffers take about twice as long. The
pin's hold and the budget's setup cannot both be met with the kit's delay cells, so the change was
reverted before the shift ECO, whose run was stopped, and the run above started again from
rel-bbce908's ``5_3_eco``. The RX lane input hold at the top stays the tool row, with flat timing
standing in. In runs/runs.csv, the row top-rxhold-12 gives these flat timing figures of
the RX lane inputs (setup at SS, hold at FF), not the stage's own worst slack.

Partition clock tree with smaller buffers (measured, not taken)
----------------------------------------------------------------

The partition's final utilization is 64.2% against 58% within 3 points (signoff/pending,
partition_utilization). Read on rel-bbce908's partition databases, by cell kind: the placement has
58.1%, the clock tree adds 4.95 points (2,011 cells, of which 1,150 BUFx12f take 3.67), the hold
repair at the tree stage 0.67 and the ECOs 0.34. A tree with BUFx8 inside and BUFx4 at the sink
clusters (``-tree_buf`` and ``-sink_clustering_buffer``), run on rel-bbce908's placed partition in a
scratch copy through ``4_cts`` (run link-cts-try-12), took 4.38 points, 0.57 fewer, and raised
core_clk's skew at that stage from 117.5 to 142.1 ps and its latest arrival from 219.0 to 245.6 ps.
It would not bring the final database within the limit, and it costs the skew that the top's tree
balances against, so it was not taken.
