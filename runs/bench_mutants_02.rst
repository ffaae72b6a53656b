Four defect cases in the sign-off runs, seeds and the APB period
================================================================

Commit 1391f7b fixed four top defects that bench cases had found. Those cases ran only when their
plusargs were given (``+rewind``, ``+reset_send_only``, ``+read_stall_links``, and ``+masked_ports=01
+masked_count=24``). The sign-off command allows twelve runs, and the twelve in designs/abaya_xch.json
give none of those plusargs. A later case of the ``merge`` run contains the fourth, but a regression
of any of the other three fixes would have passed the bench, the gate-level runs and a release.
Folding them in led to two probes, other seeds and the specified APB period, which found a false
assertion in the RTL and a timing assumption in ``reset_port``.

Defect cases (commit 9882c6c)
-----------------------------

The cases now run inside the existing twelve runs, whose names and plusargs stay as they were
(tb/xch_tb_tests.svh):

- ``wake`` ends with the rewind case: ``PHASE_CUR`` moved back from 70 to 10 with ``RUN`` set at once.
- ``errors`` adds phase 17, a timeout during the reads of a phase that also sends to every link,
  after the local-only stall of phase 15.
- ``reset_port`` runs four iterations instead of two, and in the first two the phase only sends to
  the port that is reset. ``+reset_send_only`` still makes every iteration so.
- ``merge`` needed no change. Its last four phases (``single_masked_links``, added in commit d835d93)
  each take 48 masked flits from one link at line rate, which contains the 24 of the listed case.

The bench was run on the RTL of 1391f7b's parent (``rtl/`` checked out from it in a scratch work tree,
``signoff run signoff/abaya_xch.toml --only design,bench``), before and after the change, and again
with the benches of commits 0897d65 and a8d0e37:

.. list-table::
   :header-rows: 1

   * - run
     - bench before
     - bench after
     - first failure, bench after
   * - ``merge``
     - fails
     - fails
     - ``phases 68 to 68: ERR 0x00001010`` (RX FIFO overflow under masked writes)
   * - ``wake``
     - passes
     - fails
     - ``a link announced ready phase 52 as valid after RUN was set with PHASE_CUR 10``
   * - ``errors``
     - passes
     - fails
     - ``port 3 phase 17: 23 flits, expected 15``
   * - ``reset_port``
     - passes
     - fails
     - ``port 3 reset in phase 1: ERR 0x01008000, expected a broken frame on the port``

The other eight runs pass on that RTL with either bench.

Other seeds (commit 0897d65)
----------------------------

Each of the twelve runs was repeated from the bench binary that sign-off builds, at seeds 1 to 12
(144 runs, outside sign-off). With the bench of 9882c6c, 139 passed. The five others were
``reset_port`` at seeds 1, 3, 5, 8 and 9, each stopped by the RTL's own assertion about two
nanoseconds after a port reset::

    [12223000] %Error: abaya_xch.sv:866: Assertion failed in abaya_xch_tb.dut.unnamedblk5: 'assert' failed.

The assertion holds each link to an entry three cycles after every pop while ``port_ready_q`` has
been high for five cycles. A port reset clears the partition's RX output register at the same
core-clock edge as ``sts_port_ready``, and the top registers that one edge later, so an entry popped
just before the reset is lost while ``port_ready_q`` still reads high. With the assertion removed,
``reset_port`` passed at all twelve seeds. The assertion now also needs the partition's own
``sts_port_ready`` (``link_port_ready``), which falls at that edge. Synthesis ignores assertions, and
the top's synthesized netlist of this commit is byte-identical to that of commit 1391f7b, so no
layout stage runs again. With a wrong latency (``pop_history[p][1]`` for ``[2]``) the assertion
stops all twelve runs.

The specified APB period
------------------------

Ten runs drive APB at 2.5 ns. With ``+apb_ns`` removed, so that every run uses the specified 10 ns,
``reset_port`` failed in all four iterations, for example::

    BENCH FAIL 16740.500 ns: port 3 reset in phase 1: ERR 0x01000000, expected a broken frame on the port

