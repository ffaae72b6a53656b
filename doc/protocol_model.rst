Protocol model
==============

The phase, ready, credit and end-marker protocol between neighbouring dies is checked
with an explicit-state Murphi model, ``model/link_protocol.m``, before its RTL is relied
on. ``make model`` builds it with rumur, compiles the generated C with ``gcc -O2 -mcx16``
and runs each configuration below. A run fails on any assertion, invariant or deadlock.
Outputs go to ``build/model/``.

What is modelled
----------------

Two dies are joined by one link in each direction. Each die has:

- a sequencer with steps 1 to 5 of the phase sequence, the ready phase, the timeout, the
  failed state and a host replay;
- the top's TX credits, a start entry and one read slot a phase, the TX FIFO and the
  credit return;
- a framer that sends ALIGN, READY, START, data, END, RATE and ABORT words, with the
  rate switch;
- a receiver with alignment, the rate bit of ALIGN and READY words, the peer's ready
  phase, frame state, flit count, CRC and phase checks, the rate hunt, the RX FIFO and
  its tokens;
- the write stream of the link port, with its start, data and end entries, the
  sequence and count errors, and the discard from ``FAILED`` until ``RUN``;
- both halves of the frame banks, one word a flit, each holding a stamp of the phase
  whose result it carries.

A link holds up to two words in flight. IDLE words are left out, and a periodic ALIGN
word is sent only where it would change the far receiver's state. Lane skew and the CRC
arithmetic are abstracted: a corrupted payload clears a flag that the receiver's CRC
check sees, and a corrupted control word stands for any word that loses alignment. A
word sent at the other rate can look well formed to the receiver, which is sampling it
twice or every other one. The model lets an ALIGN or READY of the other rate through to
the receiver's rate-bit check and takes any other word of the other rate as a loss of
alignment.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Dies
     - 2, one link each way
     - 16, four links each
   * - Phases
     - 2 (phases 0 and 1)
     - 256 phase numbers
   * - Flits a frame
     - 1
     - up to 256
   * - TX FIFO and credits
     - 2
     - 32
   * - RX FIFO
     - 2
     - 32
   * - Words in flight on a link
     - 2
     - several
   * - Faults
     - one per run (see below)
     - any

Two phases is the smallest number at which phase ``q+1`` writes the half that phase
``q`` reads. A frame takes both TX FIFO entries (its start entry and its flit), so the
next frame waits for the credits of the last one. The RX FIFO holds the link while it is full only when its write stream is able to
pop, which stands for the compiler's conflict bound. A stream that cannot start (its die
stopped, or its phase beyond the ready phase) overflows, and the overflow is reported as
an error.

Timing is abstracted in two places. The timeout may expire at any wait once nothing is
on its way between the dies. The constant ``TIMEOUTS`` also allows expiries while words
are on their way, which covers every value of ``TIMEOUT``, but every configuration
below sets it to zero to stay within five minutes. The rate hunt switches a receiver only
while the far transmitter uses the other rate, because at the right rate an ALIGN word
arrives far sooner than the 4096-cycle hunt interval. The periodic ALIGN word is sent
when the far receiver is at the other rate, since it then makes that receiver lose
alignment and hunt.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
   * - Ownership
     - A write stream never writes the half that its die is reading.
   * - Data
     - Every read finds the result of the previous phase in its source half. When a
       phase passes its barrier without error, every flit of it has landed exactly once
       and intact.
   * - Order
     - A write stream writes only flits of its own phase. The TX FIFO holds a start entry
       at the head of every frame. Write streams stay at ``PHASE_CUR`` or
       ``PHASE_CUR+1``.
   * - Credits
     - The TX FIFO is never written while full. Credits, credit returns and FIFO entries
       never add up to more than the FIFO depth. Tokens never exceed RX FIFO entries,
       so no pop finds the FIFO empty.
   * - Deadlock
     - Every state can move on until both dies have completed or failed. In the
       ``recover`` configuration, with the timeout off, no phase may fail.

