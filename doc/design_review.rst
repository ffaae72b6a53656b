Design review
=============

The plan was reviewed before design work, and again in a second round of cases, each
worked through by hand against the requirements and the plan. The tables keep the failing
case, its severity, the fix or the reason for none, and the bench run, assertion or flow
run that shows it. Bench runs are named by their ``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - X+ and X- merge into one word while Y+ writes part of a word that Y- completed
       earlier. One mask per slot cannot be both the merge select and the Y+ enable.
     - A mask stream for each port. Each port's data is ANDed with its own mask and the
       results are ORed into one bank write.
     - ``merge``: two and three ports into one word, in one cycle and in different
       cycles, against the reference model.
   * - DR-2
     - serious
     - Sixteen credits a sender need 5 x 16 x 129 flops of queue in the top. One credit
       caps a port at one flit in 5 cycles.
     - Pull model. The partition sends a token for each RX FIFO entry, the arbiter pops,
       and the entry arrives a fixed 3 cycles later. No link queue in the top.
     - ``workload``; the pop latency assertion in ``xch_link`` and the top.
   * - DR-3
     - serious
     - Lockstep write slots wait for the latest port, so a late neighbour or a local
       pause overflows the other RX FIFOs.
     - A write stream for each port. A die sends phase p+1 only after the far die's
       ready phase allows it.
     - ``skew``: neighbours 200 cycles apart and a local pause. Protocol model
       (``make model``).
   * - DR-4
     - serious
     - With 16 credits the 14 to 18 cycle TX credit loop stretches a phase to 77 cycles.
     - TX FIFO of 32 entries and 32 credits.
     - ``workload`` prints ``phase_cycles``.
   * - DR-5
     - minor
     - ``phase_cycles`` ended before framing, and the plan counted three framing words.
     - The count ends at the TX FIFO write. CRC and count ride in the END word.
     - ``workload``.
   * - DR-6
     - serious
     - A neighbour's START reaches a gated RX datapath and is dropped, so the barrier
       waits for ever.
     - The RX gate opens on any word that is not IDLE, ALIGN or READY, with two ungated
       stages ahead of the first gated one.
     - ``wake``.
   * - DR-7
     - serious
     - A rate bit set on one die makes the far receiver miss its one alignment marker,
       and an APB reset flips every rate bit.
     - Rate change as a link protocol with a RATE word, a request bit cleared only by
       ``core_rst_n``, ALIGN words repeated in idle, RX mux flops cleared by the port
       reset.
     - ``rate``, ``reset_apb``; the rate-switch netlist simulation.
   * - DR-8
     - serious
     - A TX reset alone makes the core side read a wrong Gray pointer and return credits
       for flits never sent. A core reset alone leaves an open frame.
     - The three resets of a port are combined, so a reset of any side resets the whole
       port. The port reports ready only when all domains are out, the framer sends
       ABORT, and the top reloads its credits.
     - ``reset_core``, ``reset_port``, ``reset_all``.
   * - DR-9
     - serious
     - One lost flit misplaces every later word and stops the barrier for ever.
     - Count and CRC at the END word, a phase timeout, a sticky error with ``apb_irq``,
       and the sequencer stops at the failed phase for replay.
     - ``errors``: dropped flit, CRC error, skew beyond the deskew depth, corrupted
       control bit, timeout.
   * - DR-10
     - minor
     - All resets together from a random state leave gated flops with power-up values.
     - Each root gate is held open while its domain's reset is asserted, and the reset's
       minimum length counts the wake cycle.
     - ``reset_all``; the four-state simulation.
   * - DR-11
     - minor
     - AND and OR stages in the rate mux narrow the R1 pulse below half a period at SS.
     - Matched NAND stages; pulses measured at the 50% crossings with 50% duty inputs.
     - Rate-switch netlist simulation.
   * - DR-12
     - serious
     - Six banks in one row and an R90 mask macro do not fit the die, and R90 fakeram
       supply pins cannot reach the M5 straps.
     - Every fakeram in R0 or MY, banks in two rows of three, schedule and mask macros
       upright in an east column.
     - ``scripts/check_floorplan.py`` in CI; the placed top.
   * - DR-13
     - serious
     - About 1,640 crossbar wires cross the die's center line against fewer tracks.
     - The read crossbar selects within a bank row before crossing. Channels are gaps
       between partitions or a partition and a macro.
     - Top global route with no overflow.
   * - DR-14
     - serious
     - 2,014 macro inputs with 50 ps hold need about 10,000 buffers.
     - Macro clock pins fed about 50 ps ahead of the register tree, and the remaining
       hold buffers counted in the top's estimate.
     - Top run after the clock tree and hold repair, with the buffer count in runs/.
   * - DR-15
     - serious
     - The top's share of IR drop from single feed points exceeds its budget.
     - 2.5% for the top and 0.5% for a partition, fed over pad-sized patches at the
       bump sites.
     - ``signoff`` ir at both levels.
   * - DR-16
     - serious
     - Fewer than 24 chains a level exceed 400 flops a chain.
     - 24 chains at the top and 24 in each partition.
     - Scan chain check in CI and the scan shift simulation.
   * - DR-17
     - minor
     - Two test muxes and a root gate use up most of the insertion budget.
     - One test mux at the top's root, and the link test select merged into the rate
       mux's output stage.
     - Insertion and skew script over both levels after the clock tree.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-1
     - serious
     - Die A reads phase p, sends ready for p+1 and has its source half overwritten by
       another neighbour. Die B then finds a CRC error in A's frame of p, so the
       replay has no source data, and B would pass the damage on in p+1.
     - Partly fixed. The sequencer stops at a failed phase, and the ready phase now
       moves only when a phase passes its barrier with no error, so between two dies the
       source half survives for the replay (protocol model, ``replay``). With three or
       more dies a sender can still pass its own barrier while one receiver fails its
       frame, so the replay must be board-wide. Open: an acknowledge of each frame
       before the ready phase moves.
     - ``errors`` (stop at the failed phase, replay). Open item in ``signoff/pending``.
   * - R2-2
     - serious
     - After a timeout, the late frame of phase p is taken as phase p+1 because count
       and CRC match.
     - Phase number in START and END. The write stream checks the START phase before
       any write and discards a frame with the wrong one.
     - ``errors`` (late frame).
   * - R2-3
     - serious
     - Two full-rate ports combining into one bank, 10 cycles apart, gain half an RX
       FIFO entry a cycle and overflow it.
     - The conflict bound holds for every arrival offset: ports that share a bank
       deliver at most one flit a cycle, apart from bursts of 12, and no link's stream
       falls more than 12 flits behind its arrivals. The RX FIFO has 32 entries, for
       the 13 in flight at R1 and the 12 of the bound. An overflow is reported as a
       broken frame.
     - ``merge`` (two R1 links into one bank, 24 flits in 12 cycles, and four links with
       three flits each into one bank), ``errors``.
   * - R2-4
     - serious
     - A single ready word is discarded by a receiver that is realigning, and the link
       stalls.
     - The ready phase is state, repeated in every ALIGN word, and taken whenever the
       lanes are aligned.
     - ``rate``, ``errors``; protocol model.
   * - R2-5
     - serious
     - The top's IR run has no current for the four partitions, which hold most of the
       cells.
     - Each partition's own measured power is added at the top, which is the sign-off
       command's default for a hardened block. To be confirmed at the first top IR
       run.
     - ``signoff`` ir at the top.
   * - R2-6
     - serious
     - A reset of one die in R2, or a lost RATE word, leaves the two ends at different
       rates.
     - A receiver unaligned for 4096 cycles switches to the other rate and keeps
       trying. A marker at the other rate, or 64 words outside a frame without a
       marker, loses alignment, so the hunt also starts when the receiver still sees
       well-formed words at the wrong rate.
     - ``rate`` (far end left at the other rate, a RATE word lost from R1 to R2 and from
       R2 to R1, the same with every marker on a word that an R2 receiver skips, a far
       die reset alone at R2); protocol model.

