Port-level defect cases: failed phases, RX FIFO depth, receiver, framer, PERF and APB
====================================================================================

Ten defects were shown at the ports of ``abaya_xch`` against the specification and the interface,
and one more was found while writing their cases. Each now has a case in the bench that fails on
the RTL of commit f43744d and passes on the mended RTL. The cases run inside the existing twelve
runs (tb/xch_tb_replay_cases.svh and tb/xch_tb_link_cases.svh). The failing messages below were
read from ``signoff run signoff/abaya_xch.toml --only design,bench`` on f43744d's RTL with the new
bench, in scratch work trees.

Defects and fixes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Cause
     - Fix (commit)
   * - A failed phase waits at its barrier for write streams that will not complete
     - ``xch_seq`` left its write wait only when every stream had passed the phase
     - New ``SEQ_FAIL`` once the reads are idle and nothing of the phase is in flight
       (d1fa380)
   * - The replay of a failed phase takes the next phase's early local flits
     - Nothing emptied the local receive queue between FAILED and the replay
     - From FAILED until ``RUN`` is set, every stream pops and drops what its port
       delivers, reporting nothing; local flits return their credits (d1fa380)
   * - After a count error from a long frame, its tail breaks the replay
     - The stream stopped popping at the count error and the tail stayed in the RX FIFO
     - ``STREAM_TAIL`` pops and drops up to the frame's end entry (fb60dde)
   * - Two R1 links into one bank overflow an RX FIFO inside the conflict bound (R2-3)
     - 16 entries leave a stream only 2 or 3 flits of slack at R1 line rate
     - RX FIFO of 32 entries, 6-bit token counts; the bound also limits how far one
       link's stream may fall behind (d19e20a)
   * - A receiver whose peer changed rate without a RATE word never hunts (R2-6)
     - A marker at the other rate was taken as good
     - Such a marker loses alignment (3037772)
   * - The same, when an R2 receiver skips every marker of an R1 stream
     - The receiver saw only well-formed IDLE words
     - 64 words outside a frame without a marker lose alignment (f285c63)
   * - A bad word directly ahead of a frame's ALIGN loses the frame (M-2)
     - The ALIGN found in the cycle of the bad word was ignored
     - Alignment and skews are taken again from that ALIGN (883fa4f)
   * - The framer's first ALIGN after a RATE word goes out on the old clock and is held
     - A RATE word made the ALIGN due at once
     - The ALIGN is due one word later, on the new clock (0449b82)
   * - PERF counts the empty read slots after a phase's last flit
     - The count ended at ``read_done``
     - The count ends at the last flit's TX FIFO write (12618e3)
   * - A core reset during an APB access completes it with PRDATA 0 or OKAY
     - ``result_rdata`` and ``result_error`` were cleared by the core reset
     - The two registers have no reset and load only when an access completes (84a6b60)

The rate muxes' enable-to-NAND relation, which keeps a switch free of glitches, was timed in no
mode. It is now a clock gating check in ``r1`` and ``r2`` at every sign-off corner, and the
rate-switch netlist simulation runs with SS and FF delays (commit 5fbb103).