Configurations
--------------

Each configuration allows one kind of fault, so that each run stays within five minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - Timeout
   * - ``garble``
     - one corrupted word, control or payload, anywhere
     - on
   * - ``reset``
     - one port reset of either die, at any time, with its own release
     - on
   * - ``replay``
     - one host replay after a failed phase
     - on
   * - ``recover``
     - one CTRL.RATE change on either die, one garbled READY word, or one RATE word
       garbled or replaced by IDLE
     - off

The ``recover`` run is the one that shows recovery without an error: with the timeout
off, any lost frame becomes a deadlock.

Results
-------

Every configuration passes. The times are for four threads on a shared build host.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``garble``
     - 4,346,086
     - 21,630,996
     - 37 s
     - pass
   * - ``reset``
     - 7,286,272
     - 35,494,538
     - 57 s
     - pass
   * - ``replay``
     - 4,089,882
     - 20,169,690
     - 30 s
     - pass
   * - ``recover``
     - 8,377,586
     - 44,112,300
     - 60 s
     - pass

Each run stays within five minutes. ``make model`` runs the four in turn, with their
builds, before the pipeline model.

Every check has been seen to fail. ``make -C model faults`` builds seven broken variants
and requires each to report its error:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Reported
   * - ``spec_ready``
     - ready phase ``q+1`` when the reads of ``q`` are done, as the specification states
     - data: source half does not hold the previous phase
   * - ``spec_align``
     - no ALIGN word ahead of START
     - deadlock
   * - ``spec_peer_rx``
     - step 1 does not wait for the peer's receiver
     - deadlock
   * - ``break_phase``
     - the write stream ignores the phase number of a start entry
     - order: flit of another phase written
   * - ``break_credit``
     - a read slot issues without a credit
     - credit: top credits never exceed free TX FIFO entries
   * - ``break_half``
     - the write stream of phase ``w`` writes half ``w[0]``
     - ownership: half written while it is read
   * - ``break_rate_bit``
     - an aligned receiver takes an ALIGN or READY of the other rate (``recover``)
     - deadlock

Counterexamples and changes to the specification
------------------------------------------------

Replay after an early ready phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ready phase raised to ``q+1`` when the reads of ``q`` are done, the neighbour
sends phase ``q+1``, and this die's write stream for ``q+1`` writes half ``q[0]``, the
source of phase ``q``. If phase ``q`` then fails (a port reset, a CRC error on another
port, a timeout at the barrier), the replay reads overwritten words. The model reports
this as a data error on the replayed read. A failed phase is therefore not replayable
once its die has advertised ``q+1``.

The rule was changed: the ready phase becomes ``q+1`` only when phase ``q`` passes its
barrier without error (step 5). The cost is the overlap between neighbours. A neighbour
that is ahead waits until this die has received all of phase ``q``, about one link
latency a phase when dies are skewed. A conflict-free phase on aligned dies loses
nothing, because ``phase_cycles`` ends at the TX FIFO. Bench: ``errors`` with a CRC
error on the frame of phase ``q`` while the neighbour is already sending ``q+1``,
followed by a replay that compares the replayed flits, and ``skew`` for the cost.

A replay of one die also resends frames that its neighbour has already taken. The
neighbour's stream is a phase further on, so the phase number rejects them as a
sequence error, and its RX FIFO can overflow. The host must therefore treat a replay as
a board operation. Bench: ``errors``, replay of one die with its neighbour one phase
ahead, checking that no flit lands in the wrong phase.

Late frame after a timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase number in START stops a late frame. When the write stream's check of the
start entry's phase is removed, the model writes a late flit of phase ``q`` as a flit of
``q+1``. With the check, no such write is reached. The END word's phase is checked as
well, but no case was found in which it catches something the START check misses.
Bench: ``errors``, a neighbour held back beyond ``TIMEOUT`` whose frame then arrives,
expecting a sequence error and no bank write.