At 10 ns the write of ``RUN`` completes after the phase's frames have gone and the phase has passed
its barrier, so the reset lands after the phase it should cut. The run now holds the array's flits
until each reset is over, so the phase cannot pass its barrier before the reset at any APB period.
After a reset the remaining read slots can send the flits that were not lost as a frame of their
own; the far end now takes such a frame when it carries exactly the planned frame's last flits. At
seeds 1 to 12 the twelve runs pass, and ``reset_port`` passes at 10 ns too. With every run at 10 ns
all twelve pass, in about 40 s of Verilator time against 14 s, which is the most that sign-off
allows for all runs together, so the runs stay at 2.5 ns.

A failed phase with the array's flits held
------------------------------------------

Holding the array's flits until the replay, instead of until the reset is over, showed a
difference between the RTL and the specification (``+reset_local_held``)::

    BENCH FAIL 23428.000 ns: phase run still busy after 20000 ns, STATUS 0x10100ff3

``ERR`` has the broken-frame bit at once, but the sequencer leaves ``SEQ_WRITES`` only when every
write stream has passed the phase, so a failed phase waits for the local stream. The specification
says that the barrier of a failed phase waits for the reads and for every granted write but not for
the write streams, and the protocol model's notes assume that the local receive queue is emptied
when ``RUN`` is set after ``FAILED``. The RTL has no such flush, and as we read it, though this was
not simulated, its wait is what keeps the local flits in order across a replay. The case stays in the bench behind its plusarg and is listed
in signoff/pending (failed_barrier_streams). With ``TIMEOUT`` set, as operation requires, the wait
ends in a timeout.

A scratch copy of the RTL, not the repository's, tried the specification's way: the barrier of a
failed phase waits only until no pop, fetch or write is on its way (a new ``inflight`` output of each
stream), and the local queue is emptied, with its credits returned, when ``RUN`` is set after a
failure. The failed phase then ended at once, but the replay in ``reset_port`` waited for ever: the
bench's array sends the replay's first flits as soon as it has credits, before ``RUN`` is set, and
the flush dropped them. The interface does not say from when the array may send a failed phase's
flits again, so that point has to be defined before the RTL can follow the specification, or the
specification has to state the wait.

Seeds 13 to 40, and a conforming far end
----------------------------------------

The same repetition at seeds 13 to 40 (336 runs, bench of commit 0897d65) passed 335. The bench of
9882c6c with the old assertion removed had also failed at seed 37 (a short frame after a reset,
which the bench now takes) and at seed 33, which still fails::

    BENCH FAIL 6343.000 ns: port 2 reset in phase 2: ERR 0x00004200, expected a broken frame on the port

The sequence error is on port 1 (xn), which had been reset in phase 1. Debug prints in a scratch copy
of the RTL showed the cause. Directly after that reset the far end sends a frame of phase 1, which
the port must drop. The partition's RX side stops dropping words when its own ``rx_open`` rises
(3422 ns), and ``sts_port_ready`` follows through a synchronizer at 3426 ns. The frame arrived in
between and stayed in the RX FIFO until phase 2 named the port, whose stream then met a start entry
of phase 1. The specification drops every word that arrives before the port reports ready.

The runs with ``+async`` (random link clock periods) added to the other ten tests, at seeds 1 to
12, passed except ``rate`` at seed 12, whose phase 9 stayed at its barrier after the switch to R1.
The far end had sent START as the first word at the new rate, with no ALIGN before it, against the
framer's rule that every START follows an ALIGN directly. The far-end model now sends the ALIGN
first (commit a8d0e37). The frame is still lost: ALIGN and START come four words after the RATE
word and reach the DUT's receiver while it takes up the new rate (port yn: RATE taken at 16502 ns,
aligned again at 16532 ns), and with ``TIMEOUT`` at 0 the phase waits for ever. This is the
protocol gap already listed as peer_receiver_state.