Protocol model findings
-----------------------

The Murphi models (``make model``) reviewed the protocol again after the first RTL. Their
counterexamples changed the specification as below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M-1
     - serious
     - Ready for q+1 sent when the reads of q end lets a neighbour overwrite the source
       half of q, and a replay of a failed q then sends changed data.
     - The ready phase moves at the barrier of a phase with no error.
     - Model ``replay``; bench ``errors`` with a replay.
   * - M-2
     - serious
     - A START that follows a word lost before any ALIGN is discarded, and without a
       timeout the die hangs.
     - An ALIGN word directly ahead of every START. An ALIGN that completes in the
       cycle in which a bad word is decoded is taken again.
     - Model ``garble``; bench ``errors`` (corrupted control bit, a word of unknown type
       ahead of the ALIGN and START); bench ``rate`` (in loopback with three words of lane
       skew, a word of unknown type ahead of a START that waits next to a periodic ALIGN).
       Every run fails when two ALIGN words leave a TX port fewer than four words apart.
   * - M-3
     - serious
     - A frame sent while the far receiver is still hunting for the rate is lost, since
       step 1 checks only this die's own receiver.
     - The receiver aligns only on ALIGN words of its own rate, a RATE word clears the
       peer's ready phase, and ALIGN and READY carry the sender's receiver state (bits 10
       and 11). The framer opens a frame, and ``sts_peer_valid`` lets step 1 pass, only
       while the peer reports its receiver aligned at this die's transmit rate.
     - Model ``recover``; bench ``rate`` (with ``+async`` it failed at seeds 2 and 12
       before the receiver state was carried).
   * - M-4
     - minor
     - ``RUN`` written as 0 during a phase released the descriptor lock while the phase
       still used its descriptor.
     - ``RUN`` = 0 is a stop request, and ``RUN`` reads 1 until the barrier.
     - Pipeline model ``run``; bench ``apb``.