START after a lost word
~~~~~~~~~~~~~~~~~~~~~~~

A READY word lost while the receiver is unaligned is repaired, because the next ALIGN
word carries the ready phase. But a START word can follow a lost word before any ALIGN
word does. An unaligned receiver discards it and the rest of the frame, nothing is
reported, and the phase ends only by the timeout. The fix is an ALIGN word directly ahead
of every START, with no other word between them. Bench: ``errors``, a corrupted control
word just before a frame opens, and ``rate`` for the same case after a switch.

Rate change and the rate hunt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A RATE word that reaches an unaligned receiver is discarded like any other word, for
example when the far receiver has not yet aligned after reset. The far receiver then
finds the new rate by the rate hunt, which does recover alignment. Meanwhile the
sender's own step 1 passes, because it checks only its own receiver, and the frame that
it sends before the hunt completes is lost without a report. The same happens when the
RATE word itself is lost.

Two changes follow. ALIGN and READY words carry the sender's receiver state in lane
bits 10 (receiver aligned) and 11 (receive rate), and step 1 also waits until the peer
reports its receiver aligned at this die's transmit rate. The framer applies a rate
request only while no reads are in progress, because a switch between step 1 and the
first flit would defeat that check. With both changes the ``recover`` run completes
every phase after a discarded or a lost RATE word, with the timeout off. Bench: ``rate``, with the far end switching later
and with the RATE word suppressed, and ``reset_port`` in R2.

A RATE word replaced by IDLE leaves the far receiver aligned at the old rate, and the
words at the new rate can look well formed to it. Only the rate bit of the next ALIGN or
READY shows the change, so a receiver takes an ALIGN or READY whose rate bit differs
from its own rate as a loss of alignment and starts the hunt. The ``break_rate_bit``
variant keeps alignment on such a word. Its receiver then reports the old rate, the far
die never passes step 1, and the ``recover`` run ends in a deadlock.

Decisions taken where the specification is silent
-------------------------------------------------

- The framer needs the phase number of each frame, and the partition ports do not carry
  it. The partition writes ``cfg_ready_phase`` into every TX FIFO entry beside the flit
  and its last flag (137 bits), and the framer takes the frame's phase from its first
  flit. No entry, credit or core cycle is spent on it, so ``phase_cycles`` of a 256-flit
  conflict-free phase is 70 against the limit of 73. The model keeps a start entry
  in its TX FIFO for the phase number, which costs it one credit and one entry a frame.
- The framer checks the peer's ready phase again when it opens a frame: a START goes out
  only while the peer's ready phase has reached the frame's phase and the peer reports its
  receiver aligned at this transmitter's rate. A framer that waits there holds its TX
  FIFO, so the link's credits stop and the phase waits at its reads, or fails by its
  timeout.
- A timeout during the reads lets them finish and then fails the phase, because a frame
  that is open can only be closed by its last flit.
- The barrier of a failed phase waits for its reads, not for the write stream. From
  ``FAILED`` until ``RUN`` is set again the stream pops and drops everything in its RX
  FIFO, start entries included, with no report. The host sets ``RUN`` again once no
  frame of the failed phase is on its way and the RX FIFO is empty, and the stream then
  restarts at ``PHASE_CUR``, dropping input up to the next start entry.
- ``TIMEOUT`` must not be zero in operation. A die whose neighbour has stopped waits at
  step 1 or at its barrier with nothing reported, and only the timeout ends that wait.
- Loss of alignment outside a frame is not an error. It is repaired by the ALIGN words.

What the model leaves out
-------------------------

- The sequencer pipeline, cycle by cycle, with its tables, stalls and bypasses. It has a
  model of its own, below.
- More than two dies, more than one port a die, the local port, and merging of writes
  from several ports.
- Phase numbers wrapping modulo 256, and frames longer than one flit.
- Several faults in one run, a port reset combined with a rate change (so a port reset
  in R2 is not covered), a reset of the core domain of one die, and a timeout that
  expires while words are still on their way.