With the conforming far end the frame after a port reset is taken more often, since the receiver
now aligns on the ALIGN in front of it. At seeds 1 to 40 the twelve runs pass 474 of 480:

.. list-table::
   :header-rows: 1

   * - runs that fail
     - first failure
     - listed as
   * - ``reset_port``, seeds 21, 31, 32, 33, 40
     - sequence error on the port reset in the iteration before
     - rx_accepts_before_ready
   * - ``reset_port``, seed 2
     - ``replay after the reset of port 1: ERR 0x00000020``, a count error
     - rx_accepts_before_ready
   * - ``reset_port`` at 10 ns APB, seed 11 (every run at 10 ns, seeds 1 to 40: 479 of 480 pass)
     - sequence error on port 3
     - rx_accepts_before_ready
   * - ``rate +async``, seeds 2 and 12 (of 1 to 12)
     - ``phase run still busy after 40000 ns``
     - peer_receiver_state

Both causes are in the RTL of the partition and need a new layout of both levels. For the first, a
scratch copy of the RTL, not the repository's, gave the RX side ``rx_open`` and ``sts_port_ready``
synchronized into the RX clock (one more ``xch_sync`` and an AND in xch_link.sv) in place of
``rx_open`` alone. With it all 480 runs at seeds 1 to 40 passed, and ``reset_port`` at 10 ns APB
passed at seeds 1 to 12; the ``+async`` runs still failed ``rate`` at seeds 2 and 12, the second
cause. That copy was also placed and checked there: structure and equivalence pass, and the
crossing check asks for a ``[[crossing]]`` entry for the new synchronizer, as the others have. It
was not routed. The sign-off
runs pass, and the failing seeds stay out of them, since the sign-off command allows twelve runs
and each run must pass; they are listed here and in signoff/pending with the plusargs that show
them.

Figures
-------

``signoff run --only lock,design,bench,mutants,coverage`` at both levels. The partition is tested
through the top's bench, so its figures move with it.

.. list-table::
   :header-rows: 1

   * - figure
     - e2ba435
     - 9882c6c
     - a8d0e37
   * - twelve runs under Verilator, sum of wall times
     - 10.0 s
     - 12.3 s
     - 14.2 s
   * - top mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - partition mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - top lines and branches
     - 99.26%, 98.46%
     - 99.27%, 98.47%
     - 99.40%, 98.64%
   * - partition lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The partition's loopback bench, built from the same files with Verilator outside sign-off, passed
at Verilator seeds 1 to 24 with and without ``+skew`` (48 runs; the two logs read carry 862 and 974
flits). On the top's final netlist (the gate-level build of run bench-13-top, random start values), the
twelve runs passed at seeds 13 to 16 (48 runs), and ``reset_port`` failed at seeds 33 and 2 with the
RTL's messages at the same times. The seed repetitions are not part of any make target or of CI.

Sign-off
--------

Both levels were signed off again at commit cd438e2 on the databases of top-route-12 (the partition's
are those of rel-bbce908), in top-route-12's build folder: ``make`` ran only the top's synthesis,
whose netlist came out byte-identical. The partition (run bench-13-link) gave SIGNOFF PASS with the
figures of rel-bbce908. The top's first run, made beside the partition's, failed the check levels
(``xch_link: no run of its own has judged this GDS``) and read 29.752 mW of power, 18.6 mW (four
partitions of 4.656 mW) under its usual figure: a run empties its folder first, so the top read no
partition report. Run again after the partition's (bench-13-top), the top gave SIGNOFF OPEN as
before: 27 checks pass, setup +10.4 ps, and slack is open only on the RX lane inputs' hold (the tool
row), with power 48.377 mW (48.374 before). The verdict lines are in runs/signoff_bench-13.txt.

The own checks that use the bench or the RTL were run again there: ``make fourstate`` passes, and
``make idle-ratio`` reads 71.20% (71.25% before; the workload's standard-cell power is 31.145 mW
against 31.125). The other own checks read only the layout, which did not change.
