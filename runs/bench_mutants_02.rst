Four defect cases in the sign-off runs
======================================

Commit 1391f7b fixed four top defects that bench cases had found. Those cases ran only when their
plusargs were given (``+rewind``, ``+reset_send_only``, ``+read_stall_links``, and ``+masked_ports=01
+masked_count=24``). The sign-off command allows twelve runs, and the twelve in designs/abaya_xch.json
give none of those plusargs. A later case of the ``merge`` run contains the fourth, but a regression
of any of the other three fixes would have passed the bench, the gate-level runs and a release.

Change
------

The cases now run inside the existing twelve runs, whose names and plusargs stay as they were
(tb/xch_tb_tests.svh):

- ``wake`` ends with the rewind case: ``PHASE_CUR`` moved back from 70 to 10 with ``RUN`` set at once.
- ``errors`` adds phase 17, a timeout during the reads of a phase that also sends to every link,
  after the local-only stall of phase 15.
- ``reset_port`` runs four iterations instead of two, and in the first two the phase only sends to
  the port that is reset. ``+reset_send_only`` still makes every iteration so.
- ``merge`` needed no change. Its last four phases (``single_masked_links``, added in commit d835d93)
  each take 48 masked flits from one link at line rate, which contains the 24 of the listed case.

Check on the RTL before the fixes
---------------------------------

The bench of this commit was run on the RTL of 1391f7b's parent (``rtl/`` checked out from it in a
scratch work tree, ``signoff run signoff/abaya_xch.toml --only design,bench``), and so was the bench
before this change:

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

The other eight runs pass on that RTL with either bench. On the frozen RTL every run passes.

Figures
-------

Both levels, ``signoff run --only lock,design,bench,mutants,coverage`` on this commit. The partition is
tested through the top's bench, so its figures move with it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - twelve runs under Verilator, sum of wall times
     - 10.0 s
     - 12.3 s
   * - top mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - partition mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - top lines and branches
     - 99.26%, 98.46%
     - 99.27%, 98.47%
   * - partition lines and branches
     - 100%, 100%
     - 100%, 100%

The survivors are the same five (signoff/pending, mutant_survivors). The gate-level runs of both
levels are in the full sign-off runs named in the README.