- The receiver's and the framer's word pipelines. The model decodes one word at a time,
  so an ALIGN directly after a bad word is always taken, as the receiver rule for an
  ALIGN found in the cycle that a bad word is decoded requires. The word launched on the
  old clock after a RATE word is not modelled, and the first ALIGN after it is at the new
  rate.
- Cycles that never finish. The deadlock check finds states in which nothing can move;
  rumur's liveness check is available in the model (``CHECK_CYCLES``) but is too slow
  at these sizes to run by default.

Sequencer pipeline model
------------------------

The sequencer and the write side of a die read protocol state (the ready phase, the
tokens, the descriptors, ``RUN``) and act on it several cycles later. They are checked
with a second model, ``model/seq_pipeline.m``, in which one firing of the clock rule is
one core cycle of one die. The rule's parameters choose the inputs that arrive in that
cycle. ``make model`` builds and runs it after the link model, with the same compiler
settings, and a run fails on any assertion, invariant or deadlock.

What is modelled
~~~~~~~~~~~~~~~~

- The sequencer: step 1, the read slot of each phase with its bank conflict, the reads
  done at edge 4, the barrier, ``RUN``, ``PHASE_CUR``, ``PHASE_END``, the ready phase,
  ``FAILED``, ``DONE`` and the timeout.
- The descriptor table, four entries indexed by the phase modulo 4, with the lock of
  ``PHASE_CUR`` and ``PHASE_CUR+1``.
- The write schedule and the mask memory, each fetched one word a cycle in turn among the
  streams, with the macro's one-cycle read.
- Three write streams (xp, xn and local) with start, data and end entries, data pops
  ahead, one-at-a-time start and end pops, mask reservation, the checks at arrival and
  completion 3 cycles after the last arrival.
- The arbiter, with a rotating link pointer for each bank, merged grants on one word and
  the local port ranked last.
- The path from a pop to the macro write, stage by stage: arrival 3 cycles after the pop,
  the edge register, the crossbar stage, the bank write register and the macro write,
  where grants of one cycle merge by OR under their masks.
- Two banks of two words a half, each word two mask lanes wide. A lane holds a value,
  with one bit for each of two nets, and the phase that wrote it.
- The discard from ``FAILED`` until ``RUN``, in which every port is popped one entry a
  cycle and its entries are dropped with no report.

In every cycle the model may choose an entry into each link's RX FIFO, with its token,
and a flit from the processor array. Between cycles it may pass step 1, expire the
timeout, have the host write any descriptor, write ``RUN`` as 0, or set ``RUN`` again,
and have a neighbour send a faulty frame. A faulty frame has a start entry of another
phase, a flit missing, a flit too many, or an END with an error bit. A neighbour sends
the frame of phase ``q`` only while the die's ready phase is ``q``. Setting ``RUN``
after ``FAILED`` is a replay. The host does it only once no frame of the failed phase is
on its way and the discard has emptied the ports, and the neighbours and the array then
send the phase again from its start.