Cases and their messages on f43744d
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Run
     - Case
     - Message on f43744d
   * - ``errors``
     - phase 18, a frame of phase q-1 on yn, TIMEOUT 0
     - ``RUN still set 600 ns after the error of phase 18, STATUS 0x11200ff3, ERR 0x00000800``
   * - ``errors``
     - phase 19, xp and the local port, the array holding its flits, bad CRC on xp
     - ``RUN still set 600 ns after ... phase 19, STATUS 0x11300ff3, ERR 0x00000001``
   * - ``errors``
     - phase 20, a late frame of the failed phase lands with ``RUN`` clear
     - ``RUN still set 600 ns after ... phase 20, STATUS 0x11400ff3, ERR 0x00000001``
   * - ``errors``
     - phases 21 and 22, the array's early flits of phase 22 queued at the failure of 21
     - ``the array holds 0 credits after FAILED, expected 8``, then phase 21's local words
       holding the next flit
   * - ``errors``
     - phase 23, 30 flits at R1 where ``WR_COUNT`` is 19, then a replay of 19
     - ``replay gave ERR 0x00004040, FAILED 0x00000117, PHASE 0x00001817``
   * - ``errors``
     - phases 24 to 26, a word of type 0x99 ahead of ALIGN and START, lanes in step and
       skewed
     - ``M-2 word 0x99 ahead of ALIGN and START, lanes in step, phases 18 to 18: ERR
       0x00020000`` (the phases were 18 to 20 before the cases were merged)
   * - ``merge``
     - xp's 52 entries and 12 of yn's into bank 2 at R1; four links with three flits each
       into bank 5
     - ``R2-3 two links at R1 into bank 2, phases 72 to 72: ERR 0x00001010, FAILED
       0x00000148``; ``... into bank 5, phases 73 to 73: ERR 0x0000f0f0``
   * - ``rate``
     - a RATE word lost from R1 to R2 and from R2 to R1; a far die reset alone at R2
     - ``... phases 12 to 12: ERR 0x00020000 ... STATUS 0x00c00ff0`` (13 and 14 the same
       way)
   * - ``rate``
     - R2 to R1 with the RATE word lost and every marker on a word that R2 skips
     - ``... no marker sampled at R2, phases 15 to 15: ERR 0x00020000``; it failed the same
       way with the rate-bit fix alone, and passes since f285c63
   * - ``rate``
     - no two ALIGN words back to back at the TX lanes; the die looped to itself with lane
       delays, every link switching rate under traffic
     - ``port 0: two ALIGN words back to back on the TX lanes at R2``; ``port 0 sent 1 ALIGN
       words twice``
   * - ``idle``
     - PERF with empty slots after the last flit (13 slots, last flit in slot 3; 29 slots,
       last in slot 12)
     - ``PERF 17 for 13 read slots ... expected 10``, ``PERF 33 for 29 ... expected 19``
   * - ``apb``
     - a 40 ns core reset 8 to 60 ns after the setup phase of an ID read and of a
       ``MACRO_CMD`` write of 3
     - ``core reset 35.0 ns after the setup phase: ID read gave 0x00000000 (PSLVERR 0)``,
       ``MACRO_CMD write of 3 answered OKAY``
   * - loopback (partition)
     - the RX FIFO fills at every write position with pops held
     - ``RX FIFO holds 16 tokens with pops held, expected 32``

The overflow case of ``errors`` now needs a broken frame on at least one of the four links, since
input that arrives after FAILED is dropped without a report. The replays of the bench's far ends
and array now start after the ``RUN`` write completes, as the interface states. With these changes
the ``reset_port`` case ``+reset_local_held`` passes at seeds 1 to 6 with ``+async``.

Results
-------

On the mended RTL all twelve runs of the top and the twenty items of the partition's bench pass
(``signoff run ... --only design,bench``, commit f285c63). The RTL simulation time of the twelve
runs rose from 17.7 s to 29.0 s on a loaded machine (``rtl_simulation_s``), within the 40 s that
sign-off allows. The 32-entry RX FIFO raised the partition's scan flops to 10,338, so each
partition now has 28 scan chains (commit 2374c18).

Seeds and bench artefacts
-------------------------

A sweep of the twelve runs at seeds 1 to 12, each as configured, with ``+async`` and at the 10 ns
APB period, found three more failures after the fixes above:

- ``errors``, the skewed M-2 case, at 11 of seeds 1 to 20: with lane skew a lane could still show an
  ALIGN from before the bad word within its window, and pairing it with the new ALIGN gave wrong
  skews. This was an RTL miss of the same defect; commit 8e5168e takes an ALIGN at the current
  skews only, in the cycle of the bad word and the next. Seeds 1 to 20, and 21 to 40 with
  ``+async``, pass since.
- ``rate +async``, the loopback case, at 7 of 12 seeds: the far-end model drove looped lanes on the
  receiving port's R1 clock at both rates, so at R2 a lane repeated or skipped a word every 354 ns
  (``xp_rx_clk_r2`` rising edge wrapping past the word boundary at 55130.602 ns at seed 1). A PHY
  launches each word on the recovered clock of its rate; commit 78870a6 makes the model do so.
- ``apb +async`` at seed 10: ``port 2: READY word repeats the announced ready phase 0 (valid 0) and
  receiver state 01``. An ALIGN launched 8 ps before a core reset pin fell reached the model after
  it had forgotten the announced markers, so the DUT's correct READY after the reset looked like a
  repeat. Commit 605d607 forgets the markers at the DUT's ABORT word.

At commit 605d607 the sweep passes 432 of 432 runs.