The tables make requests collide at this size. In phase 0, xp and xn write the two lanes
of bank 0 word 0 and the local port writes a duplicate of xp's net into the same lane,
so one grant can merge all three. Their second entries meet in bank 1 on different
words. In phase 1, xp and xn merge into bank 0 word 1, and the local port is not named,
so it completes the phase at once. In the ``local`` configuration the local port is
named in phase 1 instead of phase 0 and joins that merge with a duplicate of xp's net.
Each read slot names two words of one bank and takes two cycles, and phase 1 reads the
words that phase 0 wrote. A flit carries a value outside its mask too, so a merge that
leaks unmasked bits changes the result.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Write streams
     - 3 (xp, xn, local)
     - 5
   * - Banks
     - 2, two words a half, two mask lanes a word
     - 6, 64 words a half, 32 mask bits a word
   * - Phases
     - 2 (phases 0 and 1, numbers modulo 4)
     - 256 phase numbers
   * - Descriptors
     - 4
     - 4
   * - ``WR_COUNT``
     - 2 in phase 0 (local 1), 1 in phase 1
     - up to 256
   * - Read slots
     - 1 a phase, two cycles each
     - up to 256
   * - RX FIFO
     - 2
     - 32
   * - Local receive queue and credits
     - 2
     - 8

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Check
   * - Ownership
     - No write lands in the half that the current phase reads. No APB write that is
       accepted changes a descriptor that the sequencer, a stream or a write in flight
       uses. Streams work only on ``PHASE_CUR``.
   * - Data
     - Every read finds the result of the previous phase. At a barrier without error
       every granted write has landed exactly once, and every destination lane holds the
       OR of the merged flits under their masks. A stream completes with none of its
       writes in flight. A masked write always finds its mask.
   * - Order
     - A stream's writes land in grant order, and a stream writes only flits of its own
       phase. A bank takes one word a cycle. No local flit of a phase is left in the
       queue once the phase passes its barrier.
   * - Deadlock
     - Every state can move on until the run has completed or stopped. The clock rule
       can always fire, so rumur's stuttering check is used: a state that every enabled
       rule leaves unchanged is a deadlock. The timeout may expire only once nothing
       else can happen, so it does not hide one. In the ``run`` configuration the
       timeout is off and no phase may fail.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each configuration allows one kind of disturbance. The times are for four threads on a
shared build host.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - States
     - Rules fired
     - Time
     - Result
   * - ``run``
     - ``RUN`` written as 0 once and set again, descriptor writes, no faults, timeout
       off
     - 1,760,992
     - 11,973,802
     - 29 s
     - pass
   * - ``frame``
     - one faulty frame of any kind on xp, no replay, timeout on
     - 3,454,678
     - 22,483,589
     - 64 s
     - pass
   * - ``replay``
     - a CRC error in xp's frame of phase 1, then the replay, timeout on
     - 2,048,018
     - 13,023,216
     - 36 s
     - pass
   * - ``timeout``
     - one timeout while words are still on their way, no replay
     - 1,607,220
     - 10,884,282
     - 34 s
     - pass
   * - ``local``
     - as ``replay``, with the local port named in phase 1 instead of phase 0
     - 2,908,282
     - 18,734,775
     - 58 s
     - pass

``make model`` runs both models in about nine minutes with their builds. Two wider runs
were cut because they ran past five minutes with more than 6.8 million states: a replay
after a faulty frame of any kind in either phase, and a replay after an early timeout.

``make -C model faults`` also builds six broken variants of this model and requires
each to report its error:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Reported
   * - ``spec_stop``
     - ``RUN`` clears as soon as it is written as 0, as the interface reads
     - ownership: descriptor in use overwritten
   * - ``short_finish``
     - a stream completes 2 cycles after its last arrival
     - data: stream completed with a write in flight
   * - ``break_merge``
     - the merge ORs each port's data without its mask
     - data: destination word does not hold the merged flits
   * - ``break_half``
     - phase ``w`` writes half ``w[0]``
     - ownership: write into the half that the current phase reads
   * - ``break_unnamed``
     - a port not named in ``RX_MASK`` waits for flits like a named one
     - deadlock
   * - ``keep_local``
     - the local queue is not emptied from ``FAILED`` until ``RUN`` (``local``)
     - order: local flit of a completed phase left in the queue

Counterexamples and changes to the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RUN`` written as 0 during a phase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The interface says that writing ``RUN`` as 0 stops the sequencer after the current
phase's barrier. But ``RUN`` is also the bit that locks the descriptors, makes the ready
phase valid and keeps the streams at work. If the bit clears when it is written, the
model needs three steps from reset: phase 0 waits in step 1 with its streams started
and a start entry already in xn's RX FIFO, the host writes ``RUN`` as 0, the lock drops,
and an APB write changes descriptor 0 while phase 0 still needs it. The same write
returns the streams to ``PHASE_CUR`` in the middle of their frames and makes the ready
phase invalid, so the neighbours stop sending and the phase can end only by the timeout.

The proposal is that a write of 0 is a stop request. ``RUN`` reads 1 in ``CTRL`` and
``STATUS`` until the barrier of the current phase and clears there, and the lock, the
ready phase and the streams follow ``RUN``. This holds in step 1 too, since the streams
and the neighbours may already have started the phase. With this rule the ``run``
configuration passes. Bench: ``apb``, with ``RUN`` written as 0 in step 1 and again
during the reads, then a write to the descriptor of ``PHASE_CUR`` that must fail with
``PSLVERR``, ``STATUS.RUN`` read until the barrier, and the phase's results compared.

Completion 3 cycles after the last arrival
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figure is exact. The local stream's last flit arrives in cycle ``t+3`` and the macro
writes it at the end of ``t+6``, so a stream that completed after 2 cycles would report
completion with that write in flight. The barrier's own wait for every granted write
still covers this, but a counter of 2 would leave the stream's phase one cycle ahead of
its writes. Bench: ``merge``, with the local flit last in a phase and the next phase
reading that word in its first slot.

Decisions taken where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A link stream pops data entries ahead. When one of them finds an end entry, the write
  granted for it is cancelled, as the specification states, and every other pop of that
  frame still on its way is discarded whatever it finds. Such a pop can take the next
  start entry, so a frame that directly follows a short frame is lost. The phase has
  already failed, and a replay resends it.
- After a frame error the stream pops one entry at a time and drops data and end entries
  until a start entry, so the rest of a frame that is too long is dropped as well. The
  design pops such a tail at the token rate up to its end entry and then completes the
  phase. The difference matters only for room in the RX FIFO, which the model leaves
  out.
- A stream that waits for a start entry pops one entry at a time, because any entry may
  be the start entry.
- After a sequence error a later start entry of the stream's own phase is taken, and the
  stream fetches its write entries and masks from ``WR_BASE`` and ``MASK_BASE`` again.
  The phase still fails.
- The barrier of a phase with an error waits for the reads and for every granted write to
  land, but not for the streams, which may never complete. Then ``FAILED`` is set,
  ``RUN`` clears and the streams return to ``PHASE_CUR``. A pop still on its way is
  discarded when it arrives. Until ``RUN`` is set again every port is emptied with no
  report.
- A timeout in step 1 fails the phase without reads. A timeout during the reads lets them
  finish first.
- The local port has no start entries to resynchronize on, so the discard matters most
  there. In the ``local`` run phase 1 can fail, for example by the timeout while the
  array holds its flit, and a flit that the array sends between ``FAILED`` and ``RUN``
  is dropped. Without the discard (``keep_local``) that flit waits in the queue, the
  replay takes it as phase 1's flit, and the flit that the array sends again is left
  over for the next phase that names the local port. With two phases the model cannot
  show that wrong write, so it checks that no flit of a phase is left in the queue when
  the phase passes its barrier.
- The host replays once no frame of the failed phase is on its way. The model takes
  this as every neighbour between frames and every port emptied by the discard, so
  nothing of the failed attempt is left for the replay.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The TX side: credits, the partition input register and the framer, which the link
  model covers. Step 1 is an event that may come at any time.
- APB accesses to the macros, which take a macro cycle from the phase.
- The conflict bound and RX FIFO overflow. A neighbour never writes into a full RX FIFO.
- More than one read slot a phase, more than one mask word or write-schedule word a
  stream, and the depth of the prefetch queues.
- Port resets and the core reset.
- Phase numbers that wrap. Only phases 0 and 1 run, so the descriptor index never wraps.
- Several faults in one run, an early timeout together with a faulty frame, a replay
  of phase 0 after a faulty frame, and a replay after an early timeout. A replay of
  phase 0 with phase 1's local flits already queued, the case of flits sent early, ran
  past five minutes with more than 10 million states and was cut.
- Cycles that never finish, as in the link model.
